source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/floorplan.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# synthesized area
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# rows for a 2:1 core
# The core takes whole rows and sites, and its top lies a whole number of SRAM grid steps above the
# bottom of the macro stacks.
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set macro [$db findMaster $macro_master]
set stack [expr {2 * [ord::dbu_to_microns [$macro getHeight]] + $macro_gap}]
lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $core_area core_x0 core_y0 core_x1 core_y1
set bottom [expr {$core_y0 - $die_y0}]
set top [expr {$die_y1 - $core_y1}]
set left [expr {$core_x0 - $die_x0}]
set right [expr {$die_x1 - $core_x1}]
set ideal [expr {sqrt($area / $utilization / (2 * $row_height * $row_height))}]
set best {}
for {set rows [expr {int($ideal) - 20}]} {$rows <= int($ideal) + 20} {incr rows} {
    set steps [expr {($core_y0 + $rows * $row_height - $stack) / $macro_grid}]
    if {abs($steps - round($steps)) < 1e-6} {
        lappend best [list [expr {abs($rows - $ideal)}] $rows]
    }
}
set rows [lindex [lsort -real -index 0 $best] 0 1]
set height [expr {$rows * $row_height}]
set sites [expr {round(2 * $height / $site_width)}]
set width [expr {$sites * $site_width}]

puts "# outline"
puts [format "set synth_area %.0f" $area]
puts [format "set die_area {0 0 %.3f %.3f}" [expr {$left + $width + $right}] [expr {$bottom + $height + $top}]]
puts [format "set core_area {%.3f %.3f %.3f %.3f}" $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
puts [format "# %d rows of %d sites, %.1f%% utilization" $rows $sites [expr {100 * $area / ($width * $height)}]]
