set corner $::env(CHECK_CORNER)
set top $::env(CHECK_TOP)
read_liberty $::env(CHECK_LIB)

set cells [get_lib_cells -quiet */$top]
if {[llength $cells] != 1} { error "$::env(CHECK_LIB) holds [llength $cells] cells named $top" }
set library [get_name [lindex [get_libs *] 0]]
if {$library ne "${top}_$corner"} { error "library is $library, not ${top}_$corner" }

# pins
set bits {}
set buses {}
foreach pin [get_lib_pins */$top/*] {
    if {[$pin is_bus]} {
        lappend buses $pin
    } else {
        lappend bits "[get_name $pin] [get_property $pin direction]"
    }
}
set bits [lsort $bits]
set stream [open $::env(CHECK_PORTS)]
set ports [lsort [split [string trim [read $stream]] \n]]
close $stream
set missing {}
foreach port $ports {
    if {$port ni $bits} { lappend missing $port }
}
set extra {}
foreach bit $bits {
    if {$bit ni $ports} { lappend extra $bit }
}
puts "$corner: [llength $bits] pins ([llength $buses] buses), top has [llength $ports] ports"
if {[llength $missing] || [llength $extra]} {
    error "$corner: pins differ from the top's ports; missing: [lrange $missing 0 9]; extra: [lrange $extra 0 9]"
}

# wrapper around one copy of the cell
set wires {}
set declarations {}
set connections {}
foreach entry $bits {
    lassign $entry name direction
    lappend wires "\\$name "
    lappend declarations "  $direction \\$name ;"
}
foreach bus $buses {
    set members {}
    set iterator [$bus member_iterator]
    while {[$iterator has_next]} {
        lappend members "\\[get_name [$iterator next]] "
    }
    $iterator finish
    lappend connections ".[get_name $bus]({[join $members {, }]})"
}
foreach pin [get_lib_pins */$top/*] {
    if {![$pin is_bus] && ![$pin is_bundle] && ![string match {*\[*\]} [get_name $pin]]} {
        lappend connections ".[get_name $pin](\\[get_name $pin] )"
    }
}
file mkdir $::env(CHECK_DIR)
set wrapper $::env(CHECK_DIR)/wrapper_$corner.v
set stream [open $wrapper w]
puts $stream "module view_wrapper ([join $wires {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $top u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design view_wrapper

# The clock is propagated so that the model's own clock tree delays stay in the arcs.
set period 740.7
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [lsearch -all -inline -not [all_inputs] [get_ports core_clk]]
set_output_delay 0 -clock core_clk [all_outputs]
set_input_transition 0 [all_inputs]
set_load 3 [all_outputs]

# arrival or required time at a path's end
proc end_time {side what args} {
    set ends [find_timing_paths -path_delay $side {*}$args]
    if {[llength $ends] != 1} { error "no $side path for $args" }
    set end [lindex $ends 0]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set slack [get_property $end slack]
    foreach value [list $arrival $slack] {
        if {![string is double -strict $value]} { error "no timing on the $side path for $args" }
    }
    switch $what {
        arrival { return $arrival }
        required { return [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}] }
    }
}
set output [get_ports {m_axis_tdata[0]}]
set input [get_ports {s_axis_tdata[0]}]
set figures [dict create \
    clock_to_output_max [end_time max arrival -to $output] \
    clock_to_output_min [end_time min arrival -to $output] \
    setup [expr {$period - [end_time max required -from $input]}] \
    hold [end_time min required -from $input]]
with_output_to_variable text { report_check_types -min_period -verbose }
if {![regexp {(-?[0-9.]+)\s+min period} $text -> value]} { error "no minimum period check at core_clk" }
dict set figures minimum_period [expr {-$value}]
dict for {name value} $figures {
    puts [format "%s: %-20s %8.2f ps" $corner $name $value]
}
set stream [open $::env(CHECK_DIR)/figures_$corner.txt w]
puts $stream $figures
close $stream
