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
  localparam int DIGITS        = (SAMPLE_BITS + 1) / 2;
  localparam int MULTIPLE_BITS = COEF_BITS + 1;
  localparam int SUM_BITS      = SAMPLE_BITS + COEF_BITS - 1 + $clog2(TAPS + 1);
  localparam int RESULT_BITS   = SUM_BITS - COEF_FRACTION;
  localparam int STAGE_LEVELS  = 3;
  localparam int LEVELS        = 3 * STAGE_LEVELS;
  localparam int COUNT_BITS    = 8;
  localparam int LEVEL_BITS    = SUM_BITS * COUNT_BITS;
  localparam int PLAN_BITS     = (LEVELS + 1) * LEVEL_BITS;

  // Sign weights of the Booth multiples and the through sample, and the
  // rounding half, gathered into one constant.
  localparam longint BOOTH_OFFSET = -(longint'(1) << COEF_BITS) * (((longint'(1) << (2 * DIGITS)) - 1) / 3);
  localparam longint SUM_OFFSET   = TAPS * BOOTH_OFFSET
                                  - (longint'(1) << (SAMPLE_BITS - 1 + COEF_FRACTION))
                                  + (longint'(1) << (COEF_FRACTION - 1));

  // ---------------------------------------------------------------------------
  // Summand heap
  // ---------------------------------------------------------------------------
  // Column c holds, in this order, bit c - 2i of the multiple of every digit i
  // that reaches it (tap by tap), the negate bit of digit c/2 of every tap,
  // and bit c - 15 of the through sample.
  function automatic int first_digit(int column);
    return column < MULTIPLE_BITS ? 0 : (column - MULTIPLE_BITS) / 2 + 1;
  endfunction

  function automatic int last_digit(int column);
    return column / 2 < DIGITS ? column / 2 : DIGITS - 1;
  endfunction

  function automatic int multiple_count(int column);
    int digits;
    digits = last_digit(column) - first_digit(column) + 1;
    return digits > 0 ? TAPS * digits : 0;
  endfunction

  function automatic int summand_height(int column);
    int height;
    height = multiple_count(column);
    if (column % 2 == 0 && column / 2 < DIGITS) begin
      height = height + TAPS;
    end
    if (column >= COEF_FRACTION && column < COEF_FRACTION + SAMPLE_BITS) begin
      height = height + 1;
    end
    return height;
  endfunction

  // ---------------------------------------------------------------------------
  // Reduction plan
  // ---------------------------------------------------------------------------
  // The first two stages put a full adder on every three bits of a column.
  // The last stage adds only what brings each column down to 4, 3 and then 2
  // bits. Every constant one joins a full adder at the first level that has
  // one in its column, so that no register ever holds a constant.
  localparam int HEIGHT   = 0;
  localparam int FULL     = 1;
  localparam int HALF     = 2;
  localparam int CONSTANT = 3;
  localparam int PENDING  = 4;

  function automatic int level_target(int level);
    int target;
    target = 2;
    for (int step = level + 1; step < LEVELS; step++) begin
      target = target * 3 / 2;
    end
    return level < LEVELS - STAGE_LEVELS ? 0 : target;
  endfunction

  function automatic logic [PLAN_BITS-1:0] plan(int item);
    logic [PLAN_BITS-1:0]  result;
    logic [SUM_BITS-1:0]   pending;
    logic [SUM_BITS-1:0]   consumed;
    logic [COUNT_BITS-1:0] value;
    int                    height [SUM_BITS];
    int                    next   [SUM_BITS];
    int                    full;
    int                    half;
    int                    items;
    int                    carries;
    int                    target;

    result  = '0;
    pending = SUM_BITS'(SUM_OFFSET);
    for (int column = 0; column < SUM_BITS; column++) begin
      height[column] = summand_height(column);
    end

    for (int level = 0; level <= LEVELS; level++) begin
      target  = level_target(level);
      carries = 0;
      for (int column = 0; column < SUM_BITS; column++) begin
        // A constant one is taken only into a full adder, where it meets two
        // variable bits. A column whose plan has none leaves it for later.
        consumed[column] = pending[column] && height[column] > 1 && level < LEVELS;
        for (int attempt = 0; attempt < 2; attempt++) begin
          items = height[column] + int'(consumed[column]);
          full  = 0;
          half  = 0;
          if (target == 0) begin
            full = items / 3;
          end else begin
            while (items - 2 * full - half + carries > target && items - 3 * full - 2 * half >= 2) begin
              if (items - 2 * full - half + carries - target >= 2 && items - 3 * full - 2 * half >= 3) begin
                full = full + 1;
              end else begin
                half = half + 1;
              end
            end
          end
          if (full == 0) begin
            consumed[column] = 1'b0;
          end
        end

        case (item)
          HEIGHT:   value = COUNT_BITS'(height[column]);
          FULL:     value = COUNT_BITS'(full);
          HALF:     value = COUNT_BITS'(half);
          CONSTANT: value = COUNT_BITS'(consumed[column]);
          default:  value = COUNT_BITS'(pending[column]);
        endcase
        result[(level*SUM_BITS + column)*COUNT_BITS +: COUNT_BITS] = value;

        next[column] = items - 2 * full - half + carries;
        carries      = full + half;
      end
      height  = next;
      pending = pending & ~consumed;
    end
    return result;
  endfunction

  localparam logic [PLAN_BITS-1:0] HEIGHTS   = plan(HEIGHT);
  localparam logic [PLAN_BITS-1:0] FULLS     = plan(FULL);
  localparam logic [PLAN_BITS-1:0] HALVES    = plan(HALF);
  localparam logic [PLAN_BITS-1:0] CONSTANTS = plan(CONSTANT);
  localparam logic [PLAN_BITS-1:0] PENDINGS  = plan(PENDING);

  function automatic int height_of(int level, int column);
    return int'(HEIGHTS[(level*SUM_BITS + column)*COUNT_BITS +: COUNT_BITS]);
  endfunction

  function automatic int column_base(int level, int column);
    int base;
    base = 0;
    for (int index = 0; index < column; index++) begin
      base = base + height_of(level, index);
    end
    return base;
  endfunction

  function automatic int heap_bits(int level);
    return column_base(level, SUM_BITS);
  endfunction

  // Ones of the constant that no full adder took are added in the last stage
  // (none for six or seven taps).
  function automatic logic [SUM_BITS-1:0] final_constant();
    logic [SUM_BITS-1:0] constant;
    for (int column = 0; column < SUM_BITS; column++) begin
      constant[column] = PENDINGS[(LEVELS*SUM_BITS + column)*COUNT_BITS];
    end
    return constant;
  endfunction

  localparam int                  SUMMAND_BITS   = heap_bits(0);
  localparam int                  STAGE1_BITS    = heap_bits(STAGE_LEVELS);
  localparam int                  STAGE2_BITS    = heap_bits(2 * STAGE_LEVELS);
  localparam int                  STAGE3_BITS    = heap_bits(LEVELS);
  localparam logic [SUM_BITS-1:0] FINAL_CONSTANT = final_constant();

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
    logic [MULTIPLE_BITS-1:0] multiples [TAPS][DIGITS];
    logic [SAMPLE_BITS-1:0]   through;
    logic [SAMPLE_BITS-1:0]   through_biased;
    logic [SUMMAND_BITS-1:0]  summands;
    logic [STAGE1_BITS-1:0]   stage1;
    logic [STAGE2_BITS-1:0]   stage2;
    logic [STAGE3_BITS-1:0]   stage3;
    logic [SUM_BITS-1:0]      sum_rows [2];
    logic [RESULT_BITS-1:0]   rounded_next;
    logic [RESULT_BITS-1:0]   rounded;
    logic                     in_range;

    // Partial products
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      timc_lane_product u_product (
        .coefficient (coefficients[q][t]),
        .one         (digit_one[q + t]),
        .two         (digit_two[q + t]),
        .negate      (digit_negate[q + t]),
        .multiples   (multiples[t])
      );
    end

    assign through        = window[q + CENTRE];
    assign through_biased = {~through[SAMPLE_BITS-1], through[SAMPLE_BITS-2:0]};

    // Summands
    for (genvar column = 0; column < SUM_BITS; column++) begin : g_summand
      localparam int BASE   = column_base(0, column);
      localparam int FIRST  = first_digit(column);
      localparam int NEGATE = BASE + multiple_count(column);

      for (genvar i = FIRST; i <= last_digit(column); i++) begin : g_digit
        for (genvar t = 0; t < TAPS; t++) begin : g_tap
          assign summands[BASE + (i - FIRST)*TAPS + t] = multiples[t][i][column - 2*i];
        end
      end

      if (column % 2 == 0 && column / 2 < DIGITS) begin : g_negate
        for (genvar t = 0; t < TAPS; t++) begin : g_tap
          assign summands[NEGATE + t] = digit_negate[q + t][column / 2];
        end
      end

      if (column >= COEF_FRACTION && column < COEF_FRACTION + SAMPLE_BITS) begin : g_through
        assign summands[BASE + summand_height(column) - 1] = through_biased[column - COEF_FRACTION];
      end
    end

    // Carry-save levels
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      logic [heap_bits(level)-1:0]     heap;
      logic [heap_bits(level + 1)-1:0] reduced;

      if (level == 0) begin : g_summands
        assign heap = summands;
      end else if (level == STAGE_LEVELS) begin : g_stage1
        assign heap = stage1;
      end else if (level == 2 * STAGE_LEVELS) begin : g_stage2
        assign heap = stage2;
      end else begin : g_chain
        assign heap = g_level[level - 1].reduced;
      end

      timc_lane_compressor #(
        .WIDTH       (SUM_BITS),
        .COUNT_BITS  (COUNT_BITS),
        .IN_BITS     (heap_bits(level)),
        .OUT_BITS    (heap_bits(level + 1)),
        .IN_HEIGHTS  (HEIGHTS[level*LEVEL_BITS +: LEVEL_BITS]),
        .OUT_HEIGHTS (HEIGHTS[(level + 1)*LEVEL_BITS +: LEVEL_BITS]),
        .FULL        (FULLS[level*LEVEL_BITS +: LEVEL_BITS]),
        .HALF        (HALVES[level*LEVEL_BITS +: LEVEL_BITS]),
        .CONSTANT    (CONSTANTS[level*LEVEL_BITS +: LEVEL_BITS])
      ) u_level (
        .heap_in  (heap),
        .heap_out (reduced)
      );
    end

    // Stage 1
    always_ff @(posedge clock) begin
      stage1 <= g_level[STAGE_LEVELS - 1].reduced;
    end

    // Stage 2
    always_ff @(posedge clock) begin
      stage2 <= g_level[2 * STAGE_LEVELS - 1].reduced;
    end

    // Stage 3
    always_ff @(posedge clock) begin
      stage3 <= g_level[LEVELS - 1].reduced;
    end

    // Stage 4, carry-propagate add and round
    for (genvar column = 0; column < SUM_BITS; column++) begin : g_row
      for (genvar row = 0; row < 2; row++) begin : g_bit
        if (row < height_of(LEVELS, column)) begin : g_held
          assign sum_rows[row][column] = stage3[column_base(LEVELS, column) + row];
        end else begin : g_empty
          assign sum_rows[row][column] = 1'b0;
        end
      end
    end

    assign rounded_next = RESULT_BITS'((sum_rows[0] + sum_rows[1] + FINAL_CONSTANT) >> COEF_FRACTION);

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
