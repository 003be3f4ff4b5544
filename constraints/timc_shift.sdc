# =============================================================================
# timc_shift.sdc  Top constraints in scan shift mode
# =============================================================================
# Times in ps, loads in fF.

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift selects scan_clk at every root mux and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit's SRAM models have a typical view only, so they get 10% each way.
set rams [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late  1.10 -cell_delay $rams

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set scan [at_mean_arrival scan_clk]

# chains
set_input_delay  {*}$scan -max 4000 [get_ports scan_in*]
set_input_delay  {*}$scan -min 0    [get_ports scan_in*]
set_output_delay {*}$scan -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0    [get_ports scan_out*]

# functional ports
set functional_inputs [get_ports {in_* obs_* ring_in_*}]
set functional_outputs [get_ports {dac_* ring_out_*}]
set_input_delay  {*}$scan -max 4000 $functional_inputs
set_input_delay  {*}$scan -min 0    $functional_inputs
set_output_delay {*}$scan -max 4000 $functional_outputs
set_output_delay {*}$scan -min 0    $functional_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# The resets stay asynchronous in shift. Their assertion is bounded by the
# test clock period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_dac_n rst_obs_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_dac_n rst_obs_n rst_ring_n}]
