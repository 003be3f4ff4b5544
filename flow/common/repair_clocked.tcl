# =============================================================================
# repair_clocked.tcl  Setup and hold repair once the tree is built
# =============================================================================

set here [file dirname [file normalize [info script]]]
source $here/clock_roots.tcl
if {[info exists ::env(LEVEL_CLOCK_TCL)] && $::env(LEVEL_CLOCK_TCL) ne ""} {
    source $::env(LEVEL_CLOCK_TCL)
}

# The port budgets count from the tree's mean arrival, which the SDC finds
# only once clock_tree_built is set, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $here/test_mode.tcl
estimate_parasitics -placement

if {[info exists ::env(LEVEL_VT_FIRST)] && $::env(LEVEL_VT_FIRST)} {
    repair_timing -setup -setup_margin $::env(LEVEL_SETUP_MARGIN) -match_cell_footprint \
        -repair_tns 100 -verbose
}
repair_timing -setup -hold \
    -setup_margin $::env(LEVEL_SETUP_MARGIN) \
    -hold_margin  $::env(LEVEL_HOLD_MARGIN) \
    -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
