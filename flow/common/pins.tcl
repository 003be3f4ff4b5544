# =============================================================================
# pins.tcl  Pin placement helpers shared by the floorplans
# =============================================================================

# Port names of a bus in bit order, or the one scalar port.
proc bus_bits {bus} {
    set block [ord::get_db_block]
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $bus} {
            return [list $name]
        }
        if {[regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\\d+)\\\]$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 821 "pins: no port $bus"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spreads the ports evenly over one stretch of the west or east edge, first
# port at y_from, on tracks of a horizontal layer.
proc place_side_pins {ports edge y_from y_to layer} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
    set x [expr {double($x) / $dbu}]

    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines     [$grid getGridY]
    set origin_um [expr {double([lindex $lines 0]) / $dbu}]
    set step_um   [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]

    set count [llength $ports]
    set pitch [expr {$count > 1 ? ($y_to - $y_from) / double($count - 1) : 0.0}]
    set index 0
    foreach port $ports {
        set y [expr {$y_from + $index * $pitch}]
        set y [expr {$origin_um + round(($y - $origin_um) / $step_um) * $step_um}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}
