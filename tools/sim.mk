CHECK_DIR := build/checks
CHECK_THREADS := 4
CHECK_TIMEOUT := 900
CHECK_PERIOD_NS := 0.7407
CHECK_TESTS := check-model check-vectors check-bound check-bound-scan check-reset-x check-scan check-gated-flops check-slvt-cells check-power
CHECK_FAULTS := fault-model fault-vectors fault-reset-x fault-scan-open fault-scan-shift fault-gated-flops \
    fault-slvt-cells fault-bound-shadow-reset fault-bound-ramp-gate fault-bound-load \
    fault-bound-sum-gate fault-bound-bypass fault-bound-short fault-bound-isolation fault-bound-scan fault-power fault-power-window fault-power-units fault-handoff-arrival fault-handoff-port
SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
export PYTHONDONTWRITEBYTECODE := 1

# Checks read the routed netlist once it exists, else the synthesized one, from a copy taken at the start,
# because the layout flow may rewrite the original while a check runs.
FINAL_NETLIST = $(PNR_DIR)/final/$(PNR_TOP).v
FINAL_SPEF = $(PNR_DIR)/final/$(PNR_TOP).spef
CHECK_NETLIST = $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(SYNTH_NETLIST))
CHECK_SPEF = $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_SPEF))
CHECK_LIBS = $(KIT_LIBS_TT) $(KIT_SRAM_LIB)
check_cells = $(addprefix --lib ,$(CHECK_LIBS)) --macro fakeram_256x64 --top $(SYNTH_TOP)


# simulator
SIM := timeout $(CHECK_TIMEOUT) poppy sim --threads $(CHECK_THREADS)
SIM_MODELS := $(CHECK_DIR)/cells
KIT_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
    SIMPLE_RVT_TT_201020,$(KIT_SOURCE)/verilog/stdcell/asap7sc7p5t_$(group).v)
sim_rtl = $(1) -v sim/fakeram_256x64.v -v $(KIT_SOURCE)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_GATES = -nospecify $(SIM_MODELS)/primitives.v $(foreach vt,R L SL,-v $(SIM_MODELS)/cells_$(vt).v) \
    -v sim/fakeram_256x64.v

.PHONY: checks check-faults check-bound-run scan-shift $(CHECK_TESTS) $(CHECK_FAULTS)

# Every check runs and prints its verdict, and the target fails if any of them failed.
checks:
	@failed=""; for check in $(CHECK_TESTS); do $(SUBMAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; echo "checks: PASS"

check-faults:
	@failed=""; for fault in $(CHECK_FAULTS); do $(SUBMAKE) $$fault || failed="$$failed $$fault"; done; \
	if [ -n "$$failed" ]; then echo "fault cases: FAIL, passed on a bad input:$$failed"; exit 1; fi; \
	echo "fault cases: PASS, every check failed on its bad input"

# cell models for gate-level runs
$(SIM_MODELS)/primitives.v: checks/cell_models.py $(KIT_MODELS)
	python3 checks/cell_models.py $(addprefix --model ,$(KIT_MODELS)) --flavour R --flavour L --flavour SL --output $(@D)

# model and vectors
check-model:
	@python3 checks/model_tests.py --tests model --log $(CHECK_DIR)/model/tests.log

check-vectors:
	@python3 checks/check_vectors.py --generator tb/gen_runs.py --generator tb/gen_diag.py --model model --vectors tb/vectors \
	    --scratch $(CHECK_DIR)/vectors

# every bench run with the checker bound into the design's units, also the power check's two diagnostic runs
BOUND_DIR := $(CHECK_DIR)/bound
bound_check = python3 checks/bound_checks.py --design design.json --checker tb/luverne_dof_checks.sv \
    --simulate "$(SIM)" --models "-v sim/fakeram_256x64.v -v $(KIT_SOURCE)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    --run +test=partial_focus --run +test=partial_near --period-ns $(CHECK_PERIOD_NS) --output $(1) $(2)

check-bound:
	@rm -rf $(BOUND_DIR)
	@$(call bound_check,$(BOUND_DIR))

# one run of the above, such as BOUND_RUN=+test=reset
check-bound-run:
	@test -n "$(BOUND_RUN)" || { echo "bound-checks: FAIL, no BOUND_RUN given"; exit 1; }
	@rm -rf $(BOUND_DIR)_run
	@$(call bound_check,$(BOUND_DIR)_run,--only "$(BOUND_RUN)")

# scan shift, one capture edge and a reset of one edge, then traffic, with the checker bound
BOUND_SCAN_DIR := $(CHECK_DIR)/bound_scan
bound_scan = python3 tests/scan_reset/gen_scan_reset.py --output $(1) >$(1)/vectors.log 2>&1 \
    || { echo "bound-scan: FAIL, no vectors, see $(1)/vectors.log"; exit 1; }; \
    $(SIM) --top scan_reset_tb tests/scan_reset/scan_reset_tb.sv $(call sim_rtl,$(RTL_FILES)) $(2) \
    +vectors=$(1)/scan_reset >$(1)/sim.log 2>&1; echo $$? >$(1)/sim.status; \
    python3 checks/sim_result.py --check bound-scan --log $(1)/sim.log --status $(1)/sim.status --checker $(2)

check-bound-scan:
	@rm -rf $(BOUND_SCAN_DIR)
	@mkdir -p $(BOUND_SCAN_DIR)
	@$(call bound_scan,$(BOUND_SCAN_DIR),tb/luverne_dof_checks.sv)

# four-state reset
RESET_X_DIR := $(CHECK_DIR)/reset_x

check-reset-x:
	@rm -rf $(RESET_X_DIR)
	@mkdir -p $(RESET_X_DIR)
	@$(SIM) --top reset_x_tb tests/reset_x/reset_x_tb.sv $(call sim_rtl,$(RTL_FILES)) >$(RESET_X_DIR)/sim.log 2>&1; \
	echo $$? >$(RESET_X_DIR)/sim.status; \
	python3 checks/sim_result.py --check reset-x --log $(RESET_X_DIR)/sim.log --status $(RESET_X_DIR)/sim.status

# scan shift through every chain
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_CHAINS := 16

check-scan: $(SIM_MODELS)/primitives.v $(CHECK_LIBS)
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@if [ -f $(FINAL_NETLIST) ]; then echo "scan-shift: from $(FINAL_NETLIST)"; \
	    cp $(FINAL_NETLIST) $(SCAN_DIR)/netlist.v; \
	elif [ -f $(PNR_DIR)/place.odb ]; then echo "scan-shift: from $(PNR_DIR)/place.odb"; \
	    CHECK_DB=$(PNR_DIR)/place.odb CHECK_NETLIST=$(SCAN_DIR)/netlist.v $(PNR_RUN) checks/write_netlist.tcl \
	    >$(SCAN_DIR)/netlist.log 2>&1; fi
	@$(SUBMAKE) scan-shift SCAN_NETLIST=$(SCAN_DIR)/netlist.v

scan-shift:
	@python3 checks/scan_chains.py --netlist $(SCAN_NETLIST) $(check_cells) --chains $(SCAN_CHAINS) \
	    --output $(dir $(SCAN_NETLIST)) && \
	{ $(SIM) $(SIM_GATES) --top scan_shift_tb $(dir $(SCAN_NETLIST))scan_shift_tb.sv $(SCAN_NETLIST) \
	    >$(dir $(SCAN_NETLIST))sim.log 2>&1; echo $$? >$(dir $(SCAN_NETLIST))sim.status; \
	  python3 checks/sim_result.py --check scan-shift --log $(dir $(SCAN_NETLIST))sim.log \
	    --status $(dir $(SCAN_NETLIST))sim.status; }

# clock gating and threshold flavours
check-gated-flops check-slvt-cells: check-%: $(CHECK_LIBS)
	@mkdir -p $(CHECK_DIR)/$*
	@cp $(CHECK_NETLIST) $(CHECK_DIR)/$*/netlist.v 2>/dev/null || rm -f $(CHECK_DIR)/$*/netlist.v; \
	echo "$*: from $(CHECK_NETLIST)"; \
	python3 checks/cell_shares.py --check $* --limit $(if $(filter slvt-cells,$*),35,90) \
	    --netlist $(CHECK_DIR)/$*/netlist.v $(check_cells)

# power ratios on the bench's activity
POWER_DIR := $(CHECK_DIR)/power
# the analysis of five runs took about 8 minutes on an idle machine
POWER_TIMEOUT := 1800
POWER_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)
# The power runs start every flop at 0. From an unknown start the netlist gives unknown output data in the
# workload run, since unknown values in masked registers pass through the gates pessimistically.
power_sim = $(SIM) $(SIM_GATES) -initreg 0 --top power_top tests/power/power_top.sv tb/luverne_dof_tb.sv \
    $(1)/netlist.v
POWER_ACTIVITY := --activity {saif} --activity-scope power_top.tb.dut --activity-from {start_ps}
POWER_ANALYSE := openroad -no_splash -threads $(CHECK_THREADS) -exit checks/power.tcl

# the check on the netlist copy in folder $(1), with its parasitics if $(2) is set
power_check = python3 checks/power_ratios.py --runs workload=steady idle=idle partial=steady \
    partial_focus=steady@partial partial_near=steady@partial --reference workload \
    --limit idle=15 --limit partial=50 --simulate "$(call power_sim,$(1))" --activity "$(POWER_ACTIVITY)" \
    --scope power_top.tb.dut --analyse "$(POWER_ANALYSE)" --netlist $(1)/netlist.v \
    $(if $(2),--spef $(1)/netlist.spef) --top $(SYNTH_TOP) --period-ns $(CHECK_PERIOD_NS) \
    $(addprefix --lef ,$(POWER_LEFS)) $(addprefix --lib ,$(CHECK_LIBS)) --sdc constraints/luverne_dof_func.sdc \
    --timeout $(POWER_TIMEOUT) --output $(1)

check-power: $(SIM_MODELS)/primitives.v $(CHECK_LIBS) $(POWER_LEFS)
	@rm -rf $(POWER_DIR) $(CHECK_DIR)/power.txt
	@mkdir -p $(POWER_DIR)
	@cp $(CHECK_NETLIST) $(POWER_DIR)/netlist.v 2>/dev/null || true
	@$(if $(CHECK_SPEF),cp $(CHECK_SPEF) $(POWER_DIR)/netlist.spef 2>/dev/null || true)
	@echo "power-ratios: from $(CHECK_NETLIST)$(if $(CHECK_SPEF), and $(CHECK_SPEF))"
	@$(call power_check,$(POWER_DIR),$(CHECK_SPEF)); status=$$?; \
	$(call power_units,$(POWER_DIR)) --output $(CHECK_DIR)/power_units.txt || status=1; exit $$status

# the breakdown by unit, from the per-instance reports of the power check's analysis in folder $(1)
power_units = python3 checks/power_units.py --netlist $(1)/netlist.v $(check_cells) --clock core_clk \
    --reference workload $(foreach run,workload idle partial partial_focus partial_near,--run $(run)=$(1)/$(run).instances.txt)

# Each fault case gives a check a bad input under build/checks/faults and passes only when the check fails
# on it with the expected reason.
FAULT_DIR := $(CHECK_DIR)/faults
expect_failure = grep -q "$(1): FAIL.*$(2)" $(FAULT_DIR)/$@.log && echo "$@: the check failed as it should" \
    || { echo "$@: the check did not fail as expected, see $(FAULT_DIR)/$@.log"; exit 1; }

fault-model:
	@rm -rf $(FAULT_DIR)/$@
	@mkdir -p $(FAULT_DIR)/$@
	@cp -r model/. $(FAULT_DIR)/$@/
	@perl -pi -e '$$n += s/^CENTER_WEIGHT = 256\b/CENTER_WEIGHT = 255/; END { exit !$$n }' \
	    $(FAULT_DIR)/$@/dof_model.py
	@python3 checks/model_tests.py --tests $(FAULT_DIR)/$@ --log $(FAULT_DIR)/$@/tests.log | tee $(FAULT_DIR)/$@.log
	@$(call expect_failure,model-tests,FAILED)

fault-vectors:
	@rm -rf $(FAULT_DIR)/$@
	@mkdir -p $(FAULT_DIR)/$@
	@cp -r tb/vectors $(FAULT_DIR)/$@/
	@perl -pi -e 's/^0/1/ if $$. == 100' $(FAULT_DIR)/$@/vectors/workload.resp
	@python3 checks/check_vectors.py --generator tb/gen_runs.py --generator tb/gen_diag.py --model model --vectors $(FAULT_DIR)/$@/vectors \
	    --scratch $(FAULT_DIR)/$@/scratch | tee $(FAULT_DIR)/$@.log
	@$(call expect_failure,vectors,workload.resp differs at line 100)

# the output valid register loses its reset
fault-reset-x:
	@rm -rf $(FAULT_DIR)/$@
	@mkdir -p $(FAULT_DIR)/$@
	@cp $(RTL_FILES) $(FAULT_DIR)/$@/
	@perl -0pi -e 's/(if \(!rst_n\) begin\s*)m_axis_tvalid <= 1.b0;\s*/$$1/ or die "no reset of m_axis_tvalid\n"' \
	    $(FAULT_DIR)/$@/dof_output_slice.sv
	@$(SIM) --top reset_x_tb tests/reset_x/reset_x_tb.sv \
	    $(call sim_rtl,$(addprefix $(FAULT_DIR)/$@/,$(notdir $(RTL_FILES)))) \
	    >$(FAULT_DIR)/$@/sim.log 2>&1; echo $$? >$(FAULT_DIR)/$@/sim.status; \
	python3 checks/sim_result.py --check reset-x --log $(FAULT_DIR)/$@/sim.log --status $(FAULT_DIR)/$@/sim.status \
	    | tee $(FAULT_DIR)/$@.log
	@$(call expect_failure,reset-x,m_axis_tvalid x)

# the middle flop of chain 5 loses its shift input, which the trace finds
scan_middle = $$(awk '$$2 == 5 { print $$(7 + int($$4 / 2)) }' $(SCAN_DIR)/chains.txt)

fault-scan-open: check-scan
	@rm -rf $(FAULT_DIR)/$@
	@mkdir -p $(FAULT_DIR)/$@
	@python3 checks/fault_netlist.py --open-shift-input "$(scan_middle)" --input $(SCAN_DIR)/netlist.v \
	    --output $(FAULT_DIR)/$@/netlist.v
	@$(SUBMAKE) scan-shift SCAN_NETLIST=$(FAULT_DIR)/$@/netlist.v | tee $(FAULT_DIR)/$@.log
	@$(call expect_failure,scan-shift,chain 5 is open)

# the middle flop of chain 5 has its shift enable tied off, which only the simulation finds
fault-scan-shift: check-scan
	@rm -rf $(FAULT_DIR)/$@
	@mkdir -p $(FAULT_DIR)/$@
	@python3 checks/fault_netlist.py --tie-shift-enable "$(scan_middle)" --input $(SCAN_DIR)/netlist.v \
	    --output $(FAULT_DIR)/$@/netlist.v
	@$(SUBMAKE) scan-shift SCAN_NETLIST=$(FAULT_DIR)/$@/netlist.v | tee $(FAULT_DIR)/$@.log
	@$(call expect_failure,scan-shift,1 chains did not return)

# the clock gates become plain AND gates
fault-gated-flops: $(CHECK_LIBS)
	@rm -rf $(FAULT_DIR)/$@
	@mkdir -p $(FAULT_DIR)/$@
	@python3 checks/fault_netlist.py --gates-as-and --input $(CHECK_NETLIST) --output $(FAULT_DIR)/$@/netlist.v
	@python3 checks/cell_shares.py --check gated-flops --limit 90 --netlist $(FAULT_DIR)/$@/netlist.v $(check_cells) \
	    | tee $(FAULT_DIR)/$@.log
	@$(call expect_failure,gated-flops,ungated)

# every RVT and LVT cell becomes its SLVT twin
fault-slvt-cells: $(CHECK_LIBS)
	@rm -rf $(FAULT_DIR)/$@
	@mkdir -p $(FAULT_DIR)/$@
	@python3 checks/fault_netlist.py --all-slvt --input $(CHECK_NETLIST) --output $(FAULT_DIR)/$@/netlist.v
	@python3 checks/cell_shares.py --check slvt-cells --limit 35 --netlist $(FAULT_DIR)/$@/netlist.v $(check_cells) \
	    | tee $(FAULT_DIR)/$@.log
	@$(call expect_failure,slvt-cells,of cells are SLVT)

# the netlist is cut short
fault-power: $(SIM_MODELS)/primitives.v $(CHECK_LIBS) $(POWER_LEFS)
	@rm -rf $(FAULT_DIR)/$@
	@mkdir -p $(FAULT_DIR)/$@
	@head -n -100 $(CHECK_NETLIST) >$(FAULT_DIR)/$@/netlist.v
	@$(call power_check,$(FAULT_DIR)/$@) | tee $(FAULT_DIR)/$@.log
	@$(call expect_failure,power-ratios,ends early)

# Each bound-checker fault applies its patch from tests/faults to a copy of the RTL. No output of the bench shows
# any of these changes. The sign-off configuration plants the same patches in its own copy of the project.
BOUND_FAULTS := shadow-reset ramp-gate load sum-gate bypass short isolation
bound_fault_patch = tests/faults/bound_$(subst -,_,$(1)).patch

$(addprefix fault-bound-,$(BOUND_FAULTS)): fault-bound-%:
	@rm -rf $(FAULT_DIR)/$@
	@mkdir -p $(FAULT_DIR)/$@/rtl
	@cp rtl/*.sv $(FAULT_DIR)/$@/rtl/
	@patch --batch --silent --fuzz=0 -p1 -d $(FAULT_DIR)/$@ -i $(CURDIR)/$(call bound_fault_patch,$*)
	@$(call bound_check,$(FAULT_DIR)/$@/runs,--rtl $(FAULT_DIR)/$@/rtl) | tee $(FAULT_DIR)/$@.log
	@$(call expect_failure,bound-checks,luverne_dof_checks.sv:)

# the checker loses scan_en, so it trusts its copies through a shift
fault-bound-scan:
	@rm -rf $(FAULT_DIR)/$@
	@mkdir -p $(FAULT_DIR)/$@
	@perl -pe '$$n += s/^(\s*\.scan_en\s*)\(scan_en\)/$$1(1\x27b0)/; END { exit !$$n }' tb/luverne_dof_checks.sv \
	    >$(FAULT_DIR)/$@/luverne_dof_checks.sv
	@$(call bound_scan,$(FAULT_DIR)/$@,$(FAULT_DIR)/$@/luverne_dof_checks.sv) | tee $(FAULT_DIR)/$@.log
	@$(call expect_failure,bound-scan,tap_weight_gate)

# a run measured over the partial run's window whose schedule is not the partial run's
fault-power-window: $(SIM_MODELS)/primitives.v $(CHECK_LIBS) $(POWER_LEFS)
	@rm -rf $(FAULT_DIR)/$@
	@mkdir -p $(FAULT_DIR)/$@
	@cp $(CHECK_NETLIST) $(FAULT_DIR)/$@/netlist.v
	@$(call window_fault,$(call power_check,$(FAULT_DIR)/$@)) | tee $(FAULT_DIR)/$@.log
	@$(call expect_failure,power-ratios,schedules differ)

window_fault = $(subst partial_focus=steady@partial partial_near=steady@partial,gaps=steady@partial,$(subst idle=idle ,,$(subst \
    --limit idle=15 ,,$(1))))

# an instance report names a cell that the netlist lacks
fault-power-units:
	@rm -rf $(FAULT_DIR)/$@
	@mkdir -p $(FAULT_DIR)/$@
	@test -f $(POWER_DIR)/workload.instances.txt || { echo "$@: run check-power first"; exit 1; }
	@cp $(POWER_DIR)/netlist.v $(FAULT_DIR)/$@/
	@for run in workload idle partial partial_focus partial_near; do cp $(POWER_DIR)/$$run.instances.txt $(FAULT_DIR)/$@/; done
	@echo " 1.0e-03 0.0e+00 0.0e+00 1.0e-03 no_such_cell" >>$(FAULT_DIR)/$@/idle.instances.txt
	@$(call power_units,$(FAULT_DIR)/$@) --output $(FAULT_DIR)/$@/units.txt | tee $(FAULT_DIR)/$@.log
	@$(call expect_failure,power-units,not in the netlist)

# The hand-off check reads a linked copy of the hand-off folder with one bad SDC, func at ss, and checks that one alone.
handoff_fault = rm -rf $(FAULT_DIR)/$@ && mkdir -p $(FAULT_DIR)/$@ && cp -al $(HANDOFF_DIR) $(FAULT_DIR)/$@/handoff \
    && rm $(FAULT_DIR)/$@/handoff/$(PNR_TOP)_func_ss.sdc \
    && sed $(1) $(HANDOFF_DIR)/$(PNR_TOP)_func_ss.sdc >$(FAULT_DIR)/$@/handoff/$(PNR_TOP)_func_ss.sdc
handoff_check = CHECK_THREADS=$(CHECK_THREADS) CHECK_TIMEOUT=$(CHECK_TIMEOUT) CHECK_SDC_MODES=func CHECK_SDC_CORNERS=ss \
    checks/views/run.sh $(FAULT_DIR)/$@/handoff $(FAULT_DIR)/$@/check $(HANDOFF_SIGNOFF) | tee $(FAULT_DIR)/$@.log

# the port delays lose the clock arrival and count from the clock's edge
fault-handoff-arrival: handoff
	@$(call handoff_fault,'s/\$$core_clk_[a-z]* + //; s/ - \$$core_clk_[a-z]*//')
	@$(handoff_check)
	@$(call expect_failure,views check,arrival 0.000 ps in the hand-off SDC)

# m_axis_tlast drops out of the output stream's delays
fault-handoff-port: handoff
	@$(call handoff_fault,'/^set stream_out /s/ m_axis_tlast / /')
	@$(handoff_check)
	@$(call expect_failure,views check,port m_axis_tlast has no max output delay)
