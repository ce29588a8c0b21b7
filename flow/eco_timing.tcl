source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/metal.tcl
set top $::env(PNR_TOP)
set block [ord::get_db_block]

# base timing on the routed layout's extraction
foreach corner $corners {
    read_spef -corner $corner $::env(PNR_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

proc worst {pin property} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_max_$edge]
        if {[string is double -strict $value] && abs($value) < 1e30} {
            lappend values $value
        }
    }
    return $values
}

# A patch input arrives as its base net's driver does, and a patch output is due when the pin that it moves
# needs its data. Inputs from new registers and outputs to them take a register's typical arrival and need.
set arrivals {}
set requireds {}
set registers {}
proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args {
        set total [expr {$total + $value}]
    }
    return $total
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [worst $pin arrival]
    if {[llength $arrival]} {
        lappend registers [lindex $arrival 0]
    }
}
set clock_arrival [expr {[tcl::mathfunc::sum {*}$registers] / double([llength $registers])}]
set period [get_property [get_clocks core_clk] period]
set stream [open $::env(ECO_POINTS)]
set points [split [string trim [read $stream]] \n]
close $stream
foreach line $points {
    lassign $line kind name first second
    if {$kind eq "input" && $first eq "-"} {
        dict set arrivals $name [expr {$clock_arrival + $clock_to_output}]
    } elseif {$kind eq "input"} {
        set net [get_nets [string map {\\ {}} $first]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set driver [get_ports -quiet -of_objects $net]
        }
        set times [worst $driver arrival]
        dict set arrivals $name [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : 0.0}]
    } elseif {$first eq "-"} {
        dict set requireds $name [expr {$period + $clock_arrival - $register_setup}]
    } else {
        set pin [get_pins [string map {\\ {}} $first]/$second]
        set arrival [worst $pin arrival]
        set slack [worst $pin slack]
        if {![llength $arrival] || ![llength $slack]} {
            error "eco: $first/$second is not timed"
        }
        dict set requireds $name [expr {[tcl::mathfunc::max {*}$arrival] + [tcl::mathfunc::min {*}$slack]}]
    }
}

# constraints of the patch module, as times from the earliest input
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set stream [open $::env(ECO_SDC) w]
puts $stream "create_clock -name eco_clk -period $period"
dict for {name time} $arrivals {
    puts $stream [format "set_input_delay -clock eco_clk %.1f \[get_ports %s\]" [expr {$time - $earliest}] $name]
}
dict for {name time} $requireds {
    puts $stream [format "set_output_delay -clock eco_clk %.1f \[get_ports %s\]" \
        [expr {$period - ($time - $earliest) + $eco_wire_delay}] $name]
}
close $stream
