// ============================================================================
// timc_lane_correlator.sv  Sign-regressor residue accumulators
// ============================================================================

module timc_lane_correlator
  import timc_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         rep_clear,
  input  logic [1:0]                   rep_phase,
  input  logic [2*RESIDUAL_BITS-1:0]   rep_residual,
  input  logic [2*TAPS-1:0]            rep_sign,
  input  logic [2:0]                   acc_tap,
  output logic [2*ACC_BITS-1:0]        acc_data
);

  logic [ACC_BITS-1:0] accumulator [2][TAPS];

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------
  // The clock runs only for a valid pair, a clear or reset, so the
  // accumulators need no load enable of their own.
  for (genvar q = 0; q < 2; q++) begin : g_phase
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      logic [ACC_BITS-1:0] term  [2];
      logic [1:0]          carry;
      logic [ACC_BITS-1:0] sum;

      // Residual terms
      //
      // A subtracted residual enters inverted with a carry in, which keeps a
      // negation off the input path.
      for (genvar r = 0; r < 2; r++) begin : g_term
        logic                     selected;
        logic                     subtract;
        logic [RESIDUAL_BITS-1:0] residual;

        assign selected = rep_phase[r] == 1'(q);
        assign subtract = rep_sign[TAPS*r + t];
        assign residual = rep_residual[RESIDUAL_BITS*r +: RESIDUAL_BITS];

        assign term[r]  = selected ? ACC_BITS'(signed'(residual ^ {RESIDUAL_BITS{subtract}})) : '0;
        assign carry[r] = selected & subtract;
      end

      // Accumulate
      assign sum = accumulator[q][t] + term[0] + term[1] + ACC_BITS'(carry[0]) + ACC_BITS'(carry[1]);

      always_ff @(posedge clock) begin
        if (!reset_n || rep_clear) begin
          accumulator[q][t] <= '0;
        end else begin
          accumulator[q][t] <= sum;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------
  always_comb begin
    acc_data = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (acc_tap == 3'(t)) begin
        acc_data = {accumulator[1][t], accumulator[0][t]};
      end
    end
  end

endmodule
