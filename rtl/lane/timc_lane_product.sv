// ============================================================================
// timc_lane_product.sv  Booth partial products of one tap
// ============================================================================

module timc_lane_product
  import timc_pkg::*;
#(
  localparam int DIGITS   = (SAMPLE_BITS + 1) / 2,
  localparam int MULTIPLE = COEF_BITS + 1
) (
  input  logic [COEF_BITS-1:0] coefficient,
  input  logic [DIGITS-1:0]    one,
  input  logic [DIGITS-1:0]    two,
  input  logic [DIGITS-1:0]    negate,
  output logic [MULTIPLE-1:0]  multiples [DIGITS]
);

  logic [MULTIPLE-1:0] single;
  logic [MULTIPLE-1:0] double;

  assign single = {coefficient[COEF_BITS-1], coefficient};
  assign double = {coefficient, 1'b0};

  // Selected multiples
  //
  // Each multiple is kept in one's complement with its sign bit inverted, so
  // that it needs no sign extension. The FIR adds the missing -2^16 of every
  // multiple into its constant, and the +1 of a negative multiple as the
  // digit's negate bit.
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [MULTIPLE-1:0] selected;

    assign selected     = (({MULTIPLE{one[i]}} & single) | ({MULTIPLE{two[i]}} & double)) ^ {MULTIPLE{negate[i]}};
    assign multiples[i] = {~selected[MULTIPLE-1], selected[MULTIPLE-2:0]};
  end

endmodule
