// ============================================================================
// timc_tap_update.sv  Mean-free step of one tap over eight phases
// ============================================================================

module timc_tap_update
  import timc_pkg::*;
(
  input  logic [LANES-1:0][2*ACC_BITS-1:0]   acc_data,
  input  logic [PHASES-1:0][MASTER_BITS-1:0] master,
  input  logic [3:0]                         shift,
  output logic [PHASES-1:0][MASTER_BITS-1:0] master_next,
  output logic                               hold
);

  // ---------------------------------------------------------------------------
  // Widths
  // ---------------------------------------------------------------------------
  localparam int NEXT_BITS = ACC_BITS + 3 + MU_MAX + 2;

  // ---------------------------------------------------------------------------
  // Master tap range
  // ---------------------------------------------------------------------------
  // The upper bound leaves room for rounding to 16 bits, so a tap at the top
  // of the range never rounds past the largest coefficient.
  localparam logic signed [NEXT_BITS-1:0] LOWEST  = -(NEXT_BITS'(64'sd1) <<< 33);
  localparam logic signed [NEXT_BITS-1:0] HIGHEST = (NEXT_BITS'(64'sd1) <<< 33) - (NEXT_BITS'(64'sd1) <<< 17) - 1;

  typedef logic [NEXT_BITS-1:0] wide_t;

  // Carry-save adder of three words, modulo the word width
  function automatic wide_t save_sum(wide_t a, wide_t b, wide_t c);
    return a ^ b ^ c;
  endfunction

  function automatic wide_t save_carry(wide_t a, wide_t b, wide_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  wide_t accumulator [PHASES];

  // Lane order
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      accumulator[2*l]   = NEXT_BITS'(signed'(acc_data[l][ACC_BITS-1:0]));
      accumulator[2*l+1] = NEXT_BITS'(signed'(acc_data[l][2*ACC_BITS-1:ACC_BITS]));
    end
  end

  // ---------------------------------------------------------------------------
  // Cross-lane sum in carry-save form
  // ---------------------------------------------------------------------------
  // The step m - (8 A - sum) << shift is taken as m + (sum << shift) -
  // (A << (shift + 3)), with the sum left in two words, so that a single
  // carry chain ends the path from the lanes. All words are as wide as the
  // result, because the two words of a sum agree with it only modulo their
  // width.
  wide_t level1_sum   [2];
  wide_t level1_carry [2];
  wide_t level2_sum   [2];
  wide_t level2_carry [2];
  wide_t level3_sum;
  wide_t level3_carry;
  wide_t total_sum;
  wide_t total_carry;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      level1_sum[i]   = save_sum(accumulator[3*i], accumulator[3*i+1], accumulator[3*i+2]);
      level1_carry[i] = save_carry(accumulator[3*i], accumulator[3*i+1], accumulator[3*i+2]);
    end
  end

  assign level2_sum[0]   = save_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = save_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1]   = save_sum(level1_carry[1], accumulator[6], accumulator[7]);
  assign level2_carry[1] = save_carry(level1_carry[1], accumulator[6], accumulator[7]);

  assign level3_sum   = save_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry = save_carry(level2_sum[0], level2_carry[0], level2_sum[1]);

  assign total_sum   = save_sum(level3_sum, level3_carry, level2_carry[1]);
  assign total_carry = save_carry(level3_sum, level3_carry, level2_carry[1]);

  // ---------------------------------------------------------------------------
  // Step and range
  // ---------------------------------------------------------------------------
  wide_t             scaled_sum;
  wide_t             scaled_carry;
  wide_t             scaled_phase  [PHASES];
  wide_t             partial_sum   [PHASES];
  wide_t             partial_carry [PHASES];
  wide_t             final_sum     [PHASES];
  wide_t             final_carry   [PHASES];
  wide_t             closed_carry  [PHASES];
  wide_t             candidate     [PHASES];
  logic [PHASES-1:0] outside;

  assign scaled_sum   = total_sum << shift;
  assign scaled_carry = total_carry << shift;

  // The negated phase term is its complement plus one, and the one takes the
  // free lowest bit of the carry word.
  always_comb begin
    for (int p = 0; p < PHASES; p++) begin
      scaled_phase[p]  = ~(accumulator[p] << (shift + 5'd3));
      partial_sum[p]   = save_sum(NEXT_BITS'(signed'(master[p])), scaled_sum, scaled_carry);
      partial_carry[p] = save_carry(NEXT_BITS'(signed'(master[p])), scaled_sum, scaled_carry);
      final_sum[p]     = save_sum(partial_sum[p], partial_carry[p], scaled_phase[p]);
      final_carry[p]   = save_carry(partial_sum[p], partial_carry[p], scaled_phase[p]);
      closed_carry[p]  = final_carry[p] | wide_t'(1);
      candidate[p]     = final_sum[p] + closed_carry[p];
      master_next[p]   = candidate[p][MASTER_BITS-1:0];
      outside[p]       = (signed'(candidate[p]) < LOWEST) | (signed'(candidate[p]) > HIGHEST);
    end
  end

  assign hold = |outside;

endmodule
