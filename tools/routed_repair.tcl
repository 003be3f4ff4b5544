# =============================================================================
# routed_repair.tcl  Timing repair on the extracted route with laypnr
# =============================================================================
# POST_DETAIL_ROUTE_TCL hook. Hold at the ports shifts once the wires are
# extracted, because the budgets count from the tree's mean arrival, so the
# SDC is read again with the tree built and laypnr's routed repair mends
# what the estimates missed, routing and extracting each round again.

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

repair_routed_timing \
    -setup_margin $::env(LEVEL_SETUP_MARGIN) \
    -hold_margin  $::env(LEVEL_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
