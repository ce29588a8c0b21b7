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
    if {[get_property [get_property $pin instance] ref_name] ne $macro_master} {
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
