# Creates one group of spare cells around a point, in um. The logic cells and the tie cells are held by
# dont_touch, the flop and its clock gate are not, since the clock tree builder stops at a dont_touch flop.
# The gate's clock and enable are tied low like every other input, so that the tree neither reaches nor
# balances cells that may never be used, and their clock pins draw no power. An ECO that takes the flop
# joins it to a net of the tree.
proc spare_group {index x y} {
    global spare_cells spare_flop spare_clock_gate spare_tie_low spare_tie_high
    set db [ord::get_db]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set prefix [format "spare_g%02d" $index]

    set low [odb::dbNet_create $block ${prefix}_low]
    set cells [list tie_low $spare_tie_low tie_high $spare_tie_high]
    set counts [dict create]
    foreach master $spare_cells {
        set kind [string tolower [lindex [split $master _] 0]]
        regsub {x[0-9p]+$} $kind {} kind
        dict incr counts $kind
        lappend cells ${kind}_[expr {[dict get $counts $kind] - 1}] $master
    }
    lappend cells clock_gate $spare_clock_gate flop $spare_flop

    set column 0
    set row 0
    set instances {}
    foreach {kind master_name} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cell $master_name is not in the libraries"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        dict set ::spare_instances [$inst getName] $inst
        $inst setLocation [expr {round(($x + 1.2 * $column) * $units)}] [expr {round(($y + 0.27 * $row) * $units)}]
        $inst setPlacementStatus PLACED
        incr column
        if {$column == 5} {
            set column 0
            incr row
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] ne "CLK" || $kind eq "clock_gate")} {
                $iterm connect $low
            }
        }
        dict set instances $kind $inst
    }
    [[dict get $instances tie_low] findITerm L] connect $low

    set clock [odb::dbNet_create $block ${prefix}_clock]
    [[dict get $instances clock_gate] findITerm GCLK] connect $clock
    [[dict get $instances flop] findITerm CLK] connect $clock

    $low setDoNotTouch 1
    dict for {kind inst} $instances {
        if {$kind ni {clock_gate flop}} {
            $inst setDoNotTouch 1
        }
    }
    return [dict size $instances]
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Plans the groups after global placement: one at the centre of the logic of each bin of a grid that holds
# enough of it, then one on each control register that no group reaches within the aim, but no nearer the
# south edge than the clearance.
proc spare_plan {} {
    global spare_pitch spare_bin_cells spare_control spare_aim spare_edge_clearance
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_x [expr {[$core xMin] / double($units)}]
    set core_y [expr {[$core yMin] / double($units)}]
    lassign $spare_pitch pitch_x pitch_y

    set bins [dict create]
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        lassign [spare_centre $inst] x y
        set bin [list [expr {int(($x - $core_x) / $pitch_x)}] [expr {int(($y - $core_y) / $pitch_y)}]]
        if {[dict exists $bins $bin]} {
            lassign [dict get $bins $bin] count sum_x sum_y
        } else {
            lassign {0 0.0 0.0} count sum_x sum_y
        }
        dict set bins $bin [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
        if {[$master isSequential]} {
            foreach pattern $spare_control {
                if {[string match $pattern [$inst getName]]} {
                    lappend registers [list [$inst getName] $x $y]
                    break
                }
            }
        }
    }

    set points {}
    foreach bin [lsort -dictionary [dict keys $bins]] {
        lassign [dict get $bins $bin] count sum_x sum_y
        if {$count >= $spare_bin_cells} {
            lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] "grid $bin, $count cells"]
        }
    }
    set grid [llength $points]

    foreach register [lsort -real -index 2 [lsort -real -index 1 $registers]] {
        lassign $register name x y
        set reached 0
        foreach point $points {
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $spare_aim} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            lappend points [list $x [expr {max($y, $core_y + $spare_edge_clearance)}] $name]
        }
    }

    set ::spare_points $points
    puts "spares: [llength $points] groups planned, $grid on the grid and [expr {[llength $points] - $grid}] beside control registers"
}

# Creates the planned groups on the legalized logic and moves them into free sites, with every other cell
# locked where it stands. Groups legalized together with the logic moved its cells by 0.4 um on average and
# up to 11 um, and on that placement the clock tree builder drew the tree above the clock gates with 27 more
# buffers (layout L10).
proc spare_insert {report} {
    set file [open $report w]
    set cells 0
    set index 0
    foreach point $::spare_points {
        lassign $point x y reason
        incr cells [spare_group $index $x $y]
        puts $file [format "spare_g%02d %.2f %.2f %s" $index $x $y $reason]
        incr index
    }
    close $file
    puts "spares: $index groups of $cells cells"

    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::spare_instances [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
