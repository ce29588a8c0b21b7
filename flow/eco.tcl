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

# Hold buffers that the repairs before routing put on paths which now miss setup come out again where the
# fast corner keeps the path's hold margin without them. Those repairs see the estimated clock tree, and in
# layout L8 three such buffers cost a window-to-tap path 40 ps at FF and 100 ps at SS while its hold slack at FF
# was 88 ps, so the routed repair could not close it.
set block [ord::get_db_block]
set removable {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set name [get_full_name [get_property $pin instance]]
        if {![string match hold* $name] || [dict exists $removable $name]} {
            continue
        }

        # the hold path through the buffer, less the delay of every hold buffer on it
        set hold_path [find_timing_paths -path_delay min -through $pin]
        set left [get_property $hold_path slack]
        set previous ""
        foreach hold_point [get_property $hold_path points] {
            set hold_pin [get_property $hold_point pin]
            set arrival [get_property $hold_point arrival]
            if {![get_property $hold_pin is_port] && [get_property $hold_pin direction] eq "output"
                && [string match hold* [get_full_name [get_property $hold_pin instance]]]} {
                set left [expr {$left - ($arrival - $previous)}]
            }
            set previous $arrival
        }
        if {$left >= $hold_removal_margin} {
            dict set removable $name 1
        }
    }
}
set names [dict keys $removable]
puts "eco: [llength $names] hold buffers on setup misses come out"
if {[llength $names]} {
    set touched {}
    foreach name $names {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend touched [[$iterm getNet] getName]
            }
        }
    }
    global_route -start_incremental
    remove_buffers {*}$names
    foreach net_name [lsort -unique $touched] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    extract_parasitics -ext_model_file $rules -for_timing
}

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
