# metal-only ECO on the released layout: ECO_CASE names a folder of eco/ with the RTL change, and ECO_NAME the
# output folders, so that runs of one case on several bases can stand side by side
ECO_CASE ?=
ECO_NAME ?= $(ECO_CASE)
ECO_DIR = build/eco/$(ECO_NAME)
ECO_RTL = $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_SIGNOFF = build/signoff/eco_$(ECO_NAME)
ECO_JOBS ?=
ECO_HOLD_MARGIN ?= 5
ECO_LIBS = $(KIT_LIBS_SS) $(KIT_SRAM_LIB)
ECO_CELLS = INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R \
    OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
ECO_CHECK_LIST = lock design size equiv rtl structure crossings frozen placement macros grid routing antenna drc lvs \
    corners parasitics slack clocks electrical sdc constrained exceptions
ECO_CHECKS = $(subst $(space),$(comma),$(strip $(ECO_CHECK_LIST)))

eco_check_case = @test -n "$(ECO_CASE)" -a -f eco/$(ECO_CASE)/rtl.patch \
    || { echo "ECO_CASE must name a folder of eco/ with an rtl.patch"; exit 1; }

# The base is the built layout as it stands: the ECO never builds it, since another THREADS would route it again.
ECO_BASE = $(PNR_DIR)/final.odb
eco_check_base = @test -f $(ECO_BASE) -a -f $(PNR_DIR)/final/$(PNR_TOP).def -a -f $(PNR_DIR)/final/$(PNR_TOP).spef \
    || { echo "the base layout $(ECO_BASE) with its DEF and SPEF is missing: make final builds it"; exit 1; }

.PHONY: eco eco-signoff eco-equivalence eco-scan-faults

eco: $(ECO_DIR)/luverne_dof.gds $(ECO_DIR)/scan/scan.txt

# the changed RTL, a patched copy of rtl/, and its design file
$(ECO_DIR)/rtl.stamp: eco/$(ECO_CASE)/rtl.patch $(RTL_FILES) design.json
	$(eco_check_case)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp $(RTL_FILES) $(ECO_DIR)/rtl/
	cd $(ECO_DIR) && patch -p1 --no-backup-if-mismatch <$(CURDIR)/eco/$(ECO_CASE)/rtl.patch
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["files"] = ["$(ECO_DIR)/" + f for f in d["files"]]; json.dump(d, sys.stdout, indent=2)' >$(ECO_DIR)/design.json
	touch $@

# synthesis of the changed RTL with the release's script and settings
$(ECO_DIR)/synth/$(SYNTH_TOP).v: $(ECO_DIR)/rtl.stamp tools/synth.tcl
	$(MAKE) --no-print-directory synth ECO_CASE= ECO_NAME= SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)"

# the changed logic against the routed base netlist, synthesized onto the spares' kinds
$(ECO_DIR)/patch/patch.json: $(ECO_DIR)/synth/$(SYNTH_TOP).v scripts/eco_patch.py
	$(eco_check_base)
	python3 scripts/eco_patch.py find --base $(PNR_DIR)/final/$(PNR_TOP).v --new $< --top $(PNR_TOP) \
	    $(addprefix --lib ,$(ECO_LIBS)) --macro fakeram_256x64 --hold scan_en=0 --output $(@D)

# the base's arrival at each patch input and need at each output, as constraints of the patch
$(ECO_DIR)/patch/eco_patch.sdc: $(ECO_DIR)/patch/patch.json flow/eco_timing.tcl flow/settings/metal.tcl
	PNR_DIR=$(ECO_DIR) PNR_STAGE=timing PNR_INPUT=$(PNR_DIR)/final.odb PNR_TOP=$(PNR_TOP) PNR_SDC=$(PNR_SDC) \
	    PNR_LIBS_SS="$(KIT_LIBS_SS) $(KIT_SRAM_LIB)" PNR_LIBS_FF="$(KIT_LIBS_FF) $(KIT_SRAM_LIB)" PNR_RC=$(KIT_RC) \
	    PNR_SPEF=$(PNR_DIR)/final/$(PNR_TOP).spef ECO_POINTS=$(@D)/points.txt ECO_SDC=$@ \
	    $(PNR_RUN) -log $(ECO_DIR)/timing.log flow/eco_timing.tcl >/dev/null 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/timing.log; exit 1; }
	cat $@

$(ECO_DIR)/patch/eco_patch_mapped.v: $(ECO_DIR)/patch/eco_patch.sdc tools/eco_map.tcl
	ECO_LIBS="$(KIT_LIBS_SS)" ECO_CELLS="$(ECO_CELLS)" ECO_PATCH=$(@D)/eco_patch.sv ECO_SDC=$< ECO_MAPPED=$@ \
	    gatesyn tools/eco_map.tcl >$(@D)/map.log 2>&1 || { tail -n 20 $(@D)/map.log; exit 1; }
	grep -A12 "^=== eco_patch" $(@D)/map.log

# The edit is routed once, and where a moved pin misses hold at FF, spare buffers go in front of it and the
# edit is routed again from the base.
eco_map = python3 scripts/eco_patch.py map --patch $(ECO_DIR)/patch/patch.json --mapped $(ECO_DIR)/patch/eco_patch_mapped.v \
    --base $(PNR_DIR)/final/$(PNR_TOP).v --top $(PNR_TOP) --def $(PNR_DIR)/final/$(PNR_TOP).def \
    $(addprefix --lib ,$(ECO_LIBS)) --report $(ECO_DIR)/patch/spares.json --pairs $(ECO_DIR)/patch/pairs.txt
eco_route = PNR_DIR=$(ECO_DIR) PNR_STAGE=metal PNR_INPUT=$(PNR_DIR)/final.odb PNR_TOP=$(PNR_TOP) PNR_SDC=$(PNR_SDC) \
    PNR_LIBS_SS="$(KIT_LIBS_SS) $(KIT_SRAM_LIB)" PNR_LIBS_FF="$(KIT_LIBS_FF) $(KIT_SRAM_LIB)" PNR_RC=$(KIT_RC) \
    PNR_PLATFORM=$(KIT_SOURCE) ECO_EDIT=$(ECO_DIR)/patch/edit.tcl \
    $(PNR_RUN) -log $(ECO_DIR)/metal.log flow/eco_metal.tcl >/dev/null 2>&1 \
    || { tail -n 40 $(ECO_DIR)/metal.log; exit 1; }

$(ECO_DIR)/metal.odb: $(ECO_DIR)/patch/eco_patch_mapped.v flow/eco_metal.tcl flow/settings/route.tcl
	$(eco_check_base)
	rm -f $(ECO_DIR)/patch/delays.txt
	$(eco_map) --output $(ECO_DIR)/patch/edit.tcl
	$(eco_route)
	python3 scripts/eco_patch.py delays --pins $(ECO_DIR)/reports/metal.after.pins.rpt --edit $(ECO_DIR)/patch/edit.tcl \
	    --margin $(ECO_HOLD_MARGIN) --output $(ECO_DIR)/patch/delays.txt
	if [ -s $(ECO_DIR)/patch/delays.txt ]; then \
	    mv $(ECO_DIR)/reports/metal.after.pins.rpt $(ECO_DIR)/reports/metal.first.pins.rpt; \
	    $(eco_map) --delays $(ECO_DIR)/patch/delays.txt --output $(ECO_DIR)/patch/edit.tcl && $(eco_route); \
	fi
	grep "^eco:" $(ECO_DIR)/metal.log
	cat $(ECO_DIR)/reports/metal.before.rpt $(ECO_DIR)/reports/metal.after.rpt

$(ECO_DIR)/luverne_dof.gds: $(ECO_DIR)/metal.odb scripts/gds.py
	$(PYTHON_EXE) scripts/gds.py --def $(ECO_DIR)/$(PNR_TOP).def --tech $(KIT_SOURCE)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)) $(addprefix --gds ,$(KIT_GDS)) \
	    --allow-empty '^fakeram_256x64$$' --top $(PNR_TOP) --output $@

# The chains of the ECO netlist, traced and shifted in simulation with the taken spare flops on them, against
# those of the base.
ECO_SCAN = $(ECO_DIR)/scan
eco_taken = $$(awk '{ print "--taken", $$2 }' $(ECO_DIR)/patch/pairs.txt)

$(ECO_SCAN)/scan.txt: $(ECO_DIR)/luverne_dof.gds checks/scan_chains.py scripts/eco_patch.py $(KIT_LIBS_TT) $(KIT_SRAM_LIB)
	$(MAKE) --no-print-directory $(SIM_MODELS)/primitives.v ECO_CASE= ECO_NAME=
	rm -rf $(ECO_SCAN)
	mkdir -p $(ECO_SCAN)/base
	cp $(ECO_DIR)/$(PNR_TOP).v $(ECO_SCAN)/netlist.v
	python3 checks/scan_chains.py --netlist $(PNR_DIR)/final/$(PNR_TOP).v $(check_cells) --chains $(SCAN_CHAINS) \
	    --output $(ECO_SCAN)/base
	python3 checks/scan_chains.py --netlist $(ECO_SCAN)/netlist.v $(check_cells) --chains $(SCAN_CHAINS) $(eco_taken) \
	    --output $(ECO_SCAN)
	$(SIM) $(SIM_GATES) --top scan_shift_tb $(ECO_SCAN)/scan_shift_tb.sv $(ECO_SCAN)/netlist.v >$(ECO_SCAN)/sim.log 2>&1; \
	echo $$? >$(ECO_SCAN)/sim.status
	python3 checks/sim_result.py --check scan-shift --log $(ECO_SCAN)/sim.log --status $(ECO_SCAN)/sim.status
	python3 scripts/eco_patch.py scan --base $(ECO_SCAN)/base/lengths.txt --eco $(ECO_SCAN)/lengths.txt \
	    --chains $(ECO_SCAN)/chains.txt --spares $(ECO_DIR)/patch/spares.json --output $@
	cat $@

# Each taken spare flop loses its shift input, which the trace must find, or has its shift enable tied low
# again, which only the simulation finds.
ECO_SCAN_FAULTS = $(ECO_SCAN)/faults
eco_scan_fault = rm -rf $(ECO_SCAN_FAULTS)/$(1) && mkdir -p $(ECO_SCAN_FAULTS)/$(1) \
    && for flop in $$(awk '{ print $$2 }' $(ECO_DIR)/patch/pairs.txt); do \
        python3 checks/fault_netlist.py --$(2) $$flop --input $(ECO_SCAN)/netlist.v --output $(ECO_SCAN_FAULTS)/$(1)/netlist.v \
        && { python3 checks/scan_chains.py --netlist $(ECO_SCAN_FAULTS)/$(1)/netlist.v $(check_cells) --chains $(SCAN_CHAINS) \
            $(eco_taken) --output $(ECO_SCAN_FAULTS)/$(1) \
        && { $(SIM) $(SIM_GATES) --top scan_shift_tb $(ECO_SCAN_FAULTS)/$(1)/scan_shift_tb.sv $(ECO_SCAN_FAULTS)/$(1)/netlist.v \
            >$(ECO_SCAN_FAULTS)/$(1)/sim.log 2>&1; echo $$? >$(ECO_SCAN_FAULTS)/$(1)/sim.status; \
            python3 checks/sim_result.py --check scan-shift --log $(ECO_SCAN_FAULTS)/$(1)/sim.log \
            --status $(ECO_SCAN_FAULTS)/$(1)/sim.status; }; } | tee $(ECO_SCAN_FAULTS)/$(1).log; \
        grep -q "scan-shift: FAIL.*$(3)" $(ECO_SCAN_FAULTS)/$(1).log \
        || { echo "$(1): the scan check did not fail on $$flop as expected"; exit 1; }; \
        echo "$(1): the scan check failed on $$flop as it should"; \
    done

eco-scan-faults: $(ECO_SCAN)/scan.txt
	@test -s $(ECO_DIR)/patch/pairs.txt || { echo "eco-scan-faults: $(ECO_NAME) takes no spare flop"; exit 1; }
	@$(call eco_scan_fault,open,open-shift-input,is open)
	@$(call eco_scan_fault,enable,tie-shift-enable,1 chains did not return)

# The checker pairs registers by synthesis's record of them, which names the instance of each. A new register
# lies on a spare flop, which keeps its name in a metal-only change, so a copy of the stages names that flop.
ECO_STAGES = $(ECO_DIR)/synth/equiv/eco_stages

eco-equivalence: $(ECO_DIR)/luverne_dof.gds
	rm -rf $(ECO_STAGES)
	cp -al $(ECO_DIR)/synth/equiv/stages $(ECO_STAGES)
	rm $(ECO_STAGES)/ladder.txt
	awk -F '\t' -v OFS='\t' -v pairs=$(ECO_DIR)/patch/pairs.txt \
	    'BEGIN { while ((status = (getline line <pairs)) > 0) { split(line, pair, " "); spare[pair[1]] = pair[2] } \
	        if (status < 0) { print "eco: cannot read " pairs >"/dev/stderr"; exit 1 } } \
	    { key = $$3; at = index(key, "$$"); if (at) key = substr(key, 1, at - 1) } \
	    (key in spare) && $$2 == "kept" { $$3 = spare[key]; found[key] = 1 } { print } \
	    END { for (key in spare) if (!(key in found)) { print "eco: " key " is not in the ladder" >"/dev/stderr"; exit 1 } }' \
	    $(ECO_DIR)/synth/equiv/stages/ladder.txt >$(ECO_STAGES)/ladder.txt
	$(MAKE) --no-print-directory equivalence ECO_CASE= ECO_NAME= EQUIV_NETLIST=$(ECO_DIR)/$(PNR_TOP).v SYNTH_DIR=$(ECO_DIR)/synth \
	    RTL_FILES="$(ECO_RTL)" EQUIV_HINTS=eco_stages

# Sign-off's ECO configuration, with the base given by PNR_DIR. The bench expects the released function, so its
# checks stay out of the run.
eco-signoff: $(ECO_DIR)/luverne_dof.gds
	signoff run signoff/luverne_dof_eco.toml -D case=$(ECO_NAME) -D base=$(PNR_DIR) $(if $(ECO_JOBS),-j $(ECO_JOBS)) \
	    --only $(ECO_CHECKS) --out $(ECO_SIGNOFF)
	python3 scripts/eco_patch.py expect --case eco/$(ECO_CASE)/expected.txt --patch $(ECO_DIR)/patch \
	    --signoff $(ECO_SIGNOFF)/report.json
