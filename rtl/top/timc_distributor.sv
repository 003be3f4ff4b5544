// ============================================================================
// timc_distributor.sv  Input port registers and lane windows
// ============================================================================

module timc_distributor
  import timc_pkg::*;
(
  input  logic                                 clk_dac_free,
  input  logic                                 dac_reset_n,
  input  logic                                 scan_en,
  input  logic [WORD_BITS-1:0]                 in_data,
  input  logic                                 in_valid,
  output logic [LANES-1:0][WINDOW_BITS-1:0]    window_data,
  output logic [LANES-1:0]                     window_valid,
  output logic [WORD_BITS-1:0]                 word_current,
  output logic [WORD_BITS-1:0]                 word_previous
);

  // ==========================================================================
  // Input port registers
  // ==========================================================================

  // These stay on the free-running branch, because the first word of a
  // burst must be caught while the history gate is still closed.
  logic [WORD_BITS-1:0] input_data;
  logic                 input_valid;

  always_ff @(posedge clk_dac_free) begin
    input_data <= in_data;
  end

  always_ff @(posedge clk_dac_free) begin
    if (!dac_reset_n) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= in_valid;
    end
  end

  // ==========================================================================
  // History gate
  // ==========================================================================

  // The gate closes only once the current and previous words are zero and
  // no window is valid, so a new burst starts from a zero history.
  logic current_valid;
  logic history_enable;
  logic history_clock;

  assign history_enable = !dac_reset_n | input_valid | current_valid | (|window_valid);

  timc_clock_gate u_history_gate (
    .clock       (clk_dac_free),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clock (history_clock)
  );

  // ==========================================================================
  // Word history
  // ==========================================================================
  logic [WORD_BITS-1:0] next_word;

  assign next_word = input_valid ? input_data : '0;

  always_ff @(posedge history_clock) begin
    word_current  <= next_word;
    word_previous <= word_current;
  end

  always_ff @(posedge history_clock) begin
    if (!dac_reset_n) begin
      current_valid <= 1'b0;
    end
    else begin
      current_valid <= input_valid;
    end
  end

  // ==========================================================================
  // Lane windows
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_window
    logic [WINDOW_BITS-1:0] window_next;

    for (genvar tap = 0; tap < WINDOW; tap++) begin : g_sample
      localparam int SAMPLE = 2 * lane - CENTRE + tap;

      localparam int TO     = tap * SAMPLE_BITS;
      localparam int BEFORE = (SAMPLE + PHASES) * SAMPLE_BITS;
      localparam int AFTER  = (SAMPLE - PHASES) * SAMPLE_BITS;
      localparam int WITHIN = SAMPLE * SAMPLE_BITS;

      if (SAMPLE < 0) begin : g_previous
        assign window_next[TO +: SAMPLE_BITS] = word_previous[BEFORE +: SAMPLE_BITS];
      end
      else if (SAMPLE >= PHASES) begin : g_next
        assign window_next[TO +: SAMPLE_BITS] = next_word[AFTER +: SAMPLE_BITS];
      end
      else begin : g_current
        assign window_next[TO +: SAMPLE_BITS] = word_current[WITHIN +: SAMPLE_BITS];
      end
    end

    always_ff @(posedge history_clock) begin
      window_data[lane] <= window_next;
    end

    always_ff @(posedge history_clock) begin
      if (!dac_reset_n) begin
        window_valid[lane] <= 1'b0;
      end
      else begin
        window_valid[lane] <= current_valid;
      end
    end
  end

endmodule
