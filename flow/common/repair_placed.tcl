# =============================================================================
# repair_placed.tcl  Setup repair on the global placement
# =============================================================================

# Hold is left to the clock tree stage, where latencies are real.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
