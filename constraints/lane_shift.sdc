# =============================================================================
# lane_shift.sdc  Lane constraints in scan shift mode
# =============================================================================
# Times in ps, loads in fF.

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift has scan_mode and scan_en high at every clock gate and flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The top's test mux puts scan_clk on every root, so all three clock ports
# carry the one test clock.
create_clock -name scan_clk -period 10000 [get_ports {clk_dac clk_half clk_qtr}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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
set functional_inputs [get_ports {win_* coef_* rep_* acc_tap* rst_*}]
set_input_delay  {*}$scan -max 4000 $functional_inputs
set_input_delay  {*}$scan -min 0    $functional_inputs
set_output_delay {*}$scan -max 4000 [get_ports {out_* acc_data*}]
set_output_delay {*}$scan -min 0    [get_ports {out_* acc_data*}]
