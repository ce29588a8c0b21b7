set top $::env(CHECK_TOP)
set output $::env(CHECK_OUTPUT)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $top
read_spef $::env(CHECK_SPEF)

# The constraints that sign-off reads count from the built tree, as the sign-off sessions do.
if {$::env(CHECK_KIND) eq "constraints"} {
    set ::clock_tree_built 1
}

# A warning while the SDC is read, such as a name that matches nothing, fails the check.
with_output_to_variable messages { read_sdc $::env(CHECK_SDC) }
set messages [string trim $messages]
if {$messages ne ""} {
    error "$::env(CHECK_SDC): [lindex [split $messages \n] 0]"
}
write_sdc -no_timestamp -digits 6 $output.sdc

# mean arrival by sign-off's at_mean_arrival, and the register that the constraints count from
if {$::env(CHECK_KIND) eq "constraints"} {
    set words [at_mean_arrival core_clk]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "the constraints count from no register"
    }
    set pin [lindex $words $at+1]
    set stream [open $output.arrival w]
    puts $stream [list [mean_clock_arrival core_clk] [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    close $stream
}

# worst slack of the port paths
set inputs [lsearch -all -inline -not [lmap port [all_inputs] { get_full_name $port }] core_clk]
set stream [open $output.slack w]
foreach side {max min} {
    foreach {name from_to} [list inputs [list -from [get_ports $inputs]] outputs [list -to [all_outputs]]] {
        set path [find_timing_paths {*}$from_to -path_delay $side]
        puts $stream [list $name $side [get_property $path slack]]
    }
}
close $stream

# endpoints that no check or output delay reaches
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set stream [open $output.unconstrained w]
puts -nonewline $stream $text
close $stream
