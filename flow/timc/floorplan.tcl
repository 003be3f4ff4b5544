# =============================================================================
# floorplan.tcl  Top outline, lane column, SRAMs and pins
# =============================================================================

set here [file dirname [file normalize [info script]]]
source $here/../common/pins.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Rounds down to a multiple of the grid.
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Every instance of one master, in name order.
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 901 "floorplan: no master $master_name"
    }
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Places a macro with its lower left corner at x y, on the track grid.
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The lanes stand in one column in the middle, with strips for the top's own
# logic around it. The strips are sized from the first synthesis.
set west_strip   15.0
set east_strip   50.0
set north_strip  90.0
set south_strip  15.0
set channel      12.0
set margin       1.08

lassign [master_size timc_lane] lane_width lane_height

set site       [[lindex [$block getRows] 0] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# Macro corners start on whole row pairs and on sites that meet the M5
# tracks, and place_macro then moves each onto its pins' tracks. The column
# steps by row pairs and rounds the channel down, so that it stays within
# its width after that move.
set grid_x     [expr {8 * $site_width}]
set grid_y     [expr {2 * $row_height}]
set lane_pitch [expr {floor(($lane_height + $channel - 0.1) / $grid_y) * $grid_y}]
set column_x   [expr {ceil(($margin + $west_strip) / $grid_x - 1e-6) * $grid_x}]
set column_y   [expr {ceil(($margin + $south_strip) / $grid_y - 1e-6) * $grid_y}]
set column_top [expr {$column_y + 3 * $lane_pitch + $lane_height}]

set die_x [expr {ceil(($column_x + $lane_width + $east_strip + $margin) / $grid_x) * $grid_x}]
set die_y [expr {ceil(($column_top + $north_strip + $margin) / $grid_y) * $grid_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_x $die_y] \
    -core_area [list $margin $margin [expr {$die_x - $margin}] [expr {$die_y - $margin}]] \
    -site      [$site getName]
source $::env(MAKE_TRACKS)

utl::info FLW 902 [format "floorplan: die %.2f x %.2f um, lane %.2f x %.2f um, channel %.2f um" \
    $die_x $die_y $lane_width $lane_height [expr {$lane_pitch - $lane_height}]]

# -----------------------------------------------------------------------------
# Lane column
# -----------------------------------------------------------------------------
# Lane 0 serves phases 0 and 1 and stands to the north, next to the first
# samples of the input word. Lanes 1 and 3 are mirrored copies.
set lanes {}
foreach index {0 1 2 3} {
    set inst [$block findInst u_lane$index]
    if {$inst eq "NULL"} {
        utl::error FLW 903 "floorplan: no lane u_lane$index"
    }
    lappend lanes $inst
}

set lane_y {}
foreach inst $lanes index {0 1 2 3} {
    set y [expr {$column_y + (3 - $index) * $lane_pitch}]
    lappend lane_y $y
    put_macro $inst $column_x $y [expr {$index % 2 ? "MX" : "R0"}]
}

# -----------------------------------------------------------------------------
# Tap banks
# -----------------------------------------------------------------------------
# Bank l stands beside lane l, mirrored so that its pins face the update
# engine in the east strip.
set banks [instances_of fakeram_256x64]
if {[llength $banks] != 4} {
    utl::error FLW 904 "floorplan: [llength $banks] tap banks, 4 expected"
}
lassign [master_size fakeram_256x64] bank_width bank_height
set bank_x [expr {ceil(($column_x + $lane_width + 2.0) / $grid_x) * $grid_x}]

foreach inst $banks y $lane_y {
    set y [snap [expr {$y + ($lane_height - $bank_height) / 2.0}] $grid_y]
    put_macro $inst $bank_x $y MY
}

# -----------------------------------------------------------------------------
# Capture SRAMs
# -----------------------------------------------------------------------------
# The reference SRAMs take the two corners of the north strip with their pins
# facing inward. The observed register files stand back to back at the centre
# of the north edge, under the observation pins.
set references [instances_of fakeram_256x128]
set observed   [instances_of fakeregfile_128x64]
if {[llength $references] != 2 || [llength $observed] != 2} {
    utl::error FLW 905 "floorplan: capture SRAMs missing"
}
lassign [master_size fakeram_256x128]    reference_width reference_height
lassign [master_size fakeregfile_128x64] observed_width  observed_height

set core_top [expr {$die_y - $margin}]
set reference_y [snap [expr {$core_top - $reference_height}] $grid_y]
put_macro [lindex $references 0] [expr {ceil($margin / $grid_x) * $grid_x}] $reference_y MY
put_macro [lindex $references 1] \
    [snap [expr {$die_x - $margin - $reference_width}] $grid_x] $reference_y R0

# A register file's pins are small squares in one column at its edge. Where
# an M5 track runs down that column, the router drops a via on every pin, one
# above the other, and they short. The west-facing file is moved half a track,
# which leaves its column between two tracks, as the east-facing one lies.
set m5_lines [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_pitch [um [expr {[lindex $m5_lines 1] - [lindex $m5_lines 0]}]]
set centre_x   [expr {$die_x / 2.0}]
set observed_y [snap [expr {$core_top - $observed_height}] $grid_y]
put_macro [lindex $observed 0] [snap [expr {$centre_x + 1.0}] $grid_x] $observed_y MY
put_macro [lindex $observed 1] \
    [expr {[snap [expr {$centre_x - 1.0 - $observed_width}] $grid_x] + $m5_pitch / 2.0}] \
    $observed_y R0

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# Rows stop 2 um short of every macro, which leaves room for the hold buffers
# that the SRAM inputs need, and rows too short for taps are dropped.
# Placement blockages over the same halos keep global placement out of them
# too, which otherwise spreads cells over the cut rows.
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14.0

set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# -----------------------------------------------------------------------------
# Clock root
# -----------------------------------------------------------------------------
# The test muxes and root gates sit on the east edge opposite the centre
# channel, next to clk_dac, so that the divided branches and clk_dac leave
# from one point towards the four lanes' clock pins.
set root_x [snap [expr {$die_x - $margin - 6.0}] $site_width]
set root_y [expr {$margin + [snap [expr {$column_y + 1.5 * $lane_pitch + $lane_height / 2.0 - $margin}] $row_height]}]
set root_cells {
    u_clocks.u_dac_mux.u_cell
    u_clocks.u_dac_gate.u_cell
    u_clocks.u_half_gate.u_cell
    u_clocks.u_qtr_gate.u_cell
}
set row_at {}
foreach row [$block getRows] {
    dict set row_at [[$row getBBox] yMin] [$row getOrient]
}
set offset 0
foreach name $root_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 906 "floorplan: no clock root cell $name"
    }
    set y [expr {round(($root_y + $offset * $row_height) * $dbu)}]
    if {![dict exists $row_at $y]} {
        utl::error FLW 907 "floorplan: no row at [um $y] um for $name"
    }
    $inst setOrient [dict get $row_at $y]
    $inst setLocation [expr {round($root_x * $dbu)}] $y
    $inst setPlacementStatus FIRM
    incr offset
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Spreads the ports evenly from one point of an edge to another, on the
# tracks of the given layer, first port at from.
proc place_edge_pins {ports edge from to layer} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {west east}} {
        set lines [$grid getGridY]
        set fixed [um [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]]
    } else {
        set lines [$grid getGridX]
        set fixed [um [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]]
    }
    set origin [um [lindex $lines 0]]
    set step   [um [expr {[lindex $lines 1] - [lindex $lines 0]}]]

    set count [llength $ports]
    set pitch [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    set index 0
    foreach port $ports {
        set along [expr {$from + $index * $pitch}]
        set along [expr {$origin + round(($along - $origin) / $step) * $step}]
        if {$edge in {west east}} {
            set location [list $fixed $along]
        } else {
            set location [list $along $fixed]
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Input samples enter on the west edge in sample order, sample 0 to the north,
# beside the lane that needs them, and leave on the east edge in the same order.
set column_north [expr {$column_top - 1.0}]
set column_south [expr {$column_y + 1.0}]
set column_mid   [expr {$column_y + 1.5 * $lane_pitch + $lane_height / 2.0}]

place_edge_pins [concat in_valid [bus_bits in_data]] west $column_north $column_south M4

set output_ports [concat dac_frame [bus_bits dac_data]]
set upper [lrange $output_ports 0 56]
set lower [lrange $output_ports 57 end]
place_edge_pins $upper east $column_north [expr {$column_mid + 2.0}] M4
place_edge_pins {clk_dac rst_dac_n} east [expr {$column_mid + 0.5}] [expr {$column_mid - 0.5}] M4
place_edge_pins $lower east [expr {$column_mid - 2.0}] $column_south M4

# Observation pins stand over the register files.
set obs_ports [concat clk_obs rst_obs_n obs_valid [bus_bits obs_data]]
place_edge_pins $obs_ports north [expr {$centre_x - 30.0}] [expr {$centre_x + 30.0}] M5

# Ring to the west of the south edge, test ports to the east.
set ring_ports [concat clk_ring rst_ring_n ring_in_valid [bus_bits ring_in_data] \
    ring_out_valid [bus_bits ring_out_data]]
set test_ports [concat scan_clk scan_mode scan_en [bus_bits scan_in] [bus_bits scan_out]]
place_edge_pins $ring_ports south [expr {$column_x + 2.0}] [expr {$centre_x - 4.0}] M5
place_edge_pins $test_ports south [expr {$centre_x + 4.0}] [expr {$column_x + $lane_width - 2.0}] M5
