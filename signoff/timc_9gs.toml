# =============================================================================
# timc_9gs.toml  Sign-off of the top at the 9 GS/s grade
# =============================================================================
include  = "signoff/timc_9gs.limits.toml"
design   = "designs/timc_9gs.json"
patience = 3

# clk_half and clk_qtr are divided from clk_dac by clock gates at one root,
# with rising edges aligned, so the three keep a fixed phase.
related_clocks = [["clk_dac", "clk_half", "clk_qtr"]]

[files]
synth = "build/timc_9gs/synth.v"
def   = "build/timc_9gs/recovered/final.def"
gds   = "build/timc_9gs/recovered/final.gds"

# -----------------------------------------------------------------------------
# Leakage recovery
# -----------------------------------------------------------------------------
# The recovery changes cell masters only, between thresholds, on release
# 1.3's routed top. The drop-in against release 1.1 is the project's own
# check (make checks GRADE=1).
[frozen]
start  = "build/timc_9gs/final.def"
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
sdc  = ["constraints/timc_func_case.sdc", "constraints/timc_func.sdc", "constraints/timc_views.sdc"]
vars = { CLK_DAC_PERIOD = "888" }

[[mode]]
name = "shift"
sdc  = ["constraints/timc_shift.sdc", "constraints/timc_views.sdc"]
vars = { CLK_DAC_PERIOD = "888" }

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The specification's budgets stand in the limits. The chain ports are timed
# on clk_dac in func, with half the grade's period outside, and every port on
# scan_clk in shift.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.444]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name      = ["scan_in*", "in_*", "obs_*", "ring_in_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["scan_out*", "dac_*", "ring_out_*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "timc_lane"
lef  = "build/lane_9gs/recovered/lane_9gs.lef"
gds  = "build/lane_9gs/recovered/final.gds"
lib  = { slow = "build/lane_9gs/recovered/lane_9gs_slow.lib", typical = "build/lane_9gs/recovered/lane_9gs_typical.lib", fast = "build/lane_9gs/recovered/lane_9gs_fast.lib" }

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.trigger_toggle"]
reason = "capture trigger toggle from clk_half to clk_obs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.u_obs_capture.done_toggle"]
reason = "capture done toggle from clk_obs to clk_half"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request_toggle", "u_ring.ring_error_toggle"]
reason = "register request and ring error toggles from clk_ring to clk_qtr"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge_toggle"]
reason = "register acknowledge toggle from clk_qtr to clk_ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.request_address", "u_ring.request_command", "u_ring.request_data"]
reason = "request held in clk_ring until acknowledged, read in clk_qtr after the request toggle's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_status", "u_regs.response_data"]
reason = "response held in clk_qtr, read in clk_ring after the acknowledge toggle's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.u_obs_capture.done_discarded"]
reason = "discard flag held in clk_obs, read in clk_half after the done toggle's synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_capture.u_obs_capture.data_port*"]
to     = ["scan_out"]
reason = "the stitcher ends a top scan chain on one of the observation data registers, which drives scan_out[11]; that port carries no function outside shift mode"

[[crossing]]
scheme = "reset"
from   = ["rst_dac_n", "rst_obs_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous resets, released through a synchronizer in each clock"

[[crossing]]
scheme = "other"
from   = ["rst_dac_n", "rst_obs_n", "rst_ring_n"]
modes  = ["shift"]
reason = "every domain runs on scan_clk in shift, and the resets are held high"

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
# Each rail is fed at its own bumps, 50 um apart, through the M9 straps under
# each 16 um pad. The points follow the grid's strap pitch and offset, and
# are written again whenever the outline changes.
[power]
# The sustained traffic of the workload run, between the two marks that the
# testbench prints, so that power and static drop are judged at full load.
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
# Written by scripts/power_sources.py from the placed top.
sources.VDD = [["M9", 31.080, 19.000], ["M9", 31.080, 25.000], ["M9", 31.080, 31.000], ["M9", 23.080, 19.000], ["M9", 23.080, 25.000], ["M9", 23.080, 31.000], ["M9", 79.080, 19.000], ["M9", 79.080, 25.000], ["M9", 79.080, 31.000], ["M9", 71.080, 19.000], ["M9", 71.080, 25.000], ["M9", 71.080, 31.000], ["M9", 127.080, 19.000], ["M9", 127.080, 25.000], ["M9", 127.080, 31.000], ["M9", 119.080, 19.000], ["M9", 119.080, 25.000], ["M9", 119.080, 31.000], ["M9", 31.080, 69.000], ["M9", 31.080, 75.000], ["M9", 31.080, 81.000], ["M9", 23.080, 69.000], ["M9", 23.080, 75.000], ["M9", 23.080, 81.000], ["M9", 79.080, 69.000], ["M9", 79.080, 75.000], ["M9", 79.080, 81.000], ["M9", 71.080, 69.000], ["M9", 71.080, 75.000], ["M9", 71.080, 81.000], ["M9", 127.080, 69.000], ["M9", 127.080, 75.000], ["M9", 127.080, 81.000], ["M9", 119.080, 69.000], ["M9", 119.080, 75.000], ["M9", 119.080, 81.000], ["M9", 31.080, 119.000], ["M9", 31.080, 125.000], ["M9", 31.080, 131.000], ["M9", 23.080, 119.000], ["M9", 23.080, 125.000], ["M9", 23.080, 131.000], ["M9", 79.080, 119.000], ["M9", 79.080, 125.000], ["M9", 79.080, 131.000], ["M9", 71.080, 119.000], ["M9", 71.080, 125.000], ["M9", 71.080, 131.000], ["M9", 127.080, 119.000], ["M9", 127.080, 125.000], ["M9", 127.080, 131.000], ["M9", 119.080, 119.000], ["M9", 119.080, 125.000], ["M9", 119.080, 131.000], ["M9", 31.080, 169.000], ["M9", 31.080, 175.000], ["M9", 31.080, 181.000], ["M9", 23.080, 169.000], ["M9", 23.080, 175.000], ["M9", 23.080, 181.000], ["M9", 79.080, 169.000], ["M9", 79.080, 175.000], ["M9", 79.080, 181.000], ["M9", 71.080, 169.000], ["M9", 71.080, 175.000], ["M9", 71.080, 181.000], ["M9", 127.080, 169.000], ["M9", 127.080, 175.000], ["M9", 127.080, 181.000], ["M9", 119.080, 169.000], ["M9", 119.080, 175.000], ["M9", 119.080, 181.000], ["M9", 31.080, 219.000], ["M9", 31.080, 225.000], ["M9", 31.080, 231.000], ["M9", 23.080, 219.000], ["M9", 23.080, 225.000], ["M9", 23.080, 231.000], ["M9", 79.080, 219.000], ["M9", 79.080, 225.000], ["M9", 79.080, 231.000], ["M9", 71.080, 219.000], ["M9", 71.080, 225.000], ["M9", 71.080, 231.000], ["M9", 127.080, 219.000], ["M9", 127.080, 225.000], ["M9", 127.080, 231.000], ["M9", 119.080, 219.000], ["M9", 119.080, 225.000], ["M9", 119.080, 231.000], ["M9", 31.080, 269.000], ["M9", 31.080, 275.000], ["M9", 31.080, 281.000], ["M9", 23.080, 269.000], ["M9", 23.080, 275.000], ["M9", 23.080, 281.000], ["M9", 79.080, 269.000], ["M9", 79.080, 275.000], ["M9", 79.080, 281.000], ["M9", 71.080, 269.000], ["M9", 71.080, 275.000], ["M9", 71.080, 281.000], ["M9", 127.080, 269.000], ["M9", 127.080, 275.000], ["M9", 127.080, 281.000], ["M9", 119.080, 269.000], ["M9", 119.080, 275.000], ["M9", 119.080, 281.000]]
sources.VSS = [["M9", 51.080, 44.000], ["M9", 51.080, 50.000], ["M9", 51.080, 56.000], ["M9", 43.080, 44.000], ["M9", 43.080, 50.000], ["M9", 43.080, 56.000], ["M9", 107.080, 44.000], ["M9", 107.080, 50.000], ["M9", 107.080, 56.000], ["M9", 99.080, 44.000], ["M9", 99.080, 50.000], ["M9", 99.080, 56.000], ["M9", 51.080, 94.000], ["M9", 51.080, 100.000], ["M9", 51.080, 106.000], ["M9", 43.080, 94.000], ["M9", 43.080, 100.000], ["M9", 43.080, 106.000], ["M9", 107.080, 94.000], ["M9", 107.080, 100.000], ["M9", 107.080, 106.000], ["M9", 99.080, 94.000], ["M9", 99.080, 100.000], ["M9", 99.080, 106.000], ["M9", 51.080, 144.000], ["M9", 51.080, 150.000], ["M9", 51.080, 156.000], ["M9", 43.080, 144.000], ["M9", 43.080, 150.000], ["M9", 43.080, 156.000], ["M9", 107.080, 144.000], ["M9", 107.080, 150.000], ["M9", 107.080, 156.000], ["M9", 99.080, 144.000], ["M9", 99.080, 150.000], ["M9", 99.080, 156.000], ["M9", 51.080, 194.000], ["M9", 51.080, 200.000], ["M9", 51.080, 206.000], ["M9", 43.080, 194.000], ["M9", 43.080, 200.000], ["M9", 43.080, 206.000], ["M9", 107.080, 194.000], ["M9", 107.080, 200.000], ["M9", 107.080, 206.000], ["M9", 99.080, 194.000], ["M9", 99.080, 200.000], ["M9", 99.080, 206.000], ["M9", 51.080, 244.000], ["M9", 51.080, 250.000], ["M9", 51.080, 256.000], ["M9", 43.080, 244.000], ["M9", 43.080, 250.000], ["M9", 43.080, 256.000], ["M9", 107.080, 244.000], ["M9", 107.080, 250.000], ["M9", 107.080, 256.000], ["M9", 99.080, 244.000], ["M9", 99.080, 250.000], ["M9", 99.080, 256.000], ["M9", 51.080, 294.000], ["M9", 51.080, 300.000], ["M9", 51.080, 306.000], ["M9", 43.080, 294.000], ["M9", 43.080, 300.000], ["M9", 43.080, 306.000], ["M9", 107.080, 294.000], ["M9", 107.080, 300.000], ["M9", 107.080, 306.000], ["M9", 99.080, 294.000], ["M9", 99.080, 300.000], ["M9", 99.080, 306.000]]
