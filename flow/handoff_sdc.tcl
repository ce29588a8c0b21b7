set corner $::env(HANDOFF_CORNER)
set top $::env(PNR_TOP)
set clock core_clk

# A session loads one corner, as for the timing views.
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty -corner $corner $lib
}

# routed design
set database $::env(PNR_DIR)/final.odb
set parasitics $::env(HANDOFF_SPEF)
read_db $database
read_spef -corner $corner $parasitics

# The functional constraints give the clock its driver, derates and propagation, all of which move the arrival.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

# mean clock arrival at the registers
# Each register counts with its early and late arrival of the rising edge. The SRAMs are left out, and so are the
# clock gates, which are no edge-triggered registers. Both modes take these figures from the functional
# constraints. The tree is the same in shift mode, but there the kit's clock gate passes no rising edge in the
# timer once its SE pin is held at 1, which would leave the gated registers out.
set early_sum 0.0
set late_sum 0.0
set registers 0
foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set instance [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$instance getMaster] isBlock]} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "[get_full_name $pin] has no arrival of $clock"
    }
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    incr registers
}
if {!$registers} {
    error "$clock reaches no register"
}
set early [format %.3f [expr {$early_sum / $registers}]]
set late [format %.3f [expr {$late_sum / $registers}]]
set mean [format %.3f [expr {($early_sum + $late_sum) / 2 / $registers}]]
puts "handoff: $clock arrives at $mean ps on average at $registers registers at $corner, $early ps early and $late ps late"

# hand-off constraints
# The call that finds the arrival is dropped, and each port delay takes the arrival as a number. The constraints
# count port delays from the clock at a register, which the timer takes at its late arrival for a -max delay and
# at its early one for a -min delay, for inputs and outputs alike. An input's delay therefore adds that arrival to
# the budget, and an output's subtracts it. The propagated clock no longer waits for the tree, which the hand-off
# layout has.
file mkdir $::env(HANDOFF_DIR)
foreach mode $::env(HANDOFF_MODES) {
    set source $::env(HANDOFF_CONSTRAINTS)/${top}_$mode.sdc
    set target $::env(HANDOFF_DIR)/${top}_${mode}_$corner.sdc
    set stream [open $source]
    set lines [split [read -nonewline $stream] \n]
    close $stream

    set output [list "# written by flow/handoff_sdc.tcl from $source for the $corner corner" "# times in ps, loads in fF"]
    set arrival_name ""
    set unwrap 0
    foreach line $lines {
        if {[regexp {^source\s+\S*/sdc\.tcl\s*$} $line] || [regexp {^#.*at_mean_arrival} $line]} {
            continue
        }
        if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
            set unwrap 1
            continue
        }
        if {$unwrap} {
            if {$line eq "\}"} {
                set unwrap 0
            } else {
                lappend output [string trimleft $line]
            }
            continue
        }
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> arrival_name measured]} {
            if {$measured ne $clock} {
                error "$source asks for the arrival of $measured, and only $clock is measured"
            }
            lappend output \
                "# Port budgets count from the arrival of $clock at the registers, late for -max delays and early for -min" \
                "# ones. An input's delay adds it and an output's subtracts it. At $corner the mean over $registers register" \
                "# clock pins (SRAMs left out) is $early ps early and $late ps late ($mean ps midway), timed on" \
                "# $database with $parasitics and the functional constraints." \
                "# Sign-off times each corner against that corner's own arrival, so each corner has a file of its own." \
                "set ${clock}_early $early" \
                "set ${clock}_late $late"
            continue
        }
        set pattern [format {^(set_input_delay|set_output_delay) \{\*\}\$%s -(max|min) ([0-9.]+) (.+)$} $arrival_name]
        if {$arrival_name ne "" && [regexp $pattern $line -> command side budget objects]} {
            set edge [expr {$side eq "max" ? "late" : "early"}]
            if {$command eq "set_input_delay"} {
                set value "\$${clock}_$edge + $budget"
            } else {
                set value "$budget - \$${clock}_$edge"
            }
            set line "$command -clock $clock -$side \[expr {$value}\] $objects"
        }
        lappend output $line
    }
    set text [join $output \n]
    foreach left {at_mean_arrival clock_tree_built /signoff/} {
        if {[string first $left $text] >= 0} {
            error "$source: '$left' is left in the hand-off constraints"
        }
    }
    if {$arrival_name eq "" || [string first "\$$arrival_name" $text] >= 0} {
        error "$source: the port delays do not all count from at_mean_arrival"
    }
    set stream [open $target w]
    puts $stream $text
    close $stream
    puts "handoff: wrote $target"
}
