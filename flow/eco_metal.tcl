source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
set reports $results/reports/metal
set rules $::env(PNR_PLATFORM)/rcx_patterns.rules
set top $::env(PNR_TOP)
set block [ord::get_db_block]
file mkdir $results/reports

# Names in the netlist keep their brackets plain, where the database escapes those of hierarchical names.
proc eco_find {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}

# Moves one instance pin to a net, which is made if it is new. A spare that is used loses its dont_touch,
# and a tie net keeps it.
proc eco_connect {inst_name pin net_name} {
    set inst [eco_find Inst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set net [eco_find Net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::eco_nets [$old getName]
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    lappend ::eco_nets [$net getName]
    incr ::eco_pins
}

# slack at the pins that the edit moves, before and after
proc eco_slack {file} {
    set stream [open $file w]
    foreach {inst_name pin net_name} $::eco_edits {
        set inst [eco_find Inst $inst_name]
        set name "[$inst getName]/$pin"
        set object [get_pins -quiet [string map {\\ {}} $name]]
        if {$object eq "" || [get_property $object direction] ne "input"} {
            continue
        }
        set setup [get_property $object slack_max]
        set hold [get_property $object slack_min]
        puts $stream [format "%s setup %s hold %s" $name $setup $hold]
    }
    close $stream
}

# the edit, read once to know its pins
set eco_edits {}
set stream [open $::env(ECO_EDIT)]
foreach line [split [read $stream] \n] {
    if {[regexp {^eco_connect \{([^\}]*)\} (\S+) \{([^\}]*)\}$} $line -> inst_name pin net_name]} {
        lappend eco_edits $inst_name $pin $net_name
    }
}
close $stream
if {![llength $eco_edits]} {
    error "eco: $::env(ECO_EDIT) holds no edit"
}

# base timing
extract_parasitics -ext_model_file $rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
report_wns -digits 1 > $reports.before.rpt
report_tns -digits 1 >> $reports.before.rpt
report_worst_slack -min -digits 1 >> $reports.before.rpt
eco_slack $reports.before.pins.rpt

# edit and incremental route, with no cell moved, added or removed
set eco_nets {}
set eco_pins 0
set cells_before [llength [$block getInsts]]
global_route -start_incremental
source $::env(ECO_EDIT)
foreach name [lsort -unique $eco_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $reports.drc.rpt
if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the edit changed the number of cells"
}
puts "eco: $eco_pins pins moved, [llength [lsort -unique $eco_nets]] nets routed again"
set stream [open $reports.nets.rpt w]
puts $stream [join [lsort -unique $eco_nets] \n]
close $stream
check_placement

write_stage
write_def $results/$top.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/$top.v

# timing after the edit
extract_parasitics -ext_model_file $rules
write_spef $results/$top.spef
foreach corner $corners {
    read_spef -corner $corner $results/$top.spef
}
read_sdc $::env(PNR_SDC)
report_wns -digits 1 > $reports.after.rpt
report_tns -digits 1 >> $reports.after.rpt
report_worst_slack -min -digits 1 >> $reports.after.rpt
eco_slack $reports.after.pins.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $reports.timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports.hold.rpt
