read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set top $::env(CHECK_TOP)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "$::env(CHECK_LEF) has no macro $top" }
if {[$master getType] ne "BLOCK"} { error "$top is of class [$master getType], not BLOCK" }
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]

# die of the routed DEF
set stream [open $::env(CHECK_DEF)]
set head [read $stream 100000]
close $stream
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $head -> def_units]} { error "no UNITS line in $::env(CHECK_DEF)" }
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $head -> die_x die_y]} { error "no DIEAREA in $::env(CHECK_DEF)" }
set die_width [expr {$die_x / double($def_units)}]
set die_height [expr {$die_y / double($def_units)}]
puts [format "abstract: %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
if {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6} { error "abstract's size differs from the die" }

# pins
set signals {}
set supplies {}
foreach term [$master getMTerms] {
    set boxes 0
    foreach mpin [$term getMPins] { incr boxes [llength [$mpin getGeometry]] }
    if {!$boxes} { error "pin [$term getName] has no shape" }
    switch [$term getSigType] {
        SIGNAL { lappend signals "[$term getName] [string tolower [$term getIoType]]" }
        POWER - GROUND { lappend supplies [$term getName] }
        default { error "pin [$term getName] is of type [$term getSigType]" }
    }
}
set stream [open $::env(CHECK_PORTS)]
set ports [lsort [split [string trim [read $stream]] \n]]
close $stream
puts "abstract: [llength $signals] signal pins, supplies [lsort $supplies], top has [llength $ports] ports"
if {[lsort $signals] ne $ports} { error "abstract's signal pins differ from the top's ports" }
if {[lsort $supplies] ne {VDD VSS}} { error "abstract's supply pins are [lsort $supplies], not VDD VSS" }
