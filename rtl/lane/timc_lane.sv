// ============================================================================
// timc_lane.sv  Lane partition serving two sub-DAC phases
// ============================================================================

module timc_lane
  import timc_pkg::*;
(
  input  logic                         clk_dac,
  input  logic                         clk_half,
  input  logic                         clk_qtr,
  input  logic                         rst_dac_n,
  input  logic                         rst_half_n,
  input  logic                         rst_qtr_n,

  input  logic [WINDOW_BITS-1:0]       win_data,
  input  logic                         win_valid,

  output logic [2*SAMPLE_BITS-1:0]     out_data,
  output logic                         out_valid,

  input  logic [COEF_WORD_BITS-1:0]    coef_data,
  input  logic [1:0]                   coef_index,
  input  logic                         coef_write,
  input  logic                         coef_swap,

  input  logic                         rep_valid,
  input  logic                         rep_clear,
  input  logic [1:0]                   rep_phase,
  input  logic [2*RESIDUAL_BITS-1:0]   rep_residual,
  input  logic [2*TAPS-1:0]            rep_sign,

  input  logic [2:0]                   acc_tap,
  output logic [2*ACC_BITS-1:0]        acc_data,

  input  logic                         scan_mode,
  input  logic                         scan_en,
  input  logic [1:0]                   scan_in,
  output logic [1:0]                   scan_out
);

  logic                 test_enable;
  logic                 fir_busy;
  logic                 fir_enable;
  logic                 active_enable;
  logic                 shadow_enable;
  logic                 correlator_enable;
  logic                 fir_clock;
  logic                 active_clock;
  logic                 shadow_clock;
  logic                 correlator_clock;
  logic [COEF_BITS-1:0] active [2][TAPS];

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // Scan mode holds every gate open, so that capture cycles clock every flop.
  assign test_enable = scan_en | scan_mode;

  // Enables, open in reset
  assign fir_enable        = win_valid | fir_busy | ~rst_dac_n;
  assign active_enable     = coef_swap | ~rst_dac_n;
  assign shadow_enable     = coef_write | ~rst_qtr_n;
  assign correlator_enable = rep_valid | rep_clear | ~rst_half_n;

  timc_clock_gate u_fir_gate (
    .clock       (clk_dac),
    .enable      (fir_enable),
    .test_enable (test_enable),
    .gated_clock (fir_clock)
  );

  timc_clock_gate u_active_gate (
    .clock       (clk_dac),
    .enable      (active_enable),
    .test_enable (test_enable),
    .gated_clock (active_clock)
  );

  timc_clock_gate u_shadow_gate (
    .clock       (clk_qtr),
    .enable      (shadow_enable),
    .test_enable (test_enable),
    .gated_clock (shadow_clock)
  );

  timc_clock_gate u_correlator_gate (
    .clock       (clk_half),
    .enable      (correlator_enable),
    .test_enable (test_enable),
    .gated_clock (correlator_clock)
  );

  // ---------------------------------------------------------------------------
  // Coefficients
  // ---------------------------------------------------------------------------
  timc_lane_coefficients u_coefficients (
    .shadow_clock   (shadow_clock),
    .shadow_reset_n (rst_qtr_n),
    .active_clock   (active_clock),
    .active_reset_n (rst_dac_n),
    .coef_data      (coef_data),
    .coef_index     (coef_index),
    .coef_write     (coef_write),
    .active         (active)
  );

  // ---------------------------------------------------------------------------
  // FIR
  // ---------------------------------------------------------------------------
  timc_lane_fir u_fir (
    .clock        (fir_clock),
    .reset_n      (rst_dac_n),
    .window_data  (win_data),
    .window_valid (win_valid),
    .coefficients (active),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .busy         (fir_busy)
  );

  // ---------------------------------------------------------------------------
  // Correlator
  // ---------------------------------------------------------------------------
  timc_lane_correlator u_correlator (
    .clock        (correlator_clock),
    .reset_n      (rst_half_n),
    .rep_clear    (rep_clear),
    .rep_phase    (rep_phase),
    .rep_residual (rep_residual),
    .rep_sign     (rep_sign),
    .acc_tap      (acc_tap),
    .acc_data     (acc_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The chains are stitched after synthesis, which also connects these pins.
  assign scan_out = 2'b00;

endmodule
