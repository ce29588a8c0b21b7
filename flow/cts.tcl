source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/scan.tcl
read_sdc $::env(PNR_SDC)
set block [ord::get_db_block]

proc sta_pin {inst pin} {
    get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin
}

proc group_arrival {group} {
    estimate_parasitics -placement
    set total 0.0
    foreach iterm $group {
        set total [expr {$total + [get_property [sta_pin [$iterm getInst] clk] arrival_max_rise]}]
    }
    expr {$total / [llength $group]}
}

# SRAM clocks
# The SRAM clock pins leave the tree while it is built, since the tree builder would give them a branch
# of their own that it balances poorly.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set iterm [$inst findITerm clk]
        set root [$iterm getNet]
        $iterm disconnect
        lappend sram_pins $iterm
    }
}

# clock tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
    -max_slew $cts_max_slew

# The SRAM clock pins join the tree early, so that their inputs get the 50 ps of hold they need and
# their read paths gain the time. The SRAMs of each pin channel share one buffer in the channel, fed from
# the branch of the register tree nearest to it whose arrival lies the lead before the registers'.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ne $macro_master && [clock_reached $pin]} {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
}
set register_arrival [expr {$total / $count}]
set target [expr {$register_arrival - $sram_clock_lead}]

# branches of the register tree, without the gated ones
set tree_cells [concat $cts_buffers $cts_root_buffer]
set branches {}
set nets [list $root]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $tree_cells} {
                set output [$inst findITerm Y]
                lappend branches $output
                lappend next [$output getNet]
            }
        }
    }
    set nets $next
}

# A channel's SRAMs are the mirrored ones west of it and the unmirrored ones east of it.
set by_x {}
foreach iterm $sram_pins {
    lappend by_x [list [lindex [$iterm getAvgXY] 1] $iterm]
}
set groups {}
set group {}
set closed 0
foreach entry [lsort -integer -index 0 $by_x] {
    set iterm [lindex $entry 1]
    set mirrored [expr {[[$iterm getInst] getOrient] eq "MY"}]
    if {$mirrored && $closed} {
        lappend groups $group
        set group {}
        set closed 0
    }
    lappend group $iterm
    set closed [expr {$closed || !$mirrored}]
}
lappend groups $group

# Each group's buffer starts on the nearest branch and climbs the tree to the level whose arrival comes
# nearest to the lead before the registers.
set index 0
foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set best {}
    foreach output $branches {
        lassign [$output getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance [$output getNet]]
        }
    }
    set loads {}
    foreach iterm $group {
        $iterm connect [lindex $best 1]
        lappend loads [sta_pin [$iterm getInst] clk]
    }
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_clock_$index -net_name sram_clock_$index]
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    set levels 0
    set arrival [group_arrival $group]
    while {$arrival > $target} {
        set net [$input getNet]
        set output [$net getFirstOutput]
        if {$output eq "NULL" || [[[$output getInst] getMaster] getName] ni $tree_cells} {
            break
        }
        $input disconnect
        $input connect [[[$output getInst] findITerm A] getNet]
        set later $arrival
        set arrival [group_arrival $group]
        incr levels
        if {$target - $arrival > $later - $target} {
            $input disconnect
            $input connect $net
            set arrival [group_arrival $group]
            incr levels -1
            break
        }
    }
    puts [format "sram clocks: group %d of %d SRAMs at %.0f ps, %d levels up" $index [llength $group] $arrival $levels]
    incr index
}
puts [format "sram clocks: registers at %.0f ps on average, aim %.0f ps" $register_arrival $target]

# scan chains by clock leaf
scan_reorder $scan_chains $results/reports/cts.scan.rpt

# Port registers
# The port budgets count from the mean arrival of all registers, and sign-off holds every register on a port
# path within 5% of the period of it. The tree builder balances gated branches coarsely and places some
# leaves late, so a late port register moves to an earlier net of its clock domain, the one that brings it
# nearest the mean while that harms no other port register, one move a round. A level of the tree can be
# worth more than the whole allowance, so a move may go to a branch beside an ancestor, not only up. Behind a
# clock gate the gate moves, with all its registers; elsewhere the tree buffer that drives the register moves.
# This follows the scan reorder, since the last register of a chain drives a port.
proc tree_register_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {$master ne $::macro_master && ![string match ICG* $master] && [clock_reached $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

proc port_register_pins {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ne "core_clk"} {
            lappend inputs $port
        }
    }
    set found {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
        set cell [get_property $pin instance]
        if {$cell eq ""} {
            continue
        }
        set master [get_property $cell ref_name]
        if {$master eq $::macro_master || [string match ICG* $master]} {
            continue
        }
        set clock [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock ne ""} {
            dict set found [get_full_name $clock] $clock
        }
    }
    dict values $found
}

# The cells above a register's clock pin, from the nearest up: tree buffers, up to and with the first clock
# gate.
proc clock_chain {pin} {
    set chain {}
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return $chain
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [lappend chain $inst]
        }
        if {$master ni $::tree_cells} {
            return $chain
        }
        lappend chain $inst
        set iterm [$inst findITerm A]
    }
}

# What moves for a late register: the clock gate above it, else the tree buffer that drives it, with every
# register below; NULL where neither is there.
proc handle_of {pin} {
    set chain [clock_chain $pin]
    foreach inst $chain {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    if {[llength $chain]} {
        return [lindex $chain 0]
    }
    return NULL
}

proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    $inst findITerm A
}

proc deviations {pins} {
    set mean [mean_arrival $::register_pins]
    lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $mean}}
}

# How far the port registers lie outside the target, early or late: the largest and the sum, in ps
proc excess {} {
    set worst 0.0
    set total 0.0
    foreach deviation [deviations $::port_pins] {
        set over [expr {max(0.0, abs($deviation) - $::port_register_target)}]
        set worst [expr {max($worst, $over)}]
        set total [expr {$total + $over}]
    }
    list $worst $total
}

# whether excess a is smaller than excess b: the largest first, then the sum
proc less {a b} {
    lassign $a worst_a total_a
    lassign $b worst_b total_b
    expr {$worst_a < $worst_b - 0.1 || ($worst_a <= $worst_b + 0.1 && $total_a < $total_b - 0.1)}
}

# The nets that a clock input may move to without leaving its clock gate's domain: from the net that drives
# iterm up through tree buffers to the first net that another cell drives, a clock gate or the port, and every
# tree buffer's output net below that one.
proc domain_nets {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::tree_cells} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set nets [list $net]
    set index 0
    while {$index < [llength $nets]} {
        foreach load [[lindex $nets $index] getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [[$inst getMaster] getName] in $::tree_cells} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        incr index
    }
    return $nets
}

# the clock arrival at the driver of a net, in ps; 0 at the clock port
proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    get_property [sta_pin [$driver getInst] [[$driver getMTerm] getName]] arrival_max_rise
}

# Moves the clock input iterm to the net of its domain that brings the group's registers nearest the mean,
# where that lessens the port registers' excess. The nets tried are those driven earlier than iterm's own,
# within rehang_distance um of it, the rehang_tries whose arrival lies nearest the one that would centre the
# group on the mean. Returns the net moved to, or an empty string.
proc rehang {iterm group} {
    set before [excess]
    set net [$iterm getNet]
    set spread [deviations $group]
    set arrival [net_arrival $net]
    set aim [expr {$arrival - ([tcl::mathfunc::min {*}$spread] + [tcl::mathfunc::max {*}$spread]) / 2.0}]
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {$::rehang_distance * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set candidates {}
    foreach candidate [domain_nets $iterm] {
        if {$candidate eq $net} {
            continue
        }
        set candidate_arrival [net_arrival $candidate]
        if {$candidate_arrival >= $arrival - 1.0} {
            continue
        }
        set driver [$candidate getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] driver_x driver_y
            if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
                continue
            }
        }
        lappend candidates [list [expr {abs($candidate_arrival - $aim)}] $candidate]
    }
    set best {}
    foreach entry [lrange [lsort -real -index 0 $candidates] 0 [expr {$::rehang_tries - 1}]] {
        set candidate [lindex $entry 1]
        $iterm disconnect
        $iterm connect $candidate
        estimate_parasitics -placement
        set after [excess]
        if {[less $after $before] && (![llength $best] || [less $after [lindex $best 0]])} {
            set best [list $after $candidate]
        }
        $iterm disconnect
        $iterm connect $net
    }
    if {![llength $best]} {
        estimate_parasitics -placement
        return ""
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    estimate_parasitics -placement
    puts [format "port registers: %s from %s to %s, excess %.1f (sum %.1f) to %.1f (sum %.1f) ps" \
        [[$iterm getInst] getName] [$net getName] [[lindex $best 1] getName] {*}$before {*}[lindex $best 0]]
    return [[lindex $best 1] getName]
}

estimate_parasitics -placement
set register_pins [tree_register_pins]
set port_pins [port_register_pins]
for {set round 1} {$round <= 4} {incr round} {
    set moved 0
    set handles {}
    foreach pin $port_pins deviation [deviations $port_pins] {
        if {$deviation > $port_register_target} {
            set handle [handle_of $pin]
            if {$handle ne "NULL"} {
                dict set handles [$handle getName] 1
            }
        }
    }
    foreach name [dict keys $handles] {
        set handle [$block findInst $name]
        set group {}
        foreach pin $port_pins {
            if {$handle in [clock_chain $pin]} {
                lappend group $pin
            }
        }
        set target [rehang [clock_input $handle] $group]
        set spread [deviations $group]
        puts [format "port registers: round %d, %s above %d of them, %s, now %+.0f to %+.0f ps" \
            $round $name [llength $group] [expr {$target eq "" ? "stays" : "moved to $target"}] \
            [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
        if {$target ne ""} {
            incr moved
        }
    }
    if {!$moved} {
        break
    }
}
# Tree buffers that drive nothing after the moves still switch with the clock: they go, and with them a
# buffer whose only load they were.
set removed 0
set idle 1
while {$idle} {
    set idle 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $tree_cells} {
            continue
        }
        if {[[[$inst findITerm A] getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set idle 1
        }
    }
}
estimate_parasitics -placement
puts "clock tree: $removed tree buffers that drove nothing removed"
set spread [deviations $port_pins]
puts [format "port registers: %d, from %+.0f to %+.0f ps of the mean" [llength $port_pins] \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# timing repair behind the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_stage

# reports
set reports $results/reports/cts
estimate_parasitics -placement
report_clock_skew > $reports.skew.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $reports.timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $reports.hold.rpt
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "direction == output"]
report_checks -path_delay max -through $sram_outputs -scenes ss -group_path_count 5 -digits 1 > $reports.sram.rpt
report_tns -digits 1 > $reports.tns.rpt
report_wns -digits 1 > $reports.wns.rpt
report_design_area > $reports.area.rpt
