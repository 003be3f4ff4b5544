// ============================================================================
// timc_lane_compressor.sv  One carry-save level of a column bit heap
// ============================================================================

module timc_lane_compressor #(
  parameter int                           WIDTH       = 8,
  parameter int                           COUNT_BITS  = 8,
  parameter int                           IN_BITS     = 8,
  parameter int                           OUT_BITS    = 8,
  parameter logic [WIDTH*COUNT_BITS-1:0]  IN_HEIGHTS  = '0,
  parameter logic [WIDTH*COUNT_BITS-1:0]  OUT_HEIGHTS = '0,
  parameter logic [WIDTH*COUNT_BITS-1:0]  FULL        = '0,
  parameter logic [WIDTH*COUNT_BITS-1:0]  HALF        = '0,
  parameter logic [WIDTH*COUNT_BITS-1:0]  CONSTANT    = '0
) (
  input  logic [IN_BITS-1:0]  heap_in,
  output logic [OUT_BITS-1:0] heap_out
);

  // ---------------------------------------------------------------------------
  // Heap layout
  // ---------------------------------------------------------------------------
  // Both heaps hold their columns one after the other, from bit weight 0 up.
  // In each output column the full-adder sums come first, then the half-adder
  // sums, the bits passed through, and the carries from the column below.
  function automatic int field(logic [WIDTH*COUNT_BITS-1:0] counts, int column);
    return int'(counts[column*COUNT_BITS +: COUNT_BITS]);
  endfunction

  function automatic int in_base(int column);
    int base;
    base = 0;
    for (int index = 0; index < column; index++) begin
      base = base + field(IN_HEIGHTS, index);
    end
    return base;
  endfunction

  function automatic int out_base(int column);
    int base;
    base = 0;
    for (int index = 0; index < column; index++) begin
      base = base + field(OUT_HEIGHTS, index);
    end
    return base;
  endfunction

  function automatic int carry_base(int column);
    int items;
    items = field(IN_HEIGHTS, column) + field(CONSTANT, column);
    return out_base(column) + items - 2 * field(FULL, column) - field(HALF, column);
  endfunction

  // ---------------------------------------------------------------------------
  // Columns
  // ---------------------------------------------------------------------------
  for (genvar column = 0; column < WIDTH; column++) begin : g_column
    localparam int COUNT   = field(IN_HEIGHTS, column);
    localparam int ITEMS   = COUNT + field(CONSTANT, column);
    localparam int FULLS   = field(FULL, column);
    localparam int HALVES  = field(HALF, column);
    localparam int PASSES  = ITEMS - 3 * FULLS - 2 * HALVES;
    localparam int IN_BASE = in_base(column);
    localparam int SUMS    = out_base(column);
    localparam int CARRIES = column + 1 < WIDTH ? carry_base(column + 1) : 0;

    if (ITEMS > 0) begin : g_items
      logic [ITEMS-1:0] items;

      // The constant one, where there is one, is item 0, so that it always
      // meets two variable bits in the first full adder.
      if (ITEMS > COUNT) begin : g_constant
        assign items = {heap_in[IN_BASE +: COUNT], 1'b1};
      end else begin : g_variable
        assign items = heap_in[IN_BASE +: COUNT];
      end

      // Full adders
      for (genvar group = 0; group < FULLS; group++) begin : g_full
        logic a;
        logic b;
        logic c;

        assign a                     = items[3*group];
        assign b                     = items[3*group + 1];
        assign c                     = items[3*group + 2];
        assign heap_out[SUMS + group] = a ^ b ^ c;

        if (column + 1 < WIDTH) begin : g_carry
          assign heap_out[CARRIES + group] = (a & b) | (a & c) | (b & c);
        end
      end

      // Half adders
      for (genvar group = 0; group < HALVES; group++) begin : g_half
        logic a;
        logic b;

        assign a                              = items[3*FULLS + 2*group];
        assign b                              = items[3*FULLS + 2*group + 1];
        assign heap_out[SUMS + FULLS + group] = a ^ b;

        if (column + 1 < WIDTH) begin : g_carry
          assign heap_out[CARRIES + FULLS + group] = a & b;
        end
      end

      // Bits passed on
      for (genvar index = 0; index < PASSES; index++) begin : g_pass
        assign heap_out[SUMS + FULLS + HALVES + index] = items[3*FULLS + 2*HALVES + index];
      end
    end
  end

endmodule
