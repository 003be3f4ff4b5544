# =============================================================================
# place.tcl  New cells and clock joins with every start cell locked
# =============================================================================

foreach lef $env(LEFS) {
    read_lef $lef
}
foreach lib $env(LIBS) {
    read_liberty $lib
}
read_def $env(DEF_IN)

# The trees are timed on the start's extraction, which still holds every
# wire of them.
read_spef $env(SPEF)
set ::clock_tree_built 1
foreach sdc $env(SDCS) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend new_cells $inst
    }
}

# -----------------------------------------------------------------------------
# Spots of the new cells
# -----------------------------------------------------------------------------
# Each new cell moves to the mean of the centres of its nets, each taken over
# the net's other pins, in sweeps until the spots settle. Nets of more than 50
# signal pins (scan_en) are left out, and clock nets until the registers
# have joined their trees.
proc pin_spot {iterm} {
    global spots
    set inst [$iterm getInst]
    if {[dict exists $spots $inst]} {
        return [dict get $spots $inst]
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        return {}
    }
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc cell_spot {inst with_clocks} {
    set x 0.0
    set y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set type [$net getSigType]
        if {$type eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 50} {
            continue
        }
        if {$type ne "SIGNAL" && !($type eq "CLOCK" && $with_clocks)} {
            continue
        }
        set net_x 0.0
        set net_y 0.0
        set pins 0
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            set spot [pin_spot $other]
            if {$spot ne ""} {
                set net_x [expr {$net_x + [lindex $spot 0]}]
                set net_y [expr {$net_y + [lindex $spot 1]}]
                incr pins
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr pins
        }
        if {$pins > 0} {
            set x [expr {$x + $net_x / $pins}]
            set y [expr {$y + $net_y / $pins}]
            incr nets
        }
    }
    return [expr {$nets > 0 ? [list [expr {$x / $nets}] [expr {$y / $nets}]] : {}}]
}

proc settle {cells with_clocks} {
    global spots
    for {set sweep 0} {$sweep < 100} {incr sweep} {
        set shift 0.0
        foreach inst $cells {
            set spot [cell_spot $inst $with_clocks]
            if {$spot eq ""} {
                continue
            }
            if {[dict exists $spots $inst]} {
                lassign [dict get $spots $inst] old_x old_y
                set shift [expr {max($shift, abs($old_x - [lindex $spot 0]) + abs($old_y - [lindex $spot 1]))}]
            } else {
                set shift inf
            }
            dict set spots $inst $spot
        }
        if {$shift < 0.1 * [[ord::get_db_block] getDbUnitsPerMicron]} {
            break
        }
    }
}

set spots {}
settle $new_cells 0
set lost {}
foreach inst $new_cells {
    if {![dict exists $spots $inst]} {
        lappend lost [$inst getName]
    }
}
if {[llength $lost] > 0} {
    utl::error FLW 621 "no placed pin leads to [join $lost {, }]"
}

# -----------------------------------------------------------------------------
# Clock joins
# -----------------------------------------------------------------------------
# Each register takes the nearest leaf, driven by a clock buffer, whose
# registers see the root's edge no later than the mean of the tree at the
# slow corner, so that the insertion delay stays where it is. Gated branches
# and macros are no leaves.
proc tree_leaves {net {inversions 0}} {
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            set inverted [string match INV* [$master getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$output getNet] [expr {$inversions + $inverted}]]
                }
            }
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && [get_property $pin is_register_clock]} {
            lappend sinks $pin
        }
    }
    if {[llength $sinks] > 0} {
        lappend leaves [list $net $inversions $sinks]
    }
    return $leaves
}

proc root_net {root} {
    set slash [string last / $root]
    if {$slash < 0} {
        set bterm [$::block findBTerm $root]
        if {$bterm eq "NULL"} {
            utl::error FLW 631 "no port $root"
        }
        return [$bterm getNet]
    }
    set inst [$::block findInst [string range $root 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 632 "no instance for clock root $root"
    }
    set iterm [$inst findITerm [string range $root [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 633 "clock root $root drives no net"
    }
    return [$iterm getNet]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set joins {}
foreach command {eco_net_add eco_cell_add eco_connect eco_disconnect eco_cell_remove} {
    proc $command {args} {}
}
proc eco_clock {inst_name pin root} {
    lappend ::joins [list $inst_name $pin $root]
}
source $env(EDITS)

set touched {}
set registers {}
foreach join $joins {
    lassign $join inst_name pin root
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        utl::error FLW 634 "$inst_name/$pin is on [[$iterm getNet] getName] already"
    }
    # A small tree may have no buffer at all, and its root net then serves.
    set buffered {}
    set plain {}
    foreach leaf [tree_leaves [root_net $root]] {
        lassign $leaf net inversions sinks
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$inversions % 2 || $driver eq ""} {
            continue
        }
        set entry [list $net $driver [mean_arrival $sinks] $sinks]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            lappend buffered $entry
        } else {
            lappend plain $entry
        }
    }
    set leaves $buffered
    if {[llength $leaves] == 0} {
        set leaves $plain
        if {[llength $leaves] == 0} {
            utl::error FLW 635 "the tree of $root reaches no register"
        }
        utl::warn FLW 638 "the tree of $root has no buffered leaf: $inst_name joins its root net"
    }
    set all_sinks {}
    foreach leaf $leaves {
        lappend all_sinks {*}[lindex $leaf 3]
    }
    set tree_mean [mean_arrival $all_sinks]

    lassign [dict get $spots $inst] x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net driver arrival
        if {$arrival > $tree_mean + 1e-6} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    lassign $best net driver arrival
    $iterm connect $net
    dict set touched [$net getName] 1
    lappend registers [list $inst_name $pin $net $driver $arrival $tree_mean]
}

# The registers are drawn towards their leaves, which keeps the new clock
# wires short: a long one slows the leaf's other registers.
settle $new_cells 1

# -----------------------------------------------------------------------------
# Legal sites, with every start cell locked
# -----------------------------------------------------------------------------
foreach inst $new_cells {
    lassign [dict get $spots $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2.0)}] [expr {int($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

set start_cells {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} {
        continue
    }
    set status [$inst getPlacementStatus]
    lappend start_cells [list $inst $status [$inst getLocation] [$inst getOrient]]
    if {$status ni {FIXED COVER}} {
        $inst setPlacementStatus LOCKED
    }
}

detailed_placement

set moved 0
foreach entry $start_cells {
    lassign $entry inst status location orient
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        utl::warn FLW 622 "start cell [$inst getName] moved"
        incr moved
    }
}
if {$moved > 0} {
    utl::error FLW 623 "$moved start cells moved"
}
check_placement

foreach inst $new_cells {
    lassign [$inst getLocation] x y
    utl::info FLW 624 [format "%s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $registers {
    lassign $entry inst_name pin net driver arrival tree_mean
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    if {$distance > 50.0} {
        utl::warn FLW 637 [format "%s: its leaf driver stands %.1f um away" $inst_name $distance]
    }
    utl::info FLW 636 [format "%s/%s on %s (driver %s, %.1f um away), leaf at %.1f ps, tree mean %.1f ps" \
        $inst_name $pin [$net getName] [$driver getName] $distance $arrival $tree_mean]
}

set out [open $env(NETS_OUT) w]
puts $out [join [dict keys $touched] \n]
close $out
write_def $env(DEF_OUT)
