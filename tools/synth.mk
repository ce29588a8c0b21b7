TAPS ?= 17
THREADS ?= 8

SYNTH_TOP := luverne_dof
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC := constraints/luverne_dof_func.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

PNR_RUN := laypnr -threads $(THREADS) -no_splash -exit

# run-time copy of the kit
KIT_DIR := build/kit
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT_VTS := LVT RVT SLVT
KIT_GROUPS = AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 OA_$(vt)_$(1)_nldm_211120 \
    SEQ_$(vt)_$(1)_nldm_220123 SIMPLE_$(vt)_$(1)_nldm_211120
kit_libs = $(foreach vt,$(KIT_VTS),$(patsubst %,$(KIT_DIR)/asap7sc7p5t_%.lib,$(KIT_GROUPS)))

KIT_LIBS_SS := $(call kit_libs,SS)
KIT_LIBS_TT := $(call kit_libs,TT)
KIT_LIBS_FF := $(call kit_libs,FF)
KIT_SRAM_LIB := $(KIT_DIR)/fakeram_256x64.lib
KIT_TECH_LEF := $(KIT_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,R L SL,$(KIT_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_SRAM_LEF := $(KIT_DIR)/fakeram_256x64.lef
KIT_RC := $(KIT_SOURCE)/setRC.tcl
KIT_FILES := $(KIT_LIBS_SS) $(KIT_LIBS_TT) $(KIT_LIBS_FF) $(KIT_SRAM_LIB) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)

# The slow libraries come first, since the first sets the units, and the SRAM, whose Liberty is in ns, last.
SYNTH_LIBS := $(KIT_LIBS_SS) $(KIT_SRAM_LIB)

# FAx1 is barred: its carry chains left the partial trees of a pass 45 ps short of the clock by the estimate, where
# XOR and majority gates met it with 25% more cells.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* SDF* ICG* DFF* DHL* DLL*
SYNTH_FLOP := DFFHQNx1_ASAP7_75t_R

.PHONY: kit synth equivalence

kit: $(KIT_FILES)

$(KIT_DIR)/%.lib:
	mkdir -p $(@D)
	if [ -f $(KIT_SOURCE)/lib/NLDM/$*.lib.gz ]; then \
	    gunzip -c $(KIT_SOURCE)/lib/NLDM/$*.lib.gz >$@.part; \
	else \
	    cp $(KIT_SOURCE)/lib/NLDM/$*.lib $@.part; \
	fi
	mv $@.part $@

$(KIT_DIR)/%.lef:
	mkdir -p $(@D)
	cp $(KIT_SOURCE)/lef/$*.lef $@

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/settings.txt: FORCE
	mkdir -p $(@D)
	echo "TAPS=$(TAPS) THREADS=$(THREADS)" | cmp -s - $@ || echo "TAPS=$(TAPS) THREADS=$(THREADS)" >$@

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_DIR)/settings.txt $(SYNTH_LIBS) $(KIT_TECH_LEF) $(KIT_CELL_LEFS)
	rm -rf $(SYNTH_DIR)/equiv/stages
	env SYNTH_TOP=$(SYNTH_TOP) SYNTH_TAPS=$(TAPS) SYNTH_THREADS=$(THREADS) SYNTH_RTL="$(RTL_FILES)" \
	    SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_CELL_LEFS="$(KIT_CELL_LEFS)" SYNTH_RC=$(KIT_RC) \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FLOP=$(SYNTH_FLOP) SYNTH_SDC=$(SYNTH_SDC) SYNTH_DIR=$(SYNTH_DIR) \
	    gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl >$(SYNTH_DIR)/$(SYNTH_TOP).log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/$(SYNTH_TOP).log; exit 1; }
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/$(SYNTH_TOP).log || true
	cat $(SYNTH_DIR)/$(SYNTH_TOP).summary.rpt

# equivalence of a netlist with the RTL, guided by the stages of synthesis or by a copy in EQUIV_HINTS
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(SYNTH_DIR)/equiv
EQUIV_HINTS ?= stages

equivalence: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(SYNTH_LIBS) tools/equiv.yaml
	rm -rf $(EQUIV_DIR)/reference $(EQUIV_DIR)/netlist $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/report.json
	mkdir -p $(EQUIV_DIR)/reference $(EQUIV_DIR)/netlist
	gatesyn ref --top $(SYNTH_TOP) -G TAPS=$(TAPS) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/reference/findings.txt -o $(EQUIV_DIR)/reference/$(SYNTH_TOP).v --threads $(THREADS) $(RTL_FILES)
	perl -0pe 's/(module\s+$(SYNTH_TOP)\s*\([^;]*?)\s*,\s*scan_out\b/$$1/; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m' \
	    $(EQUIV_NETLIST) >$(EQUIV_DIR)/netlist/$(SYNTH_TOP).v
	sed "s|^hints: .*|hints: ['$(EQUIV_HINTS)']|" tools/equiv.yaml >$(EQUIV_DIR)/job.yaml
	echo "liberty_files: [$(subst $(space),$(comma) ,$(realpath $(SYNTH_LIBS)))]" >>$(EQUIV_DIR)/job.yaml
	echo "threads: $(THREADS)" >>$(EQUIV_DIR)/job.yaml
	cd -P $(EQUIV_DIR) && eqcheck --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: FORCE
FORCE:
