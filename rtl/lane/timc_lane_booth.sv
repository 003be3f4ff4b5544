// ============================================================================
// timc_lane_booth.sv  Radix-4 Booth digits of one sample
// ============================================================================

module timc_lane_booth
  import timc_pkg::*;
#(
  localparam int DIGITS = (SAMPLE_BITS + 1) / 2
) (
  input  logic [SAMPLE_BITS-1:0] sample,
  output logic [DIGITS-1:0]      one,
  output logic [DIGITS-1:0]      two,
  output logic [DIGITS-1:0]      negate
);

  logic [SAMPLE_BITS:0] extended;

  assign extended = {sample, 1'b0};

  // Digit from bits 2i+1, 2i, 2i-1
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    assign one[i]    = extended[2*i+1] ^ extended[2*i];
    assign two[i]    = ~one[i] & (extended[2*i+2] ^ extended[2*i+1]);
    assign negate[i] = extended[2*i+2];
  end

endmodule
