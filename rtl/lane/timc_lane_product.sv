// ============================================================================
// timc_lane_product.sv  Booth partial products of one tap
// ============================================================================

module timc_lane_product
  import timc_pkg::*;
#(
  localparam int DIGITS       = (SAMPLE_BITS + 1) / 2,
  localparam int MULTIPLE     = COEF_BITS + 1,
  localparam int PRODUCT_BITS = 2 * (DIGITS - 1) + MULTIPLE
) (
  input  logic [COEF_BITS-1:0]    coefficient,
  input  logic [DIGITS-1:0]       one,
  input  logic [DIGITS-1:0]       two,
  input  logic [DIGITS-1:0]       negate,
  output logic [PRODUCT_BITS-1:0] rows [DIGITS + 1]
);

  logic [MULTIPLE-1:0] single;
  logic [MULTIPLE-1:0] double;

  assign single = {coefficient[COEF_BITS-1], coefficient};
  assign double = {coefficient, 1'b0};

  // Selected multiples
  //
  // Each row holds its multiple in one's complement with the sign bit
  // inverted, so that no row needs sign extension. The missing -2^16 of every
  // row is part of the constant row of the sum, and the +1 of a negative
  // multiple rides in the two free bits below the next row.
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [MULTIPLE-1:0] multiple;
    logic [MULTIPLE-1:0] biased;

    assign multiple = (({MULTIPLE{one[i]}} & single) | ({MULTIPLE{two[i]}} & double)) ^ {MULTIPLE{negate[i]}};
    assign biased   = {~multiple[MULTIPLE-1], multiple[MULTIPLE-2:0]};

    if (i == 0) begin : g_first
      assign rows[i] = PRODUCT_BITS'(biased);
    end else begin : g_next
      assign rows[i] = (PRODUCT_BITS'(biased) << (2 * i)) | (PRODUCT_BITS'(negate[i-1]) << (2 * i - 2));
    end
  end

  // Last negation
  assign rows[DIGITS] = PRODUCT_BITS'(negate[DIGITS-1]) << (2 * (DIGITS - 1));

endmodule
