# =============================================================================
# timc_func_flat.sdc  Top exceptions of the flat design, functional mode
# =============================================================================
# Read after timc_func.sdc when the lanes are linked from their netlist. Times
# in ps.

# -----------------------------------------------------------------------------
# Tap update, clk_half to clk_qtr
# -----------------------------------------------------------------------------
# The top's multicycle starts at the lanes' clk_half pins, which start no
# path in the flat design. It is taken back and set again from the
# accumulators that drive acc_data, through those pins, so that the acc_tap
# select from the engine keeps its single cycle. The reason is that of the
# top's multicycle.
set lane_acc_pins     [get_pins u_lane*/acc_data*]
set lane_acc_clock    [get_pins u_lane*/clk_half]
set lane_accumulators [get_cells u_lane*/u_correlator.accumulator*]
unset_path_exceptions -from $lane_acc_clock -through $lane_acc_pins -to [get_clocks clk_qtr]

set_multicycle_path -setup 2 -start -from $lane_accumulators -through $lane_acc_pins -to [get_clocks clk_qtr]
set_multicycle_path -hold  1 -start -from $lane_accumulators -through $lane_acc_pins -to [get_clocks clk_qtr]
