// ============================================================================
// timc_lane_coefficients.sv  Shadow and active coefficient sets
// ============================================================================

module timc_lane_coefficients
  import timc_pkg::*;
(
  input  logic                      shadow_clock,
  input  logic                      shadow_reset_n,
  input  logic                      active_clock,
  input  logic                      active_reset_n,
  input  logic [COEF_WORD_BITS-1:0] coef_data,
  input  logic [1:0]                coef_index,
  input  logic                      coef_write,
  output logic [COEF_BITS-1:0]      active [2][TAPS]
);

  localparam int SLOTS_PER_PHASE = COEF_SLOTS / 2;
  localparam int SLOTS_PER_WORD  = COEF_WORD_BITS / COEF_BITS;

  logic [COEF_BITS-1:0] shadow [2][TAPS];

  // ---------------------------------------------------------------------------
  // Shadow set
  // ---------------------------------------------------------------------------
  // Slots of taps at or above TAPS are written by the top but never read, so
  // they have no register.
  for (genvar q = 0; q < 2; q++) begin : g_shadow_phase
    for (genvar t = 0; t < TAPS; t++) begin : g_shadow_tap
      localparam int SLOT = SLOTS_PER_PHASE * q + t;
      localparam int WORD = SLOT / SLOTS_PER_WORD;
      localparam int LANE = SLOT % SLOTS_PER_WORD;

      // Write by word
      always_ff @(posedge shadow_clock) begin
        if (!shadow_reset_n) begin
          shadow[q][t] <= '0;
        end else if (coef_write && coef_index == 2'(WORD)) begin
          shadow[q][t] <= coef_data[COEF_BITS*LANE +: COEF_BITS];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Active set
  // ---------------------------------------------------------------------------
  // The active clock runs only in reset and in the cycle of a swap.
  for (genvar q = 0; q < 2; q++) begin : g_active_phase
    for (genvar t = 0; t < TAPS; t++) begin : g_active_tap
      always_ff @(posedge active_clock) begin
        if (!active_reset_n) begin
          active[q][t] <= '0;
        end else begin
          active[q][t] <= shadow[q][t];
        end
      end
    end
  end

endmodule
