set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/setup.tcl
set results $::env(PNR_DIR)
set stage $::env(PNR_STAGE)

proc write_stage {} {
    write_db $::results/$::stage.odb
    write_def $::results/$::stage.def
}

# libraries
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $::env(PNR_LIBS_[string toupper $corner])
}

# design
if {[info exists ::env(PNR_INPUT)]} {
    read_db $::env(PNR_INPUT)
} else {
    foreach lef $::env(PNR_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(PNR_NETLIST)
    link_design $::env(PNR_TOP)
}

# wires
source $::env(PNR_RC)
set_wire_rc -clock -layer $clock_wire_layer
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

set_dont_use $dont_use

# Spare flops sit behind clock gates whose enables are tied low, so the clock never reaches them and their
# arrival is infinite. Means of the clock arrival leave such pins out.
proc clock_reached {pin} {
    set arrival [get_property $pin arrival_max_rise]
    expr {[string is double -strict $arrival] && abs($arrival) < 1e30}
}

if {$stage eq "setup"} {
    write_stage
}
