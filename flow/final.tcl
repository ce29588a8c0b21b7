source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/final.tcl
set reports $results/reports/final
set final $results/final
file mkdir $final

# checks
check_placement
check_wiring
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# hand-off views
# The database and DEF are written ahead of extraction, which drops the router's patches.
set top $::env(PNR_TOP)
write_stage
write_def $final/$top.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final/$top.v
extract_parasitics -ext_model_file $::env(PNR_PLATFORM)/rcx_patterns.rules
write_spef $final/$top.spef
foreach corner $corners {
    read_spef -corner $corner $final/$top.spef
}

# The port delays count from the register nearest the mean clock arrival, which the constraints pick
# as they are read, so they are read once the wires are known.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

# timing on the extracted wires
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $reports.timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $reports.hold.rpt
report_wns -digits 1 > $reports.wns.rpt
report_tns -digits 1 > $reports.tns.rpt
report_clock_skew > $reports.skew.rpt
report_design_area > $reports.area.rpt

# static IR drop
dict for {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set_pdnsim_source_settings -bump_dx $bump_pitch -bump_dy $bump_pitch -bump_size $bump_size -bump_interval 1
log_begin $reports.ir.rpt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss -source_type BUMPS
}
log_end
