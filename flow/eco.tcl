source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl
set reports $results/reports/eco
set rules $::env(PNR_PLATFORM)/rcx_patterns.rules

# A round of repair on extracted wires takes out the fill, reroutes what it changed and fills again.
remove_fillers
extract_parasitics -ext_model_file $rules -for_timing

# The port delays count from the register nearest the mean clock arrival, which the constraints pick
# as they are read, so they are read once the wires are known.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
report_wns -digits 1 > $reports.before.rpt
report_tns -digits 1 >> $reports.before.rpt
lassign [split $signal_layers -] bottom_layer top_layer
# scan_en is set free for the repair, as in the placement stage, so that the slews of its tree are seen;
# its paths are then also timed at the functional clock, which they meet with room.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -design_args [list -slew_margin $slew_margin] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set_case_analysis 0 [get_ports scan_en]
filler_placement $fill_cells
global_connect
check_placement

write_stage

# reports
extract_parasitics -ext_model_file $rules -for_timing
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $reports.timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $reports.hold.rpt
report_wns -digits 1 > $reports.wns.rpt
report_tns -digits 1 > $reports.tns.rpt
