PNR_TOP ?= $(SYNTH_TOP)
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= constraints/luverne_dof_func.sdc
PNR_DIR ?= build/pnr
PNR_STAGES := setup floorplan place cts route eco final

PNR_ENV = PNR_DIR=$(PNR_DIR) PNR_TOP=$(PNR_TOP) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
    PNR_LIBS_SS="$(KIT_LIBS_SS) $(KIT_SRAM_LIB)" PNR_LIBS_FF="$(KIT_LIBS_FF) $(KIT_SRAM_LIB)" \
    PNR_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)" PNR_RC=$(KIT_RC) PNR_PLATFORM=$(KIT_SOURCE)

# inputs of each stage, by content
pnr_common := flow/setup.tcl flow/settings/setup.tcl
pnr_inputs_setup = $(pnr_common) $(PNR_NETLIST)
pnr_inputs_floorplan = $(pnr_common) flow/floorplan.tcl flow/settings/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
    flow/luverne_dof.pins $(PNR_DIR)/setup.odb
pnr_inputs_place = $(pnr_common) flow/place.tcl flow/settings/place.tcl flow/scan.tcl flow/spares.tcl $(PNR_SDC) $(PNR_DIR)/floorplan.odb
pnr_inputs_cts = $(pnr_common) flow/cts.tcl flow/settings/cts.tcl flow/settings/place.tcl flow/scan.tcl $(PNR_SDC) \
    $(PNR_DIR)/place.odb
pnr_inputs_route = $(pnr_common) flow/route.tcl flow/settings/route.tcl $(PNR_SDC) $(PNR_DIR)/cts.odb
pnr_inputs_eco = $(pnr_common) flow/eco.tcl flow/settings/route.tcl flow/settings/eco.tcl $(PNR_SDC) $(PNR_DIR)/route.odb
pnr_inputs_final = $(pnr_common) flow/final.tcl flow/settings/final.tcl $(PNR_SDC) $(PNR_DIR)/eco.odb

pnr_input_floorplan := $(PNR_DIR)/setup.odb
pnr_input_place := $(PNR_DIR)/floorplan.odb
pnr_input_cts := $(PNR_DIR)/place.odb
pnr_input_route := $(PNR_DIR)/cts.odb
pnr_input_eco := $(PNR_DIR)/route.odb
pnr_input_final := $(PNR_DIR)/eco.odb

.PHONY: $(PNR_STAGES) $(addprefix redo-,$(PNR_STAGES)) outline

# make eco is the metal-only ECO of tools/eco.mk, which must never build the base layout, so the routed repair
# stage has no target of its own name: make final builds it.
$(filter-out eco,$(PNR_STAGES)): %: $(PNR_DIR)/%.odb

# A stage runs again when the content of one of its inputs changed, which the stamp records; dates alone
# never start it.
$(PNR_DIR)/stamps/setup.sha: $(PNR_NETLIST) $(KIT_FILES)
$(PNR_DIR)/stamps/floorplan.sha: $(PNR_DIR)/setup.odb
$(PNR_DIR)/stamps/place.sha: $(PNR_DIR)/floorplan.odb
$(PNR_DIR)/stamps/cts.sha: $(PNR_DIR)/place.odb
$(PNR_DIR)/stamps/route.sha: $(PNR_DIR)/cts.odb
$(PNR_DIR)/stamps/eco.sha: $(PNR_DIR)/route.odb
$(PNR_DIR)/stamps/final.sha: $(PNR_DIR)/eco.odb

$(PNR_DIR)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(PNR_ENV) $(PNR_RUN)"; sha256sum $(pnr_inputs_$*); } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/%.odb: $(PNR_DIR)/stamps/%.sha
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@echo "layout stage $*"
	@$(PNR_ENV) PNR_STAGE=$* $(if $(pnr_input_$*),PNR_INPUT=$(pnr_input_$*)) \
	    $(PNR_RUN) -log $(PNR_DIR)/logs/$*.log flow/$*.tcl >/dev/null 2>&1 \
	    || { tail -n 40 $(PNR_DIR)/logs/$*.log; exit 1; }
	@test -f $@

$(addprefix redo-,$(PNR_STAGES)): redo-%:
	rm -f $(PNR_DIR)/stamps/$*.sha
	$(MAKE) $(PNR_DIR)/$*.odb

# outline numbers from the synthesized netlist
outline: $(PNR_DIR)/setup.odb
	@$(PNR_ENV) PNR_STAGE=outline PNR_INPUT=$< $(PNR_RUN) flow/outline.tcl 2>&1 | grep -A20 "^# outline"

# hand-off views of the routed block
VIEWS_DIR ?= $(PNR_DIR)/views
VIEWS_SDC ?= constraints/luverne_dof_views.sdc
VIEWS_CORNERS := ss tt ff
views_libs_ss = $(KIT_LIBS_SS) $(KIT_SRAM_LIB)
views_libs_tt = $(KIT_LIBS_TT) $(KIT_SRAM_LIB)
views_libs_ff = $(KIT_LIBS_FF) $(KIT_SRAM_LIB)
views_lef := $(VIEWS_DIR)/$(PNR_TOP).lef
views_inputs = flow/views.tcl $(VIEWS_SDC) $(PNR_SDC) $(PNR_DIR)/final.odb $(KIT_FILES)

.PHONY: views

views: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(PNR_TOP)_$(corner).lib) $(views_lef)

# One session a corner; the SS one also writes the abstract.
define views_session
@mkdir -p $(VIEWS_DIR) $(PNR_DIR)/logs
@echo "layout views at $(1)"
@PNR_DIR=$(PNR_DIR) PNR_TOP=$(PNR_TOP) VIEWS_SDC=$(VIEWS_SDC) VIEWS_CORNER=$(1) VIEWS_LIBS="$(views_libs_$(1))" \
    VIEWS_LIB=$(VIEWS_DIR)/$(PNR_TOP)_$(1).lib $(2) \
    $(PNR_RUN) -log $(PNR_DIR)/logs/views_$(1).log flow/views.tcl >/dev/null 2>&1 \
    || { tail -n 40 $(PNR_DIR)/logs/views_$(1).log; exit 1; }
@test -f $(VIEWS_DIR)/$(PNR_TOP)_$(1).lib
endef

$(VIEWS_DIR)/$(PNR_TOP)_ss.lib $(views_lef) &: $(views_inputs)
	$(call views_session,ss,VIEWS_LEF=$(views_lef))
	@test -f $(views_lef)

$(VIEWS_DIR)/$(PNR_TOP)_%.lib: $(views_inputs)
	$(call views_session,$*)

# hand-off constraints with the mean clock arrival as a number, one session a corner for both modes
# Each corner's arrival is measured with the hand-off SPEF of that corner, sign-off's own extraction.
HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift
handoff_sdcs := $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(PNR_TOP)_$(mode)_$(corner).sdc))
handoff_sdc_inputs = flow/handoff_sdc.tcl $(foreach mode,$(HANDOFF_MODES),constraints/$(PNR_TOP)_$(mode).sdc) $(PNR_SDC) \
    $(PNR_DIR)/final.odb $(KIT_FILES)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(PNR_TOP)_$(mode)_%.sdc): $(handoff_sdc_inputs) $(HANDOFF_DIR)/$(PNR_TOP)_%.spef
	@mkdir -p $(HANDOFF_DIR) $(PNR_DIR)/logs
	@echo "hand-off constraints at $*"
	@PNR_DIR=$(PNR_DIR) PNR_TOP=$(PNR_TOP) PNR_SDC=$(PNR_SDC) HANDOFF_CORNER=$* HANDOFF_LIBS="$(views_libs_$*)" \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(PNR_TOP)_$*.spef \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_CONSTRAINTS=constraints \
	    $(PNR_RUN) -log $(PNR_DIR)/logs/handoff_sdc_$*.log flow/handoff_sdc.tcl >/dev/null 2>&1 \
	    || { tail -n 40 $(PNR_DIR)/logs/handoff_sdc_$*.log; exit 1; }
	@grep "^handoff: .* arrives at" $(PNR_DIR)/logs/handoff_sdc_$*.log

# hand-off abstract and timing views
# laypnr stamps its name and version on the first line of a LEF or Liberty that it writes. The hand-off copy,
# which is also committed, takes a header naming the make target in its place, and stops if the stamp is missing.
router_stamp = head -n 1 $(1) | grep -q '^$(2) generated-by: laypnr ' \
    || { echo "$(1): the first line is not the stamp of laypnr"; exit 1; }

$(HANDOFF_DIR)/$(PNR_TOP).lef: $(views_lef) FORCE
	@mkdir -p $(@D)
	@$(call router_stamp,$<,#)
	@{ echo "# generated by make handoff from $(PNR_DIR)/final.odb, abstract written by flow/views.tcl"; \
	  tail -n +2 $<; } >$@.new
	@$(call handoff_update,$@)

$(HANDOFF_DIR)/$(PNR_TOP)_%.lib: $(VIEWS_DIR)/$(PNR_TOP)_%.lib FORCE
	@mkdir -p $(@D)
	@$(call router_stamp,$<,/\*)
	@{ echo "/* generated by make handoff from $(PNR_DIR)/final.odb, timing model at $* written by flow/views.tcl */"; \
	  tail -n +2 $<; } >$@.new
	@$(call handoff_update,$@)
