set output $::env(POWER_OUTPUT)
set top $::env(POWER_TOP)

# libraries at TT
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}

# design
read_verilog $::env(POWER_NETLIST)
link_design $top
set spef $::env(POWER_SPEF)
if {$spef ne ""} {
    set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
if {$spef ne ""} {
    read_spef $spef
}

# Every run annotates the same pins, so each run's activity replaces the one before.
foreach {run saif} $::env(POWER_RUNS) {
    read_saif -scope $top $saif
    sta::redirect_file_begin $output/$run.annotation.txt
    report_activity_annotation
    sta::redirect_file_end
    sta::redirect_file_begin $output/$run.power.json
    report_power -format json -digits 6
    sta::redirect_file_end
    # each instance, for the breakdown by unit
    sta::redirect_file_begin $output/$run.instances.txt
    report_power -instances [get_cells *] -digits 8
    sta::redirect_file_end
    puts "power: $run done"
}
