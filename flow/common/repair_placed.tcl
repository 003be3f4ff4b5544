# =============================================================================
# repair_placed.tcl  Setup repair on the global placement
# =============================================================================

# Hold is left to the clock tree stage, where latencies are real.
estimate_parasitics -placement

# A level without room to grow takes what threshold voltage gives first,
# since every Vt of a cell has the same footprint.
if {[info exists ::env(LEVEL_VT_FIRST)] && $::env(LEVEL_VT_FIRST)} {
    repair_timing -setup -setup_margin 0 -match_cell_footprint -repair_tns 100 -verbose
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
