// ============================================================================
// timc_reset_sync.sv  Reset synchronizer with asynchronous assertion
// ============================================================================

module timc_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_stage;

  // These are the design's only asynchronous-reset flops, so synthesis
  // maps them to the kit's set/reset flop rather than a scan flop.
  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      reset_n_out <= 1'b0;
    end
    else begin
      first_stage <= 1'b1;
      reset_n_out <= first_stage;
    end
  end

endmodule
