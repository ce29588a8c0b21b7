set_thread_count $env(SYNTH_THREADS)

# libraries and wires
read_liberty {*}$env(SYNTH_LIBS)
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef {*}$env(SYNTH_CELL_LEFS)
flow_source $env(SYNTH_RC)

# Every flop is DFFHQNx1, whose scan twin SDFHx1 has the same QN output, so that scan insertion swaps it in place.
set_dont_use $env(SYNTH_DONT_USE)
unset_dont_use $env(SYNTH_FLOP)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# design
read_rtl -top $env(SYNTH_TOP) -parameter TAPS=$env(SYNTH_TAPS) {*}$env(SYNTH_RTL)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs core_rst_n
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The port budgets count from the registers' clock once the tree is built. A network latency on the clock has the
# estimate time the ports from the registers' edge, while it still models the tree behind each clock gate.
set_clock_latency 150 [get_clocks core_clk]

# The sign-off derates are 5% on every path, which the estimate leaves out unless it is told.
set_layout_estimate -figures {derate 0.05}

# The clock gates are instantiated, and one whose enable synthesis finds constant must still stay.
set gates [get_cells -hierarchical *.u_icg]
if {![llength $gates]} {
    error "no instance of the clock gate wrapper"
}
set_dont_touch $gates

synthesize -stages $env(SYNTH_DIR)/equiv/stages

# results
set top $env(SYNTH_TOP)
write_netlist $env(SYNTH_DIR)/$top.v
report_results > $env(SYNTH_DIR)/$top.results.rpt
report_cell_usage > $env(SYNTH_DIR)/$top.cells.rpt
report_checks -path_count 20 -digits 1 > $env(SYNTH_DIR)/$top.timing.rpt
report_estimate -path_count 4 > $env(SYNTH_DIR)/$top.estimate.rpt
report_check_types > $env(SYNTH_DIR)/$top.electrical.rpt

# cells by threshold voltage
array set count {total 0 macro 0 flop 0 gate 0 R 0 L 0 SL 0}
array set area {cells 0.0 macros 0.0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    incr count(total)
    if {[get_property $cell is_macro]} {
        incr count(macro)
        set area(macros) [expr {$area(macros) + [get_property $cell area]}]
        continue
    }
    set area(cells) [expr {$area(cells) + [get_property $cell area]}]
    if {[string match DFF* $name]} {
        incr count(flop)
    }
    if {[string match ICG* $name]} {
        incr count(gate)
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        error "$name is neither a macro nor a cell of one threshold voltage"
    }
    incr count($vt)
}
set summary [open $env(SYNTH_DIR)/$top.summary.rpt w]
puts $summary "taps $env(SYNTH_TAPS)"
puts $summary "cells $count(total)"
puts $summary "macros $count(macro)"
puts $summary "flops $count(flop)"
puts $summary "clock_gates $count(gate)"
foreach vt {L R SL} {
    puts $summary [format "vt_%s %d %.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $count(total)}]]
}
puts $summary [format "area_cells_um2 %.1f" $area(cells)]
puts $summary [format "area_macros_um2 %.1f" $area(macros)]

# The estimate's slack counts the buffers that layout adds, which the unbuffered timing report leaves out.
set estimate [open $env(SYNTH_DIR)/$top.estimate.rpt]
set found [regexp {slack (-?[0-9.]+)} [read $estimate] -> slack]
close $estimate
if {!$found} {
    error "the estimate report names no slack"
}
puts $summary [format "estimate_slack_ps %.1f" $slack]
close $summary
