# =============================================================================
# timc.toml  Sign-off of the top level
# =============================================================================
include  = "signoff/timc.limits.toml"
design   = "designs/timc.json"
patience = 3

[files]
synth = "build/timc/synth.v"
def   = "build/timc/final.def"
gds   = "build/timc/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/timc_func_case.sdc", "constraints/timc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/timc_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The specification's budgets stand in the limits. The chain ports are timed
# on clk_dac in func, and every port on scan_clk in shift.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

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
lef  = "build/lane/lane.lef"
gds  = "build/lane/final.gds"
lib  = { slow = "build/lane/lane_slow.lib", typical = "build/lane/lane_typical.lib", fast = "build/lane/lane_fast.lib" }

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
workload = "test=workload"
