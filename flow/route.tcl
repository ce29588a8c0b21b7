source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
set reports $results/reports/route

# global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing

# The port delays count from the register nearest the mean clock arrival, which the constraints pick
# as they are read, so they are read once the wires are known.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

# repair on global routes
global_route -start_incremental
# scan_en is set free for the slew repair, as in the placement stage.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# port buffers
# Sign-off wants a buffer between each data port and its logic. The setup repair may take a port's buffer out
# and join its logic to the port (three inputs in layout L11), so such a port gets a buffer again.
set index 0
foreach port [concat [all_inputs] [all_outputs]] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [get_full_name $port] -buffer_cell $port_buffer -buffer_name port_buffer_$index \
            -net_name port_net_$index
        puts "port buffers: port_buffer_$index on [get_full_name $port]"
        incr index
    }
}
detailed_placement
global_route -end_incremental
check_placement

# Fill goes in ahead of detailed routing, since decap cells laid after it can break spacing to its wires.
filler_placement $fill_cells
global_connect

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $reports.drc.rpt
check_placement

write_stage

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $reports.timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $reports.hold.rpt
report_tns -digits 1 > $reports.tns.rpt
report_wns -digits 1 > $reports.wns.rpt
report_design_area > $reports.area.rpt
