# =============================================================================
# lane_9gs.toml  Sign-off of the lane at the 9 GS/s grade
# =============================================================================
include = "signoff/lane_9gs.limits.toml"
design  = "designs/lane_9gs.json"

# clk_half and clk_qtr are divided from clk_dac by clock gates at one root,
# with rising edges aligned, so the three keep a fixed phase.
related_clocks = [["clk_dac", "clk_half", "clk_qtr"]]

[files]
synth = "build/lane_9gs/synth.v"
def   = "build/lane_9gs/recovered/final.def"
gds   = "build/lane_9gs/recovered/final.gds"

# -----------------------------------------------------------------------------
# Leakage recovery
# -----------------------------------------------------------------------------
# The recovery changes cell masters only, between thresholds, on release
# 1.3's routed lane. The drop-in against release 1.1 is the project's own
# check (make checks GRADE=1).
[frozen]
start  = "build/lane_9gs/final.def"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the leakage recovery swaps thresholds on the routed database and moves no cell or wire"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lane_func_case.sdc", "constraints/lane_func.sdc"]
vars = { CLK_DAC_PERIOD = "888" }

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]
vars = { CLK_DAC_PERIOD = "888" }

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Outside share of each period, counted from the mean clock arrival at the
# lane's registers. The shares of clk_half and clk_qtr are those of release
# 1.1 as fractions of the grade's periods.
[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["win_data*", "win_valid", "rst_dac_n"]
modes     = ["func"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = ["out_data*", "out_valid"]
modes     = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["coef_swap"]
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = ["coef_data*", "coef_index*", "coef_write", "rst_qtr_n"]
modes     = ["func"]
input_ns  = [0.0, 1.776]

[[timing.port]]
name      = ["rep_*", "acc_tap*", "rst_half_n"]
modes     = ["func"]
input_ns  = [0.0, 0.888]

[[timing.port]]
name      = ["acc_data*"]
modes     = ["func"]
output_ns = [0.0, 2.1312]

[[timing.port]]
name      = ["scan_mode", "scan_en", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["scan_in*", "win_*", "coef_*", "rep_*", "acc_tap*", "rst_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["scan_out*", "out_*", "acc_data*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# -----------------------------------------------------------------------------
# Lane bench
# -----------------------------------------------------------------------------
# The lane alone, checked at its ports, so that a clock gate held open or
# shut in reset shows at out_data (tb/README.rst, section 3).
[[extra_bench]]
top      = "timc_lane_tb"
files    = ["tb/lane/timc_lane_tb.sv"]
plusargs = ["+test=gate"]

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
# A bench that expects the lag of the other divider phase must fail the sweep
# run (Wollongong-TIMC Specification, section 4.1).
[[fault]]
patch = "patches/faults/other-phase-lag.patch"
build = "make bench-src"
fails = "bench:run/test=sweep"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by the flow after the first global placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
# The sustained traffic of the workload run, between the two marks that the
# testbench prints, so that power and static drop are judged at full load.
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
