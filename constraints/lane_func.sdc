# =============================================================================
# lane_func.sdc  Lane constraints in functional mode
# =============================================================================
# The flow reads this file alone, so scan_mode and scan_en stay free and the
# chains get hold repair. Sign-off's func mode reads lane_func_case.sdc first.
# Times in ps, loads in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# clk_dac's period is the speed grade's, given as CLK_DAC_PERIOD by the flow
# and by sign-off's modes: 1000 ps for release 1.1, 888 ps for the 9 GS/s
# grade. The top drives the three ports from one root with rising edges
# aligned, so the clocks are created at time zero and timed together.
set dac_period 1000
if {[info exists ::env(CLK_DAC_PERIOD)]} {
    set dac_period $::env(CLK_DAC_PERIOD)
}

set half_period [expr {2 * $dac_period}]
set qtr_period  [expr {4 * $dac_period}]

create_clock -name clk_dac  -period $dac_period  [get_ports clk_dac]
create_clock -name clk_half -period $half_period [get_ports clk_half]
create_clock -name clk_qtr  -period $qtr_period  [get_ports clk_qtr]

set_clock_uncertainty -setup 30  [get_clocks clk_dac]
set_clock_uncertainty -setup 60  [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_qtr]
set_clock_uncertainty -hold  10  [get_clocks {clk_dac clk_half clk_qtr}]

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
# Each figure is the share of the period spent outside the lane, counted from
# the mean clock arrival at the lane's registers. The shares of clk_half and
# clk_qtr are fractions of their periods, so that they scale with the grade,
# and those of clk_dac are the top's wire and register delays in ps.
source /opt/signoff/sdc.tcl

set dac  [at_mean_arrival clk_dac]
set half [at_mean_arrival clk_half]
set qtr  [at_mean_arrival clk_qtr]

# window from the top
set_input_delay  {*}$dac  -max 400  [get_ports {win_data* win_valid}]
set_input_delay  {*}$dac  -min 0    [get_ports {win_data* win_valid}]

# corrected samples to the output port registers
set_output_delay {*}$dac  -max 450  [get_ports {out_data* out_valid}]
set_output_delay {*}$dac  -min 0    [get_ports {out_data* out_valid}]

# coefficient load and swap
set_input_delay  {*}$qtr  -max [expr {0.5 * $qtr_period}] [get_ports {coef_data* coef_index* coef_write}]
set_input_delay  {*}$qtr  -min 0    [get_ports {coef_data* coef_index* coef_write}]
set_input_delay  {*}$dac  -max 500  [get_ports coef_swap]
set_input_delay  {*}$dac  -min 0    [get_ports coef_swap]

# replay
set_input_delay  {*}$half -max [expr {0.5 * $half_period}] [get_ports rep_*]
set_input_delay  {*}$half -min 0    [get_ports rep_*]

# accumulator read
set_input_delay  {*}$qtr  -max [expr {0.25 * $qtr_period}] [get_ports acc_tap*]
set_input_delay  {*}$qtr  -min 0    [get_ports acc_tap*]
set_output_delay {*}$qtr  -max [expr {0.6 * $qtr_period}] [get_ports acc_data*]
set_output_delay {*}$qtr  -min 0    [get_ports acc_data*]

# synchronous resets
set_input_delay  {*}$dac  -max 400  [get_ports rst_dac_n]
set_input_delay  {*}$dac  -min 0    [get_ports rst_dac_n]
set_input_delay  {*}$half -max [expr {0.5 * $half_period}] [get_ports rst_half_n]
set_input_delay  {*}$half -min 0    [get_ports rst_half_n]
set_input_delay  {*}$qtr  -max [expr {0.5 * $qtr_period}] [get_ports rst_qtr_n]
set_input_delay  {*}$qtr  -min 0    [get_ports rst_qtr_n]

# test ports
# The chain ends and enables carry no function in this mode. They are timed on
# clk_dac so that the flow buffers scan_en and repairs hold on the chains.
set_input_delay  {*}$dac  -max 500  [get_ports {scan_mode scan_en scan_in*}]
set_input_delay  {*}$dac  -min 0    [get_ports {scan_mode scan_en scan_in*}]
set_output_delay {*}$dac  -max 500  [get_ports scan_out*]
set_output_delay {*}$dac  -min 0    [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Exceptions
# -----------------------------------------------------------------------------
# acc_data is read by the engine's master taps on clk_qtr. rep_valid and
# rep_clear are low in every clk_qtr cycle in which the engine reads, which an
# assertion in timc.sv checks, so the accumulators hold for two clk_half cycles.
set_multicycle_path -setup 2 -start -from [get_clocks clk_half] -to [get_ports acc_data*]
set_multicycle_path -hold  1 -start -from [get_clocks clk_half] -to [get_ports acc_data*]
