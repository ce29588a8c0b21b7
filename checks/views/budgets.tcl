lassign $argv out mode corner ports_file
set tolerance 0.5
set register_tolerance 5.0

proc fail {message} {
    puts "$::mode $::corner: $message"
    exit 1
}

proc read_file {file} {
    if {![file exists $file]} { fail "$file is missing" }
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# Reads a file of write_sdc into a dict. Any command outside the short list below is an unparsed line.
proc constraints {file} {
    set found [dict create clock {} uncertainty {} delays {} references {} other {}]
    set reader [interp create -safe]
    foreach kind {ports pins clocks lib_cells cells nets} {
        $reader eval [list proc get_$kind {args} {lindex $args end}]
    }
    $reader eval {proc current_design {args} {}}
    foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay} {
        $reader alias $command record $command
    }
    set number 0
    foreach line [split [read_file $file] \n] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        set command [lindex [split $line] 0]
        if {$command in {set_propagated_clock set_load set_driving_cell set_case_analysis set_timing_derate}} {
            dict lappend found other $line
            continue
        }
        if {[catch { $reader eval $line } message]} { fail "$file:$number: unparsed line '$line' ($message)" }
        foreach {key value} $message { dict set found {*}$key $value }
    }
    interp delete $reader
    return $found
}

# Each recorded command returns key value pairs for the dict.
proc record {command args} {
    switch $command {
        create_clock {
            set options [dict create -name "" -period "" -waveform ""]
            while {[string match -* [lindex $args 0]]} {
                set args [lassign $args flag value]
                dict set options $flag $value
            }
            return [list [list clock [dict get $options -name]] [list [dict get $options -period] [dict get $options -waveform] $args]]
        }
        set_clock_uncertainty {
            lassign $args side value clock
            return [list [list uncertainty "$clock $side"] $value]
        }
        default {
            set value [lindex $args 0]
            set ports [lindex $args end]
            set options [lrange $args 1 end-1]
            set reference ""
            set at [lsearch -exact $options -reference_pin]
            if {$at >= 0} {
                set reference [lindex $options $at+1]
                set options [lreplace $options $at $at+1]
            }
            set side [expr {"-min" in $options ? "min" : "max"}]
            set clock [lindex $options [lsearch -exact $options -clock]+1]
            set edges [lsearch -all -inline -regexp $options {^-(rise|fall|clock_fall)$}]
            set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
            set pairs {}
            foreach port $ports {
                set key [list $port $direction $side $clock $edges]
                lappend pairs [list delays $key] $value [list references $key] $reference
            }
            return $pairs
        }
    }
}

set handoff [constraints $out/handoff_${mode}_$corner.sdc]
set signoff [constraints $out/constraints_${mode}_$corner.sdc]
set arrival [string trim [read_file $out/constraints_${mode}_$corner.arrival]]
if {[llength $arrival] != 4 || ![string is double -strict [lindex $arrival 0]]} { fail "no mean clock arrival from the constraints' session" }

# clock and the rest, line for line
foreach part {clock uncertainty} {
    if {![dict size [dict get $signoff $part]]} { fail "the constraints set no $part" }
    if {[dict get $handoff $part] ne [dict get $signoff $part]} {
        fail "$part differs: [dict get $handoff $part] against [dict get $signoff $part]"
    }
}
set clocks {}
dict for {name clock} [dict get $signoff clock] {
    lappend clocks "$name [format %.1f [lindex $clock 0]] ps"
}
set margins [lmap {key value} [dict get $signoff uncertainty] { format "%s %.1f ps" [string trimleft [lindex $key 1] -] $value }]
if {[lsort [dict get $handoff other]] ne [lsort [dict get $signoff other]]} {
    fail "derates, case analysis, drivers or loads differ from the constraints"
}

# Every port keeps its budget after the clock. The constraints count from the clock at one register, which the
# timer takes late for -max delays and early for -min ones. The hand-off delays must therefore exceed an input's
# budget, or fall short of an output's, by one late arrival for -max and one early arrival for -min, the same for
# all ports. The midpoint of the two must be the mean that at_mean_arrival finds on the same netlist and
# SPEF, where two timers differ by about 0.1 ps. The hand-off's early and late figures are means over all registers,
# while the constraints take those of the register nearest the mean, whose spread may be a few ps wider. That bound
# also holds the worst port slacks.
lassign $arrival mean reference reference_early reference_late
set sources {}
dict for {name clock} [dict get $signoff clock] {
    lappend sources {*}[lindex $clock 2]
}
set ports {}
foreach entry [split [string trim [read_file $ports_file]] \n] {
    lassign $entry port direction
    if {$port ni $sources} { dict set ports $port $direction }
}
set implied [dict create early {} late {}]
set budgets {}
dict for {port direction} $ports {
    foreach side {max min} {
        set keys [lmap key [dict keys [dict get $signoff delays]] {
            if {[lrange $key 0 2] ne [list $port $direction $side]} continue
            set key
        }]
        if {![llength $keys]} { fail "the constraints give $port no $side $direction delay" }
        foreach key $keys {
            if {![dict exists $handoff delays $key]} { fail "port $port has no $side $direction delay in the hand-off SDC" }
            set budget [dict get $signoff delays $key]
            set delay [dict get $handoff delays $key]
            dict set budgets [format %g $budget] 1
            set counted [dict get $signoff references $key]
            if {$counted eq ""} {
                if {abs($delay - $budget) > 0.01} {
                    fail [format "port %s: %s %s delay %.3f ps, %.3f ps in the constraints" $port $side $direction $delay $budget]
                }
                continue
            }
            if {$counted ne $reference} { fail "port $port counts from $counted, not from $reference" }
            set edge [expr {$side eq "max" ? "late" : "early"}]
            set time [expr {$direction eq "input" ? $delay - $budget : $budget - $delay}]
            dict lappend implied $edge [list $time $port $side $direction]
        }
    }
}
foreach key [dict keys [dict get $handoff delays]] {
    if {![dict exists $signoff delays $key]} { fail "the hand-off SDC delays [lindex $key 0], which the constraints leave free" }
}
foreach edge {early late} {
    set times [lsort -real -index 0 [dict get $implied $edge]]
    if {![llength $times]} { fail "no port delay counts from the $edge arrival" }
    lassign [lindex $times 0] low low_port
    lassign [lindex $times end] high high_port
    if {$high - $low > 0.01} {
        fail [format "budgets after the %s clock differ: %s is %.3f ps off %s" $edge $high_port [expr {$high - $low}] $low_port]
    }
    set handoff_arrival($edge) [expr {($low + $high) / 2}]
}
set handoff_mean [expr {($handoff_arrival(early) + $handoff_arrival(late)) / 2}]
if {abs($handoff_mean - $mean) > $tolerance} {
    fail [format "arrival %.3f ps in the hand-off SDC, %.3f ps by at_mean_arrival" $handoff_mean $mean]
}
foreach edge {early late} {
    if {abs($handoff_arrival($edge) - [set reference_$edge]) > $register_tolerance} {
        fail [format "%s arrival %.3f ps in the hand-off SDC, %.3f ps at %s" $edge $handoff_arrival($edge) \
            [set reference_$edge] $reference]
    }
}

# worst slack of the port paths under either SDC
set slacks {}
foreach entry [split [string trim [read_file $out/constraints_${mode}_$corner.slack]] \n] {
    lassign $entry name side slack
    dict set slacks "$name $side" $slack
}
set worst 0.0
set slack_text {}
foreach entry [split [string trim [read_file $out/handoff_${mode}_$corner.slack]] \n] {
    lassign $entry name side slack
    if {![dict exists $slacks "$name $side"]} { fail "no $side slack of the $name under the constraints" }
    set expected [dict get $slacks "$name $side"]
    if {![string is double -strict $slack] || ![string is double -strict $expected]} {
        fail "no $side slack of the $name: $slack, $expected under the constraints"
    }
    if {abs($slack - $expected) > $register_tolerance} {
        fail [format "%s %s slack %.3f ps under the hand-off SDC, %.3f ps under the constraints" $name $side $slack $expected]
    }
    set worst [expr {max($worst, abs($slack - $expected))}]
    lappend slack_text [format "%s %s %.1f" $name $side $slack]
}

# endpoints that nothing constrains
foreach kind {handoff constraints} {
    set count($kind) 0
    foreach line [split [read_file $out/${kind}_${mode}_$corner.unconstrained] \n] {
        if {$line eq ""} continue
        if {![regexp {^\s+\S+$} $line]} { fail "unparsed line '$line' in the unconstrained endpoints" }
        incr count($kind)
    }
}

puts [format "%s %s: clock %s, uncertainty %s; %d ports with min and max delays, budgets %s ps" \
    $mode $corner [join $clocks] [join $margins {, }] [dict size $ports] [join [lsort -real [dict keys $budgets]] /]]
puts [format "%s %s: arrival %.3f ps in the hand-off SDC (%.3f early, %.3f late), %.3f ps by at_mean_arrival (%.3f, %.3f at their register)" \
    $mode $corner $handoff_mean $handoff_arrival(early) $handoff_arrival(late) $mean $reference_early $reference_late]
puts [format "%s %s: port slacks %s ps, within %.3f ps of the constraints'; unconstrained endpoints %d (constraints %d)" \
    $mode $corner [join $slack_text {, }] $worst $count(handoff) $count(constraints)]
if {$count(handoff)} { fail "$count(handoff) unconstrained endpoints under the hand-off SDC" }
