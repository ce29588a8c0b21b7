.DELETE_ON_ERROR:

include tools/synth.mk
include tools/pnr.mk
include tools/check.mk
include tools/eco.mk

PYTHON_EXE ?= python3
KIT_GDS := $(foreach vt,R L SL,$(KIT_SOURCE)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: layout gds picture check-floorplan

layout: gds check-floorplan picture views

# GDS merge
gds: $(PNR_DIR)/final/$(PNR_TOP).gds

$(PNR_DIR)/final/$(PNR_TOP).gds: $(PNR_DIR)/final.odb scripts/gds.py
	$(PYTHON_EXE) scripts/gds.py --def $(PNR_DIR)/final/$(PNR_TOP).def --tech $(KIT_SOURCE)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)) $(addprefix --gds ,$(KIT_GDS)) \
	    --allow-empty '^fakeram_256x64$$' --top $(PNR_TOP) --output $@

# layout pictures
picture: $(PNR_DIR)/pictures/place.png

$(PNR_DIR)/pictures/%.png: $(PNR_DIR)/%.odb scripts/picture.tcl scripts/png_palette.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)" \
	    PICTURE_DEF=$(PNR_DIR)/$*.def PICTURE_PNG=$(@D)/$*.full.png PICTURE_RESOLUTION=0.25 \
	    openroad -gui -no_splash -threads $(THREADS) -exit scripts/picture.tcl >$(PNR_DIR)/logs/picture_$*.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/picture_$*.log; exit 1; }
	python3 scripts/png_palette.py $(@D)/$*.full.png $@

# floorplan and scan targets on the placed design
check-floorplan: $(PNR_DIR)/place.odb
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/place.def --flow flow $(addprefix --lef ,$(KIT_CELL_LEFS) $(KIT_SRAM_LEF))

# every hand-off view of the routed block in one folder
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,$(PNR_TOP).gds $(PNR_TOP).def $(PNR_TOP).v $(PNR_TOP).lef $(PNR_TOP).pins \
    power.rst $(foreach corner,$(VIEWS_CORNERS),$(PNR_TOP)_$(corner).lib $(PNR_TOP)_$(corner).spef)) $(handoff_sdcs)

.PHONY: handoff

handoff: $(HANDOFF_FILES)

$(HANDOFF_DIR)/$(PNR_TOP).gds: $(PNR_DIR)/final/$(PNR_TOP).gds
$(HANDOFF_DIR)/$(PNR_TOP).lef: $(views_lef)
$(HANDOFF_DIR)/$(PNR_TOP).pins: flow/$(PNR_TOP).pins
$(HANDOFF_DIR)/power.rst: doc/power.rst

$(HANDOFF_DIR)/$(PNR_TOP).gds $(HANDOFF_DIR)/$(PNR_TOP).lef $(HANDOFF_DIR)/$(PNR_TOP).pins $(HANDOFF_DIR)/power.rst:
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(PNR_TOP)_%.lib: $(VIEWS_DIR)/$(PNR_TOP)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(PNR_TOP).def $(HANDOFF_DIR)/$(PNR_TOP).v: $(HANDOFF_DIR)/%: $(PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/final/$* $@

# The SPEF of each corner is the sign-off run's own extraction, which sign-off timed, and it is taken only from a
# run that judged the routed DEF. The check runs on every call, since a run folder of another layout may carry
# any date.
HANDOFF_SIGNOFF ?= build/signoff/luverne_dof
signoff_corner_ss := SS
signoff_corner_tt := TT
signoff_corner_ff := FF

$(HANDOFF_DIR)/$(PNR_TOP)_%.spef: $(PNR_DIR)/final.odb scripts/handoff_spef.py FORCE
	@python3 scripts/handoff_spef.py --run $(HANDOFF_SIGNOFF) --def $(PNR_DIR)/final/$(PNR_TOP).def \
	    --corner $(signoff_corner_$*) --output $@

# tables of the integration notes from the built layout and the last sign-off run, named by INTEGRATION_RUN
INTEGRATION_RUN ?= full10

.PHONY: integration-tables

integration-tables:
	python3 scripts/integration_tables.py --run $(INTEGRATION_RUN) --output doc/integration_tables.rst

include tools/sim.mk

SIGNOFF_CONFIG := signoff/luverne_dof.toml

.PHONY: ci bench-signoff early layout-gate equivalence-final signoff signoff-run

# RTL and testbench checks of sign-off
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# constraints and taps on the placed design
early: $(PNR_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/place.def --out build/signoff/early

# router DRC and slack of the last stage against the pending list
layout-gate: $(PNR_DIR)/final.odb
	python3 checks/layout_gate.py --reports $(PNR_DIR)/reports --pending signoff/pending

# the routed netlist against the RTL
equivalence-final: $(PNR_DIR)/final.odb
	$(MAKE) equivalence EQUIV_NETLIST=$(PNR_DIR)/final/$(PNR_TOP).v

ci: check-model check-vectors check-bound bench-signoff final early check-floorplan layout-gate equivalence-final

# whole sign-off from the built layout, then the project's own checks
signoff-run: layout
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/luverne_dof

signoff: signoff-run
	$(MAKE) -k checks check-clock check-views

# clock tree of the routed layout at SS
CLOCK_DIR = $(CHECK_DIR)/clock
CLOCK_REPORT = $(CHECK_DIR)/clock.txt
CLOCK_DEF = $(PNR_DIR)/final/$(PNR_TOP).def
CLOCK_SPEF = $(PNR_DIR)/final/$(PNR_TOP).spef
CLOCK_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)
CLOCK_LIBS = $(KIT_LIBS_SS) $(KIT_SRAM_LIB)

.PHONY: check-clock

# The final stage writes the DEF and SPEF after its database, so an older file is left from an earlier layout.
check-clock: $(PNR_DIR)/final.odb $(CLOCK_LEFS) $(CLOCK_LIBS)
	@rm -rf $(CLOCK_DIR) $(CLOCK_REPORT)
	@for file in $(CLOCK_DEF) $(CLOCK_SPEF); do \
	    if [ ! -s $$file ]; then \
	        echo "clock-report: FAIL, $$file is missing or empty; make redo-final writes it"; \
	        exit 1; \
	    fi; \
	    if [ $$file -ot $(PNR_DIR)/final.odb ]; then \
	        echo "clock-report: FAIL, $$file is older than $(PNR_DIR)/final.odb; make redo-final writes it again"; \
	        exit 1; \
	    fi; \
	done
	@mkdir -p $(CLOCK_DIR)
	@cp $(CLOCK_DEF) $(CLOCK_SPEF) $(CLOCK_DIR)/
	@echo "clock-report: from $(CLOCK_DEF) and $(CLOCK_SPEF)"
	@CLOCK_LEFS="$(CLOCK_LEFS)" CLOCK_LIBS="$(CLOCK_LIBS)" CLOCK_DEF=$(CLOCK_DIR)/$(notdir $(CLOCK_DEF)) \
	    CLOCK_SPEF=$(CLOCK_DIR)/$(notdir $(CLOCK_SPEF)) CLOCK_SDC=$(PNR_SDC) CLOCK_NAME=core_clk \
	    CLOCK_OUTPUT=$(CLOCK_REPORT) CLOCK_PORTS=$(CLOCK_DIR)/port_registers.txt \
	    timeout $(CHECK_TIMEOUT) openroad -no_splash -threads $(CHECK_THREADS) -exit checks/clock_report.tcl \
	    >$(CLOCK_DIR)/openroad.log 2>&1; status=$$?; \
	if [ -f $(CLOCK_REPORT) ]; then cat $(CLOCK_REPORT); exit $$status; fi; \
	tail -n 3 $(CLOCK_DIR)/openroad.log; exit 1

# hand-off views read back: pins, corner order, the abstract's size, the SPEF and the constraints against sign-off's
.PHONY: check-views
check-views: handoff
	CHECK_THREADS=$(CHECK_THREADS) CHECK_TIMEOUT=$(CHECK_TIMEOUT) checks/views/run.sh $(HANDOFF_DIR) $(CHECK_DIR)/views \
	    $(HANDOFF_SIGNOFF)
