# Swaps each plain flop for its scan twin in place, keeping its name, and ties SE to scan_en. SI stays
# open until the chains are stitched.
proc scan_swap {pairs} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set old [[$inst getMaster] getName]
        if {![dict exists $pairs $old]} {
            continue
        }
        set master [$db findMaster [dict get $pairs $old]]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_en
        incr count
    }

    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [$master isSequential] && [$master findMTerm GCLK] eq "NULL"
            && [$master getName] ni [dict values $pairs]} {
            lappend plain [$inst getName]
        }
    }
    if {[llength $plain]} {
        error "flops without a scan twin: [lrange $plain 0 9]"
    }
    puts "scan: $count flops swapped for their scan twins"
}

proc scan_output {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_QN"]
        $iterm connect $net
    }
    return $net
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A chain may take over a scan output from a tie, or from the end of an earlier chain.
proc scan_is_free {iterm} {
    if {$iterm eq "NULL"} {
        return 1
    }
    set master [[$iterm getInst] getMaster]
    expr {[string match TIE* [$master getName]] || [$master findMTerm SI] ne "NULL"}
}

proc scan_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The end of each chain takes over the scan output. It walks back from the port through the buffers that
# serve the port alone, and rewires the first input whose net is free (a tie or an earlier chain end) or
# also feeds other logic, so that no functional load is ever moved onto the chain.
proc scan_close {bterm net} {
    set sink $bterm
    while {1} {
        set old [$sink getNet]
        set driver [scan_driver $old]
        if {[scan_is_free $driver] || [scan_loads $old] > 1} {
            $sink disconnect
            $sink connect $net
            return
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            error "[$bterm getName] is driven by logic, not by a tie or a chain"
        }
        set sink [lindex $inputs 0]
    }
}

# Orders items {object x y} up the west half of their span and down the east half, row by row and
# turning at each row, so that a chain starts and ends near the pin edge.
proc scan_serpentine {items row_height} {
    set items [lsort -real -index 1 $items]
    set half [expr {[llength $items] / 2}]
    set order {}
    foreach part [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]] direction {1 -1} {
        set rows [dict create]
        foreach item $part {
            dict lappend rows [expr {int([lindex $item 2] / $row_height)}] $item
        }
        set turn 0
        set keys [lsort -integer [dict keys $rows]]
        if {$direction < 0} {
            set keys [lsort -integer -decreasing $keys]
        }
        foreach key $keys {
            if {$turn} {
                set row [lsort -real -decreasing -index 1 [dict get $rows $key]]
            } else {
                set row [lsort -real -index 1 [dict get $rows $key]]
            }
            set turn [expr {!$turn}]
            foreach item $row {
                lappend order [lindex $item 0]
            }
        }
    }
    return $order
}

proc scan_place {inst} {
    lassign [$inst getLocation] x y
    list $inst $x $y
}

proc scan_row_height {} {
    [[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight
}

# Wires one chain in the given order, from its scan input to its scan output, and returns the repeaters
# that the old links leave without a load.
proc scan_connect {chain order file} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port getName]]
        $port connect $net
    }
    puts -nonewline $file "chain $chain scan_in\[$chain\]"
    foreach inst $order {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        set net [scan_output [$inst findITerm QN]]
        puts -nonewline $file " [$inst getName]"
    }
    scan_close [$block findBTerm "scan_out\[$chain\]"] $net
    puts $file " scan_out\[$chain\]"
}

# Stitches the scan flops into chains by place: they are parted into as many stripes as chains, west to
# east, and each stripe is one chain.
proc scan_stitch {chains report} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [$master findMTerm SI] ne "NULL"} {
            lappend flops [scan_place $inst]
        }
    }
    set flops [lsort -real -index 1 $flops]
    set total [llength $flops]
    if {$total < 2 * $chains} {
        error "$total scan flops are too few for $chains chains"
    }
    set file [open $report w]
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set last [expr {($chain + 1) * $total / $chains}]
        scan_connect $chain [scan_serpentine [lrange $flops $first [expr {$last - 1}]] [scan_row_height]] $file
        set first $last
    }
    close $file
    puts "scan: $total flops in $chains chains"
}

# The flops of a chain, traced from its scan input through repeaters.
proc scan_trace {chain repeaters} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while {1} {
        set next {}
        set nets [list $net]
        while {[llength $nets] && ![llength $next]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                } elseif {[$iterm isInputSignal] && [dict exists $repeaters [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {![llength $next]} {
            return $order
        }
        lappend order $next
        set net [[$next findITerm QN] getNet]
    }
}

proc scan_repeaters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                dict set names [$master getName] 1
            }
        }
    }
    return $names
}

# Reorders each chain behind the clock tree. The flops of one leaf of the tree follow each other, so that
# few links cross between leaves, where hold buffers would be needed; the leaves and the flops within
# them keep the serpentine order. Repeaters of the old links that drive nothing any more are removed, but
# not the spare cells, whose outputs are open too.
proc scan_reorder {chains report} {
    set block [ord::get_db_block]
    set row_height [scan_row_height]
    set repeaters [scan_repeaters]
    set file [open $report w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set leaves [dict create]
        foreach inst [scan_trace $chain $repeaters] {
            dict lappend leaves [[$inst findITerm CLK] getNet] [scan_place $inst]
        }
        set groups {}
        dict for {leaf flops} $leaves {
            set sum_x 0.0
            set sum_y 0.0
            foreach flop $flops {
                set sum_x [expr {$sum_x + [lindex $flop 1]}]
                set sum_y [expr {$sum_y + [lindex $flop 2]}]
            }
            set count [llength $flops]
            lappend groups [list [scan_serpentine $flops $row_height] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
        set order {}
        foreach group [scan_serpentine $groups $row_height] {
            lappend order {*}$group
        }
        scan_connect $chain $order $file
    }
    close $file

    set removed 0
    set loose 1
    while {$loose} {
        set loose 0
        foreach inst [$block getInsts] {
            if {![dict exists $repeaters [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                incr removed
                set loose 1
            }
        }
    }
    puts "scan: chains reordered by clock leaf, $removed repeaters removed"
}
