// ============================================================================
// timc_output.sv  Output port registers and frame strobe
// ============================================================================

module timc_output
  import timc_pkg::*;
(
  input  logic                                clk_dac_free,
  input  logic                                dac_reset_n,
  input  logic                                scan_en,
  input  logic [LANES-1:0][2*SAMPLE_BITS-1:0] lane_data,
  input  logic [LANES-1:0]                    lane_valid,
  output logic [WORD_BITS-1:0]                dac_data,
  output logic                                dac_frame
);

  // ==========================================================================
  // Output gate
  // ==========================================================================

  // dac_frame stays high for the cycle that loads the zero word, so the
  // gate closes only after the port has been driven to zero.
  logic output_enable;
  logic output_clock;

  assign output_enable = !dac_reset_n | (|lane_valid) | dac_frame;

  timc_clock_gate u_output_gate (
    .clock       (clk_dac_free),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  // ==========================================================================
  // Output port registers
  // ==========================================================================
  localparam int PAIR_BITS = 2 * SAMPLE_BITS;

  logic word_valid;

  assign word_valid = dac_reset_n & (&lane_valid);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge output_clock) begin
      dac_data[PAIR_BITS*lane +: PAIR_BITS] <= word_valid ? lane_data[lane] : '0;
    end
  end

  always_ff @(posedge output_clock) begin
    dac_frame <= word_valid;
  end

endmodule
