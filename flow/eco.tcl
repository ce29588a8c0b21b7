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
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# Port registers that routing left late. Sign-off holds every register on a port path within 5% of the period
# of the mean clock arrival. The clock tree stage aims at 12 ps from estimated wires, but in layout L9 the
# output slice's spare valid register, alone on a leaf buffer, came out 52 ps late, 23 ps more than the
# estimate. Such a register moves to the clock net of the nearest ungated port register within the limit.
set register_pins {}
set port_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master ne $macro_master && ![string match ICG* $master] && [clock_reached $pin]} {
        lappend register_pins $pin
    }
}
set total 0.0
foreach pin $register_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $register_pins]}]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "core_clk"} {
        lappend inputs $port
    }
}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    set cell [get_property $pin instance]
    if {$cell ne "" && [get_property $cell ref_name] ne $macro_master && ![string match ICG* [get_property $cell ref_name]]} {
        set clock [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock ne ""} {
            dict set port_pins [get_full_name $clock] $clock
        }
    }
}

# an ungated clock pin: no clock gate between it and the root
proc ungated {name} {
    set iterm [$::block findITerm $name]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return 1
        }
    }
}

set moved_clock_nets {}
dict for {name pin} $port_pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset <= $port_register_limit || ![ungated $name]} {
        continue
    }
    set iterm [$block findITerm $name]
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set best 1e30
    dict for {other other_pin} $port_pins {
        set other_offset [expr {[get_property $other_pin arrival_max_rise] - $mean}]
        if {$other eq $name || abs($other_offset) > $port_register_limit || ![ungated $other]} {
            continue
        }
        lassign [[[$block findITerm $other] getInst] getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $other
        }
    }
    if {$nearest eq ""} {
        puts "eco: $name lies [format %+.1f $offset] ps from the mean, with no port register to join"
        continue
    }
    set old_net [$iterm getNet]
    set new_net [[$block findITerm $nearest] getNet]
    $iterm disconnect
    $iterm connect $new_net
    lappend moved_clock_nets [$old_net getName] [$new_net getName]
    puts "eco: $name from [$old_net getName] to [$new_net getName], the net of $nearest, from [format %+.1f $offset] ps"

    # a leaf buffer left with no load goes
    set driver [$old_net getFirstOutput]
    if {$driver ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set buffer [$driver getInst]
        lappend moved_clock_nets [[[$buffer findITerm A] getNet] getName]
        foreach buffer_iterm [$buffer getITerms] {
            $buffer_iterm disconnect
        }
        odb::dbInst_destroy $buffer
        if {[$old_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$old_net getWire]
        }
        odb::dbNet_destroy $old_net
    }
}
if {[llength $moved_clock_nets]} {
    global_route -start_incremental
    foreach net_name [lsort -unique $moved_clock_nets] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    extract_parasitics -ext_model_file $rules -for_timing
}

# Hold buffers on paths which miss setup come out again where the fast corner keeps the hold margin without
# them. The repairs before routing see the estimated clock tree, and in layout L8 three such buffers cost a
# window-to-tap path 40 ps at FF and 100 ps at SS while its hold slack at FF was 88 ps, so the routed repair
# could not close it. The routed repair's own hold padding does the same to the line buffer's SRAM inputs, so
# the buffers are looked at again after it. Each buffer's delay is charged to every hold endpoint behind it,
# so that a chain loses only as many buffers as its hold slack allows.
proc remove_late_hold_buffers {} {
    global block bottom_layer top_layer rules hold_removal_margin
    set removable {}
    set spent [dict create]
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

            # the buffer's own delay on the worst hold path through it
            set hold_paths [find_timing_paths -path_delay min -through $pin -group_path_count 50 -endpoint_path_count 1]
            set delay 0.0
            set previous ""
            foreach hold_point [get_property [lindex $hold_paths 0] points] {
                set arrival [get_property $hold_point arrival]
                if {[get_property $hold_point pin] eq $pin} {
                    set delay [expr {$arrival - $previous}]
                }
                set previous $arrival
            }

            # every hold endpoint behind it keeps the margin after what earlier removals took
            set fits 1
            foreach hold_path $hold_paths {
                set endpoint [get_full_name [get_property $hold_path endpoint]]
                set taken [expr {[dict exists $spent $endpoint] ? [dict get $spent $endpoint] : 0.0}]
                if {[get_property $hold_path slack] - $taken - $delay < $hold_removal_margin} {
                    set fits 0
                    break
                }
            }
            if {!$fits} {
                continue
            }
            dict set removable $name 1
            foreach hold_path $hold_paths {
                set endpoint [get_full_name [get_property $hold_path endpoint]]
                set taken [expr {[dict exists $spent $endpoint] ? [dict get $spent $endpoint] : 0.0}]
                dict set spent $endpoint [expr {$taken + $delay}]
            }
        }
    }
    set names [dict keys $removable]
    puts "eco: [llength $names] hold buffers on setup misses come out"
    if {![llength $names]} {
        return 0
    }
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
    return [llength $names]
}

remove_late_hold_buffers

# scan_en is set free for the repair, as in the placement stage, so that the slews of its tree are seen;
# its paths are then also timed at the functional clock, which they meet with room.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -design_args [list -slew_margin $slew_margin] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set_case_analysis 0 [get_ports scan_en]

# the routed repair's hold padding, where it cost setup, and a repair of setup alone after it
if {[remove_late_hold_buffers]} {
    unset_case_analysis [get_ports scan_en]
    repair_routed_timing -setup_margin $setup_margin -skip_hold \
        -extract_args [list -ext_model_file $rules] -design_args [list -slew_margin $slew_margin] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
    set_case_analysis 0 [get_ports scan_en]
}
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
