// ============================================================================
// timc_lane_compressor.sv  Carry-save reduction of summand rows
// ============================================================================

module timc_lane_compressor #(
  parameter int INPUTS  = 3,
  parameter int OUTPUTS = 2,
  parameter int WIDTH   = 8
) (
  input  logic [WIDTH-1:0] rows_in  [INPUTS],
  output logic [WIDTH-1:0] rows_out [OUTPUTS]
);

  // ---------------------------------------------------------------------------
  // Level sizes
  // ---------------------------------------------------------------------------
  function automatic int rows_after(int rows, int levels);
    int remaining;
    remaining = rows;
    for (int level = 0; level < levels; level++) begin
      remaining = remaining - remaining / 3;
    end
    return remaining;
  endfunction

  function automatic int level_count(int rows, int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int level_base(int rows, int level);
    int base;
    base = 0;
    for (int index = 0; index < level; index++) begin
      base = base + rows_after(rows, index);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count(INPUTS, OUTPUTS);
  localparam int FINAL  = rows_after(INPUTS, LEVELS);
  localparam int TOTAL  = level_base(INPUTS, LEVELS + 1);

  // ---------------------------------------------------------------------------
  // Adder levels
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] rows [TOTAL];

  for (genvar row = 0; row < INPUTS; row++) begin : g_input
    assign rows[row] = rows_in[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SOURCE = level_base(INPUTS, level);
    localparam int TARGET = level_base(INPUTS, level + 1);
    localparam int COUNT  = rows_after(INPUTS, level);
    localparam int GROUPS = COUNT / 3;

    // Full adders
    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a        = rows[SOURCE + 3*group];
      assign b        = rows[SOURCE + 3*group + 1];
      assign c        = rows[SOURCE + 3*group + 2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      assign rows[TARGET + 2*group]     = a ^ b ^ c;
      assign rows[TARGET + 2*group + 1] = {majority, 1'b0};
    end

    // Rows left over
    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign rows[TARGET + row - GROUPS] = rows[SOURCE + row];
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  for (genvar row = 0; row < OUTPUTS; row++) begin : g_output
    if (row < FINAL) begin : g_row
      assign rows_out[row] = rows[TOTAL - FINAL + row];
    end else begin : g_empty
      assign rows_out[row] = '0;
    end
  end

endmodule
