proc stop {reason} {
    puts "clock-report: FAIL, $reason"
    exit 1
}

# Arrivals are taken midway between the early and the late arrival of the rising edge, as the port
# budgets take them.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# inputs
set lefs $::env(CLOCK_LEFS)
set libs $::env(CLOCK_LIBS)
set def $::env(CLOCK_DEF)
set spef $::env(CLOCK_SPEF)
set sdc $::env(CLOCK_SDC)
foreach file [concat $lefs $libs [list $def $spef $sdc]] {
    if {![file readable $file]} {
        stop "cannot read '$file'"
    }
}

# routed layout at SS
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# clock
set name $::env(CLOCK_NAME)
set clock [get_clocks -quiet $name]
if {![llength $clock]} {
    stop "the constraints define no clock $name"
}
if {![get_property $clock is_propagated]} {
    stop "$name is ideal, so its arrivals tell nothing of the tree"
}
set period [get_property $clock period]

# macro masters
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macros [$master getName]
        }
    }
}

# clock pins of flops and SRAMs
set flops {}
set srams {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance ref_name] in $macros} {
        lappend srams [list [get_full_name $pin] [arrival $pin]]
    } else {
        dict set flops [get_full_name $instance] [list $pin [arrival $pin]]
    }
}
if {![dict size $flops]} {
    stop "no flop clock pins of $name"
}
if {![llength $srams]} {
    stop "no SRAM clock pins of $name"
}

# A flop on the clock port's own net has no tree above it, as in the placed layout.
set bare 0
dict for {instance entry} $flops {
    set net [get_nets -of_objects [lindex $entry 0]]
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == output"]]} {
        incr bare
    }
}
if {$bare} {
    stop "$bare flop clock pins hang on the clock port with no tree between"
}

# insertion delay
set ranked [lsort -real -index 1 [dict values $flops]]
lassign [lindex $ranked 0] earliest_pin earliest
lassign [lindex $ranked end] latest_pin latest
set mean [expr {[tcl::mathop::+ {*}[lmap entry $ranked {lindex $entry 1}]] / [llength $ranked]}]
set skew [expr {$latest - $earliest}]

# Port registers are found through the timing graph, so with scan_en held at 0 the scan enables drive none.
set sides {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs timing] {
    if {[get_property $pin is_port]} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $flops $instance]} {
        dict set sides $instance in 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs timing] {
    if {[get_property $pin is_port]} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $flops $instance]} {
        dict set sides $instance out 1
    }
}
if {![dict size $sides]} {
    stop "no register drives or is driven by a port"
}

# offsets from the mean
set offsets {}
dict for {instance side} $sides {
    lassign [dict get $flops $instance] pin time
    set offset [expr {$time - $mean}]
    lappend offsets [list [expr {abs($offset)}] [get_full_name $pin] [join [dict keys $side] /] $time $offset]
}
set offsets [lsort -real -decreasing -index 0 $offsets]
lassign [lindex $offsets 0] farthest farthest_pin farthest_side farthest_time farthest_offset
set inputs [llength [lsearch -all -index 2 $offsets *in*]]
set outputs [llength [lsearch -all -index 2 $offsets *out*]]

# Sign-off lets a port register lie 5% of the period or 30 ps from the mean, whichever is larger.
set limit [expr {max(0.05 * $period, 30.0)}]
set verdict [expr {$farthest <= $limit ? "PASS" : "FAIL"}]

# port register table
set table [open $::env(CLOCK_PORTS) w]
puts $table [format "%-64s %-6s %8s %8s" "port register clock pin" side arrival offset]
foreach entry $offsets {
    lassign $entry magnitude pin side time offset
    puts $table [format "%-64s %-6s %8.1f %+8.1f" $pin $side $time $offset]
}
close $table

# summary
set report [open $::env(CLOCK_OUTPUT) w]
puts $report "clock tree of $name at SS, period [format %.1f $period] ps, from $def and $spef"
puts $report "arrivals in ps, midway between the early and the late arrival of the rising edge"
puts $report ""
puts $report [format "%-24s %8s  %s" "insertion delay" ps "clock pin"]
puts $report [format "%-24s %8.1f  %s" smallest $earliest [get_full_name $earliest_pin]]
puts $report [format "%-24s %8.1f  %s" largest $latest [get_full_name $latest_pin]]
puts $report [format "%-24s %8.1f  %s" mean $mean "of [dict size $flops] flops"]
puts $report [format "%-24s %8.1f" skew $skew]
puts $report ""
puts $report [format "%-48s %8s %12s" "SRAM clock pin" arrival "before mean"]
foreach entry [lsort -dictionary -index 0 $srams] {
    lassign $entry pin time
    puts $report [format "%-48s %8.1f %12.1f" $pin $time [expr {$mean - $time}]]
}
puts $report ""
puts $report [format "%-24s %8s" "port registers" ps]
puts $report [format "%-24s %8d  %s" count [llength $offsets] "$inputs behind inputs, $outputs before outputs"]
puts $report [format "%-24s %+8.1f  %s" "largest offset" $farthest_offset "$farthest_pin ($farthest_side)"]
puts $report [format "%-24s %8.1f  %s" limit $limit "the larger of 5% of the period and 30 ps"]
puts $report "each register's offset is listed in $::env(CLOCK_PORTS)"
puts $report ""
set line [format "clock-report: %s, the farthest port register lies %.1f ps from the mean, limit %.1f ps" \
    $verdict $farthest $limit]
puts $report $line
close $report
puts $line
if {$verdict ne "PASS"} {
    exit 1
}
