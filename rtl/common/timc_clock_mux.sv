// ============================================================================
// timc_clock_mux.sv  Static clock multiplexer for the test clock
// ============================================================================

module timc_clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock
);

  logic select_n;

  // The kit has no multiplexer cell, so the mux is an AND-OR cell with the
  // select inverted beside it. The select is static, so no glitch guard is needed.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clock0),
    .A2 (select_n),
    .B1 (clock1),
    .B2 (select),
    .Y  (clock)
  );

endmodule
