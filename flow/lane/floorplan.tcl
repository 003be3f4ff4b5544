# =============================================================================
# floorplan.tcl  Lane die and pins
# =============================================================================

source [file dirname [file normalize [info script]]]/../common/pins.tcl

# -----------------------------------------------------------------------------
# Die
# -----------------------------------------------------------------------------
# The die is sized again once the scan flops are in, so that the lane holds
# CORE_UTILIZATION of the cells that are placed, at the height to width ratio
# CORE_ASPECT_RATIO, on whole rows and sites.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set site       [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Taps, port buffers and repair add about 8% to the cells by detailed
# placement and the clock tree a few more (run lane-placed-2: 58.0% here,
# 62.4% placed, 64.9% routed), so the die is sized for the placed lane.
set growth    1.08
set core_area [expr {$growth * $cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set height    [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
set rows      [expr {2 * round($height / $row_height / 2.0)}]
set sites     [expr {round($core_area / ($rows * $row_height) / $site_width)}]

# A drop-in derivative keeps the outline of the released lane instead.
if {[info exists ::env(LANE_CORE_SITES)]} {
    lassign $::env(LANE_CORE_SITES) sites rows
}

set margin_x  [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y  [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_x    [expr {$sites * $site_width}]
set core_y    [expr {$rows * $row_height}]

initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_x + 2 * $margin_x}] [expr {$core_y + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_x}] [expr {$margin_y + $core_y}]] \
    -site      [$site getName]
source $::env(MAKE_TRACKS)

utl::info FLW 831 [format "lane: cells %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $core_x $core_y [expr {100.0 * $cell_area / ($core_x * $core_y)}]]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Windows enter on the west edge in sample order, sample 0 to the north, as
# the top's distributor lays them out. Everything else faces the top's east
# strip, with the three clocks at the centre of the east edge.
set top    [expr {$core_y + $margin_y - 1.0}]
set bottom [expr {$margin_y + 1.0}]
set centre [expr {($core_y + 2 * $margin_y) / 2.0}]
set layer  M4

place_side_pins [concat win_valid [bus_bits win_data]] west $top $bottom $layer

set north {}
foreach bus {out_valid out_data coef_swap coef_write coef_index coef_data} {
    lappend north {*}[bus_bits $bus]
}
set south {}
foreach bus {acc_tap acc_data rep_valid rep_clear rep_phase rep_residual rep_sign
             rst_dac_n rst_half_n rst_qtr_n scan_mode scan_en scan_in scan_out} {
    lappend south {*}[bus_bits $bus]
}

place_side_pins $north                    east $top                     [expr {$centre + 1.0}] $layer
place_side_pins {clk_dac clk_half clk_qtr} east [expr {$centre + 0.5}] [expr {$centre - 0.5}] $layer
place_side_pins $south                    east [expr {$centre - 1.0}] $bottom                 $layer

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# The four gates stand at the clock pins, one row apart, so that each tree
# starts at the east edge centre and spreads west from there.
set core_box   [$block getCoreArea]
set gate_x     [expr {round(([$core_box xMax] - 4.0 * $dbu) / [$site getWidth]) * [$site getWidth]}]
set centre_row [expr {round(($centre * $dbu - [$core_box yMin]) / [$site getHeight])}]

set rows_at {}
foreach row [$block getRows] {
    dict set rows_at [[$row getBBox] yMin] [$row getOrient]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [list [$inst getName] $inst]
    }
}
set offset -2
foreach entry [lsort -index 0 $gates] {
    set inst [lindex $entry 1]
    set y [expr {[$core_box yMin] + ($centre_row + $offset) * [$site getHeight]}]
    $inst setOrient [dict get $rows_at $y]
    $inst setLocation [expr {$gate_x - [[$inst getMaster] getWidth]}] $y
    $inst setPlacementStatus FIRM
    incr offset
}
utl::info FLW 832 "lane: [llength $gates] clock gates placed at the clock pins"
