# =============================================================================
# timc_func.sdc  Top constraints in functional mode
# =============================================================================
# The flow reads this file alone, so scan_mode and scan_en stay free and the
# chains get hold repair. Sign-off's func mode reads timc_func_case.sdc first.
# Times in ps, loads in fF.

# -----------------------------------------------------------------------------
# clk_dac and its divided clocks
# -----------------------------------------------------------------------------
# clk_dac's period is the speed grade's, given as CLK_DAC_PERIOD by the flow
# and by sign-off's modes: 1000 ps for release 1.1, 888 ps for the 9 GS/s
# grade. clk_obs and the crossings' bounds follow it.
set dac_period 1000
if {[info exists ::env(CLK_DAC_PERIOD)]} {
    set dac_period $::env(CLK_DAC_PERIOD)
}
set half_period [expr {2 * $dac_period}]
set qtr_period  [expr {4 * $dac_period}]

create_clock -name clk_dac -period $dac_period [get_ports clk_dac]

# The dividers are clock gates on the clk_dac root that pass one clk_dac pulse
# in two or four, so the divided clocks keep the high phase of clk_dac.
set half_gate [get_pins u_clocks.u_half_gate.u_cell/GCLK]
set qtr_gate  [get_pins u_clocks.u_qtr_gate.u_cell/GCLK]
create_generated_clock -name clk_half -source [get_ports clk_dac] -edges {1 2 5} $half_gate
create_generated_clock -name clk_qtr  -source [get_ports clk_dac] -edges {1 2 9} $qtr_gate

set_clock_uncertainty -setup 30  [get_clocks clk_dac]
set_clock_uncertainty -setup 60  [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_qtr]

# -----------------------------------------------------------------------------
# Asynchronous clocks
# -----------------------------------------------------------------------------
create_clock -name clk_obs  -period $half_period [get_ports clk_obs]
set ring_period 10000
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 60  [get_clocks clk_obs]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  10  [all_clocks]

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

set dac  [at_mean_arrival clk_dac]
set obs  [at_mean_arrival clk_obs]
set ring [at_mean_arrival clk_ring]

# upconverter input, west
set_input_delay  {*}$dac  -max 450  [get_ports {in_data* in_valid}]
set_input_delay  {*}$dac  -min 0    [get_ports {in_data* in_valid}]

# DAC output, east
set_output_delay {*}$dac  -max 550  [get_ports {dac_data* dac_frame}]
set_output_delay {*}$dac  -min 0    [get_ports {dac_data* dac_frame}]

# observation input, north
set_input_delay  {*}$obs  -max 1000 [get_ports {obs_data* obs_valid}]
set_input_delay  {*}$obs  -min 0    [get_ports {obs_data* obs_valid}]

# register ring, south
set_input_delay  {*}$ring -max 4500 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_data* ring_out_valid}]

# test ports
# The chain ends and enables carry no function in this mode. They are timed on
# clk_dac so that the flow buffers scan_en and repairs hold on the chains, with
# half the period outside. The two enables are static in every mode and reach
# thousands of pins and the test muxes at the clock roots, so they get no
# input delay of their own.
set_input_delay  {*}$dac  -max [expr {0.5 * $dac_period}] [get_ports scan_in*]
set_input_delay  {*}$dac  -min 0    [get_ports scan_in*]
set_input_delay  {*}$dac  -max 0    [get_ports {scan_mode scan_en}]
set_input_delay  {*}$dac  -min 0    [get_ports {scan_mode scan_en}]
set_output_delay {*}$dac  -max [expr {0.5 * $dac_period}] [get_ports scan_out*]
set_output_delay {*}$dac  -min 0    [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through a synchronizer in
# its own clock. The assertion is bounded by the period of the fastest clock
# that it reaches, and has no hold check.
set_max_delay $dac_period  -ignore_clock_latency -from [get_ports rst_dac_n]
set_max_delay $half_period -ignore_clock_latency -from [get_ports rst_obs_n]
set_max_delay $qtr_period  -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_dac_n rst_obs_n rst_ring_n}]

# -----------------------------------------------------------------------------
# Capture handshake, clk_half and clk_obs
# -----------------------------------------------------------------------------
# The trigger and done toggles cross through two-flop synchronizers with their
# data held. The crossing is bounded by one clk_half period and has no hold
# check.
set_max_delay $half_period -ignore_clock_latency -from [get_clocks clk_half] -to [get_clocks clk_obs]
set_max_delay $half_period -ignore_clock_latency -from [get_clocks clk_obs]  -to [get_clocks clk_half]
set_false_path -hold -from [get_clocks clk_half] -to [get_clocks clk_obs]
set_false_path -hold -from [get_clocks clk_obs]  -to [get_clocks clk_half]

# -----------------------------------------------------------------------------
# Register access handshake, clk_qtr and clk_ring
# -----------------------------------------------------------------------------
# The request and acknowledge toggles cross through two-flop synchronizers
# with command, address and data held. The crossing is bounded by one clk_qtr
# period and has no hold check.
set_max_delay $qtr_period -ignore_clock_latency -from [get_clocks clk_qtr]  -to [get_clocks clk_ring]
set_max_delay $qtr_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_qtr]
set_false_path -hold -from [get_clocks clk_qtr]  -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_qtr]

# -----------------------------------------------------------------------------
# Tap update, clk_half to clk_qtr
# -----------------------------------------------------------------------------
# The engine's master taps read the lanes' accumulators over acc_data in one
# clk_qtr cycle. rep_valid and rep_clear are low at every clk_half edge of that
# cycle, which an assertion in timc.sv checks, so the accumulators hold for two
# clk_half cycles before the capturing edge. A lane's timing view starts these
# paths at its clk_half pin, and the timer takes no acc_data pin as a start
# point, so the paths are named from the clock pin through acc_data. The flat
# design, where the accumulators are registers, names them in
# timc_func_flat.sdc instead.
set acc_pins  [get_pins u_lane*/acc_data*]
set acc_clock [get_pins u_lane*/clk_half]
set_multicycle_path -setup 2 -start -from $acc_clock -through $acc_pins -to [get_clocks clk_qtr]
set_multicycle_path -hold  1 -start -from $acc_clock -through $acc_pins -to [get_clocks clk_qtr]

# -----------------------------------------------------------------------------
# Test paths into and out of clk_ring
# -----------------------------------------------------------------------------
# Where clk_ring's 10 ns is no multiple of clk_dac's period, as at the 9 GS/s
# grade, the chain links between a clk_ring register and one of the other
# clocks would be timed against edges a few ps apart, which no repair can
# meet. A link carries data only with scan_en high, which the functional
# mode holds low, and shift mode times every link on scan_clk, so here each
# link is only bounded by one clk_dac period, as an asynchronous crossing,
# with no hold check. The flow leaves scan_en free, and the test enables'
# paths into clk_ring registers are not timed there.
if {fmod($ring_period, $dac_period) != 0} {
    set ring_clock   [get_clocks clk_ring]
    set other_clocks [get_clocks {clk_dac clk_half clk_qtr clk_obs}]

    # Chain inputs of each side's registers, named as endpoints, since a
    # -through list of every scan input slows the timer down many times.
    set ring_links  {}
    set other_links {}
    foreach register [all_registers -clock clk_ring] {
        lappend ring_links {*}[get_pins -quiet [get_full_name $register]/SI]
    }
    foreach register [all_registers -clock {clk_dac clk_half clk_qtr clk_obs}] {
        lappend other_links {*}[get_pins -quiet [get_full_name $register]/SI]
    }

    # chain links between clk_ring and the other clocks, once the chains exist
    if {[llength $ring_links] && [llength $other_links]} {
        set_max_delay $dac_period -ignore_clock_latency -from $ring_clock -to $other_links
        set_max_delay $dac_period -ignore_clock_latency -from $other_clocks -to $ring_links
        set_false_path -hold -from $ring_clock -to $other_links
        set_false_path -hold -from $other_clocks -to $ring_links
    }

    # test enables into clk_ring registers, where the flow leaves them free
    if {![info exists ::timc_test_held]} {
        set_false_path -from [get_ports {scan_en scan_mode}] -to $ring_clock
    }
}
