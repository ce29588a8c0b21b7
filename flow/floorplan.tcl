source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/floorplan.tcl
set block [ord::get_db_block]

# outline
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $::env(PNR_PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {![llength $macros]} {
    error "no instance of $macro_master"
}

# The SRAMs stand in stacks of two along the north edge. Neighbouring stacks are mirrored so that each
# pair turns its pin edges to one shared channel, and the backs of two pairs touch. An odd stack at the
# east end has its channel against the edge of the core.
set master [[ord::get_db] findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set columns [expr {([llength $macros] + 1) / 2}]
set channels [expr {($columns + 1) / 2}]
set channel [expr {floor(($core_width - $columns * $macro_width) / $channels * 1000) / 1000.0}]
if {$channel < $min_channel + 2 * [lindex $macro_halo 0]} {
    error "channels of $channel um between the macro stacks are too narrow"
}
set band_top [expr {floor(($core_y1 - $macro_height) / $macro_grid + 1e-6) * $macro_grid}]
set slot 0
foreach name $macros {
    set column [expr {$slot / 2}]
    set x [expr {$core_x0 + $column * $macro_width + ($column + 1) / 2 * $channel}]
    set y [expr {$band_top - ($slot % 2) * ($macro_height + $macro_gap)}]
    if {$column % 2} {
        set orientation R0
    } else {
        set orientation MY
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    incr slot
}
puts [format "macro band: %d columns, channels of %.3f um, stacks from y %.3f to %.3f" \
    $columns $channel [expr {$band_top - $macro_height - $macro_gap}] [expr {$band_top + $macro_height}]]

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# pins
set order {}
set file [open $pin_file]
foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
        lappend order $line
    }
}
close $file
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
if {[lsort $order] ne [lsort $ports] || [llength [lsort -unique $order]] != [llength $order]} {
    error "$pin_file does not list each port exactly once"
}

# The pins are spread evenly along the south edge, each on the nearest track of the pin layer.
set layer [[ord::get_db_tech] findLayer $pin_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set track_origin [ord::dbu_to_microns [lindex $tracks 0]]
set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set pin_pitch [expr {$core_width / [llength $order]}]
set die_y0 [lindex $die_area 1]
set index 0
foreach name $order {
    set x [expr {$core_x0 + ($index + 0.5) * $pin_pitch}]
    set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_y0] -force_to_die_boundary
    incr index
}

# power grid
source $flow_dir/pdn.tcl

# scan flops
source $flow_dir/scan.tcl
scan_swap $scan_flops
global_connect

write_stage
