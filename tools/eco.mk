# metal-only ECO on the released layout: ECO_CASE names a folder of eco/ with the RTL change
ECO_CASE ?=
ECO_DIR = build/eco/$(ECO_CASE)
ECO_RTL = $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_SIGNOFF = build/signoff/eco_$(ECO_CASE)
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

.PHONY: eco eco-signoff eco-equivalence

eco: $(ECO_DIR)/luverne_dof.gds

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
	$(MAKE) --no-print-directory synth ECO_CASE= SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)"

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
    $(addprefix --lib ,$(ECO_LIBS)) --report $(ECO_DIR)/patch/spares.json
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

# the ECO netlist against the changed RTL
eco-equivalence: $(ECO_DIR)/luverne_dof.gds
	$(MAKE) --no-print-directory equivalence ECO_CASE= EQUIV_NETLIST=$(ECO_DIR)/$(PNR_TOP).v SYNTH_DIR=$(ECO_DIR)/synth \
	    RTL_FILES="$(ECO_RTL)"

# Sign-off's ECO configuration. The bench expects the released function, so its checks stay out of the run.
eco-signoff: $(ECO_DIR)/luverne_dof.gds
	signoff run signoff/luverne_dof_eco.toml -D case=$(ECO_CASE) --only $(ECO_CHECKS) --out $(ECO_SIGNOFF)
	python3 scripts/eco_patch.py expect --case eco/$(ECO_CASE)/expected.txt --patch $(ECO_DIR)/patch \
	    --signoff $(ECO_SIGNOFF)/report.json
