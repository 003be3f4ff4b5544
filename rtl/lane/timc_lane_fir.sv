// ============================================================================
// timc_lane_fir.sv  Two-phase FIR datapath of one lane
// ============================================================================

module timc_lane_fir
  import timc_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic [WINDOW_BITS-1:0]   window_data,
  input  logic                     window_valid,
  input  logic [COEF_BITS-1:0]     coefficients [2][TAPS],
  output logic [2*SAMPLE_BITS-1:0] out_data,
  output logic                     out_valid,
  output logic                     busy
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int DIGITS       = (SAMPLE_BITS + 1) / 2;
  localparam int PRODUCT_BITS = 2 * (DIGITS - 1) + COEF_BITS + 1;
  localparam int SUM_BITS     = SAMPLE_BITS + COEF_BITS - 1 + $clog2(TAPS + 1);
  localparam int RESULT_BITS  = SUM_BITS - COEF_FRACTION;
  localparam int INPUT_ROWS   = TAPS * (DIGITS + 1) + 2;
  localparam int STAGE1_ROWS  = 23;
  localparam int STAGE2_ROWS  = 6;

  // Sign weights of the Booth rows and the through sample, and the rounding
  // half, gathered into one constant row.
  localparam longint BOOTH_OFFSET = -(longint'(1) << COEF_BITS) * (((longint'(1) << (2 * DIGITS)) - 1) / 3);
  localparam longint SUM_OFFSET   = TAPS * BOOTH_OFFSET
                                  - (longint'(1) << (SAMPLE_BITS - 1 + COEF_FRACTION))
                                  + (longint'(1) << (COEF_FRACTION - 1));

  // ---------------------------------------------------------------------------
  // Window register
  // ---------------------------------------------------------------------------
  logic [SAMPLE_BITS-1:0] window [WINDOW];

  always_ff @(posedge clock) begin
    for (int j = 0; j < WINDOW; j++) begin
      window[j] <= window_data[SAMPLE_BITS*j +: SAMPLE_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Booth digits
  // ---------------------------------------------------------------------------
  logic [DIGITS-1:0] digit_one    [WINDOW];
  logic [DIGITS-1:0] digit_two    [WINDOW];
  logic [DIGITS-1:0] digit_negate [WINDOW];

  for (genvar j = 0; j < WINDOW; j++) begin : g_booth
    timc_lane_booth u_booth (
      .sample (window[j]),
      .one    (digit_one[j]),
      .two    (digit_two[j]),
      .negate (digit_negate[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------
  logic [SAMPLE_BITS-1:0] corrected [2];

  for (genvar q = 0; q < 2; q++) begin : g_phase
    logic [PRODUCT_BITS-1:0] product_rows [TAPS][DIGITS + 1];
    logic [SUM_BITS-1:0]     input_rows   [INPUT_ROWS];
    logic [SAMPLE_BITS-1:0]  through;
    logic [SUM_BITS-1:0]     stage1_next  [STAGE1_ROWS];
    logic [SUM_BITS-1:0]     stage1       [STAGE1_ROWS];
    logic [SUM_BITS-1:0]     stage2_next  [STAGE2_ROWS];
    logic [SUM_BITS-1:0]     stage2       [STAGE2_ROWS];
    logic [SUM_BITS-1:0]     stage3_next  [2];
    logic [SUM_BITS-1:0]     stage3       [2];
    logic [RESULT_BITS-1:0]  rounded_next;
    logic [RESULT_BITS-1:0]  rounded;
    logic                    in_range;

    // Partial products
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      timc_lane_product u_product (
        .coefficient (coefficients[q][t]),
        .one         (digit_one[q + t]),
        .two         (digit_two[q + t]),
        .negate      (digit_negate[q + t]),
        .rows        (product_rows[t])
      );
    end

    // Summand rows
    //
    // Rows of one digit span the same bits in every tap, so they are placed
    // next to each other and meet in the same full adders.
    for (genvar i = 0; i <= DIGITS; i++) begin : g_digit
      for (genvar t = 0; t < TAPS; t++) begin : g_tap
        assign input_rows[i*TAPS + t] = SUM_BITS'(product_rows[t][i]);
      end
    end

    assign through                    = window[q + CENTRE];
    assign input_rows[INPUT_ROWS - 2] = SUM_BITS'({~through[SAMPLE_BITS-1], through[SAMPLE_BITS-2:0]}) << COEF_FRACTION;
    assign input_rows[INPUT_ROWS - 1] = SUM_BITS'(SUM_OFFSET);

    // Stage 1
    timc_lane_compressor #(
      .INPUTS  (INPUT_ROWS),
      .OUTPUTS (STAGE1_ROWS),
      .WIDTH   (SUM_BITS)
    ) u_stage1 (
      .rows_in  (input_rows),
      .rows_out (stage1_next)
    );

    always_ff @(posedge clock) begin
      stage1 <= stage1_next;
    end

    // Stage 2
    timc_lane_compressor #(
      .INPUTS  (STAGE1_ROWS),
      .OUTPUTS (STAGE2_ROWS),
      .WIDTH   (SUM_BITS)
    ) u_stage2 (
      .rows_in  (stage1),
      .rows_out (stage2_next)
    );

    always_ff @(posedge clock) begin
      stage2 <= stage2_next;
    end

    // Stage 3
    timc_lane_compressor #(
      .INPUTS  (STAGE2_ROWS),
      .OUTPUTS (2),
      .WIDTH   (SUM_BITS)
    ) u_stage3 (
      .rows_in  (stage2),
      .rows_out (stage3_next)
    );

    always_ff @(posedge clock) begin
      stage3 <= stage3_next;
    end

    // Stage 4, carry-propagate add and round
    assign rounded_next = RESULT_BITS'((stage3[0] + stage3[1]) >> COEF_FRACTION);

    always_ff @(posedge clock) begin
      rounded <= rounded_next;
    end

    // Saturate
    assign in_range = (&rounded[RESULT_BITS-1:SAMPLE_BITS-1]) | ~(|rounded[RESULT_BITS-1:SAMPLE_BITS-1]);

    always_comb begin
      if (in_range) begin
        corrected[q] = rounded[SAMPLE_BITS-1:0];
      end else begin
        corrected[q] = {rounded[RESULT_BITS-1], {(SAMPLE_BITS - 1){~rounded[RESULT_BITS-1]}}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    out_data <= {corrected[1], corrected[0]};
  end

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------
  logic [4:0] stage_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:0], window_valid};
      out_valid   <= stage_valid[4];
    end
  end

  assign busy = (|stage_valid) | out_valid;

endmodule
