// ============================================================================
// timc_engine.sv  Tap-update engine, master taps and tap banks
// ============================================================================

module timc_engine
  import timc_pkg::*;
(
  input  logic                                clk_qtr,
  input  logic                                qtr_reset_n,
  input  logic                                clk_dac_free,
  input  logic                                dac_reset_n,
  input  logic                                scan_en,

  input  logic [LANES-1:0][2*ACC_BITS-1:0]    acc_data,
  output logic [2:0]                          acc_tap,
  output logic                                acc_reading,

  input  logic [3:0]                          mu,
  input  logic                                auto_commit,
  input  logic [5:0]                          bank_set,
  input  logic                                commit_toggle,
  input  logic                                swap_toggle,
  input  logic                                store_toggle,
  input  logic                                load_toggle,
  input  logic                                update_toggle,
  input  logic [5:0]                          tap_index,
  input  logic                                tap_write,
  input  logic [COEF_BITS-1:0]                tap_write_data,

  output logic [LANES-1:0][COEF_WORD_BITS-1:0] coef_data,
  output logic [1:0]                          coef_index,
  output logic                                coef_write,
  output logic                                coef_swap,

  output logic                                engine_done_toggle,
  output logic [COEF_BITS-1:0]                tap_read_data,
  output logic                                engine_busy,
  output logic [4:0]                          pending,
  output logic                                tap_locked,
  output logic                                update_pulse,
  output logic                                hold_pulse
);

  localparam int WORD_SLOTS = COEF_WORD_BITS / COEF_BITS;
  localparam int ROUND_BIT  = MASTER_FRACTION - 1;

  // ===========================================================================
  // Request detection
  // ===========================================================================
  // These registers stay on the free-running clock, because their
  // differences open the engine's gate.
  logic update_seen;
  logic commit_seen;
  logic swap_seen;
  logic store_seen;
  logic load_seen;

  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_n) begin
      update_seen <= 1'b0;
      commit_seen <= 1'b0;
      swap_seen   <= 1'b0;
      store_seen  <= 1'b0;
      load_seen   <= 1'b0;
    end
    else begin
      update_seen <= update_toggle;
      commit_seen <= commit_toggle;
      swap_seen   <= swap_toggle;
      store_seen  <= store_toggle;
      load_seen   <= load_toggle;
    end
  end

  logic update_request;
  logic commit_request;
  logic swap_request;
  logic store_request;
  logic load_request;

  assign update_request = update_toggle ^ update_seen;
  assign commit_request = commit_toggle ^ commit_seen;
  assign swap_request   = swap_toggle ^ swap_seen;
  assign store_request  = store_toggle ^ store_seen;
  assign load_request   = load_toggle ^ load_seen;

  // ===========================================================================
  // Engine clock gate
  // ===========================================================================
  logic engine_clock;
  logic gate_enable;
  logic pending_update;
  logic pending_commit;
  logic pending_swap;
  logic pending_store;
  logic pending_load;
  logic loading;
  logic load_valid;
  logic word_stepping;
  logic idle;

  assign idle = !acc_reading && !loading && !word_stepping;

  assign gate_enable = !qtr_reset_n
                     | tap_write
                     | update_request | commit_request | swap_request | store_request | load_request
                     | pending_update | pending_commit | pending_swap | pending_store | pending_load
                     | !idle
                     | update_pulse | hold_pulse;

  timc_clock_gate u_gate (
    .clock       (clk_qtr),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (engine_clock)
  );

  // ===========================================================================
  // Operation select
  // ===========================================================================
  logic start_update;
  logic start_load;
  logic start_commit;
  logic start_store;
  logic start_swap;

  assign start_update = idle && pending_update;
  assign start_load   = idle && !pending_update && pending_load;
  assign start_commit = idle && !pending_update && !pending_load && pending_commit;
  assign start_store  = idle && !pending_update && !pending_load && !pending_commit && pending_store;
  assign start_swap   = idle && !pending_update && !pending_load && !pending_commit && !pending_store && pending_swap;

  logic update_last;
  logic auto_queue;

  assign update_last = acc_reading && (acc_tap == 3'(TAPS - 1));
  assign auto_queue  = update_last && auto_commit;

  // Pending requests
  always_ff @(posedge engine_clock) begin
    if (!qtr_reset_n) begin
      pending_update <= 1'b0;
      pending_commit <= 1'b0;
      pending_swap   <= 1'b0;
      pending_store  <= 1'b0;
      pending_load   <= 1'b0;
    end
    else begin
      pending_update <= (pending_update | update_request) & !start_update;
      pending_commit <= (pending_commit | commit_request | auto_queue) & !start_commit;
      pending_swap   <= (pending_swap | swap_request | auto_queue) & !start_swap;
      pending_store  <= (pending_store | store_request) & !start_store;
      pending_load   <= (pending_load | load_request) & !start_load;
    end
  end

  // ===========================================================================
  // Update sequence
  // ===========================================================================
  // The lanes' accumulators reach the master taps as a two-cycle clk_half
  // path. That holds because the capture keeps rep_valid and rep_clear low in
  // every cycle in which acc_reading is high.
  logic [3:0] step_shift;
  logic       hold;

  always_ff @(posedge engine_clock) begin
    if (!qtr_reset_n) begin
      acc_reading        <= 1'b0;
      acc_tap            <= 3'd0;
      step_shift         <= 4'd0;
      engine_done_toggle <= 1'b0;
      update_pulse       <= 1'b0;
      hold_pulse         <= 1'b0;
    end
    else begin
      update_pulse <= update_last;
      hold_pulse   <= acc_reading && hold;

      if (start_update) begin
        acc_reading <= 1'b1;
        acc_tap     <= 3'd0;
        step_shift  <= 4'(MU_MAX) - mu;
      end
      else if (update_last) begin
        acc_reading        <= 1'b0;
        engine_done_toggle <= !engine_done_toggle;
      end
      else if (acc_reading) begin
        acc_tap <= acc_tap + 3'd1;
      end
    end
  end

  // ===========================================================================
  // Master taps
  // ===========================================================================
  logic [MASTER_BITS-1:0]              master       [PHASES][TAPS];
  logic [PHASES-1:0][MASTER_BITS-1:0]  master_read;
  logic [PHASES-1:0][MASTER_BITS-1:0]  master_next;

  // The taps of a phase rotate by one place in every update cycle, so the tap
  // under update is always in place 0 and the taps are back in order when the
  // update ends.
  always_comb begin
    for (int p = 0; p < PHASES; p++) begin
      master_read[p] = master[p][0];
    end
  end

  timc_tap_update u_update (
    .acc_data    (acc_data),
    .master      (master_read),
    .shift       (step_shift),
    .master_next (master_next),
    .hold        (hold)
  );

  logic [LANES-1:0][COEF_WORD_BITS-1:0] bank_read_data;
  logic [1:0]                           load_word;
  logic [2:0]                           index_tap;
  logic [2:0]                           index_phase;

  assign index_tap   = tap_index[2:0];
  assign index_phase = tap_index[5:3];

  // Update, load and register writes
  // The three never meet: register writes are refused while an update or a
  // load runs or waits, and only one operation runs at a time.
  always_ff @(posedge engine_clock) begin
    if (!qtr_reset_n) begin
      for (int p = 0; p < PHASES; p++) begin
        for (int t = 0; t < TAPS; t++) begin
          master[p][t] <= '0;
        end
      end
    end
    else begin
      for (int p = 0; p < PHASES; p++) begin
        for (int t = 0; t < TAPS; t++) begin
          if (acc_reading && t == TAPS - 1) begin
            master[p][t] <= hold ? master[p][0] : master_next[p];
          end
          else if (acc_reading) begin
            master[p][t] <= master[p][(t + 1) % TAPS];
          end
          else if (load_valid && load_word[1] == p[0] && load_word[0] == t[2]) begin
            master[p][t] <= {bank_read_data[p/2][COEF_BITS*(t%4) +: COEF_BITS], {MASTER_FRACTION{1'b0}}};
          end
          else if (tap_write && index_phase == 3'(p) && index_tap == 3'(t)) begin
            master[p][t] <= {tap_write_data, {MASTER_FRACTION{1'b0}}};
          end
        end
      end
    end
  end

  // ===========================================================================
  // Register read
  // ===========================================================================
  logic [MASTER_BITS-1:0] master_selected;
  logic [3:0]             read_offset;
  logic [2:0]             read_place;

  // Undo the rotation while an update runs
  assign read_offset = {1'b0, index_tap} - {1'b0, acc_reading ? acc_tap : 3'd0};
  assign read_place  = read_offset[3] ? 3'(read_offset + 4'(TAPS)) : read_offset[2:0];

  always_comb begin
    master_selected = '0;
    for (int p = 0; p < PHASES; p++) begin
      for (int t = 0; t < TAPS; t++) begin
        if (index_phase == 3'(p) && index_tap < 3'(TAPS) && read_place == 3'(t)) begin
          master_selected = master[p][t];
        end
      end
    end
  end

  assign tap_read_data = master_selected[MASTER_BITS-1:MASTER_FRACTION] + COEF_BITS'(master_selected[ROUND_BIT]);

  // ===========================================================================
  // Commit, store and load words
  // ===========================================================================
  // Word w of lane l holds slots 4w to 4w+3, and slot s is phase 2l + s/8,
  // tap s mod 8. Slots of taps at or above TAPS carry zero.
  logic                                 committing;
  logic                                 storing;
  logic [1:0]                           word_index;
  logic [1:0]                           next_word;
  logic [LANES-1:0][COEF_WORD_BITS-1:0] word_data;
  logic                                 bank_enable;
  logic                                 bank_write;
  logic [5:0]                           bank_row;

  assign word_stepping = committing || storing;
  assign next_word     = idle ? 2'd0 : word_index + 2'd1;

  logic [MASTER_BITS-1:0] slot_master [LANES][WORD_SLOTS];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < WORD_SLOTS; k++) begin
        slot_master[l][k] = '0;
        for (int t = 0; t < TAPS; t++) begin
          if (next_word[0] == t[2] && k == t % 4) begin
            slot_master[l][k] = master[2*l + 32'(next_word[1])][t];
          end
        end
        word_data[l][COEF_BITS*k +: COEF_BITS] = slot_master[l][k][MASTER_BITS-1:MASTER_FRACTION]
                                                + COEF_BITS'(slot_master[l][k][ROUND_BIT]);
      end
    end
  end

  // Word sequence
  always_ff @(posedge engine_clock) begin
    if (!qtr_reset_n) begin
      committing  <= 1'b0;
      storing     <= 1'b0;
      loading     <= 1'b0;
      load_valid  <= 1'b0;
      load_word   <= 2'd0;
      word_index  <= 2'd0;
      coef_write  <= 1'b0;
      coef_data   <= '0;
      bank_enable <= 1'b0;
      bank_write  <= 1'b0;
      bank_row    <= 6'd0;
    end
    else begin
      if (start_commit || start_store) begin
        committing  <= start_commit;
        storing     <= start_store;
        word_index  <= 2'd0;
        coef_data   <= word_data;
        coef_write  <= start_commit;
        bank_enable <= start_store;
        bank_write  <= start_store;
        bank_row    <= bank_set;
      end
      else if (word_stepping && word_index == 2'd3) begin
        committing  <= 1'b0;
        storing     <= 1'b0;
        coef_write  <= 1'b0;
        bank_enable <= 1'b0;
        bank_write  <= 1'b0;
      end
      else if (word_stepping) begin
        word_index <= next_word;
        coef_data  <= word_data;
      end

      if (start_load) begin
        loading     <= 1'b1;
        word_index  <= 2'd0;
        bank_enable <= 1'b1;
        bank_write  <= 1'b0;
        bank_row    <= bank_set;
      end
      else if (loading) begin
        load_valid <= bank_enable;
        load_word  <= word_index;

        if (bank_enable) begin
          word_index  <= next_word;
          bank_enable <= word_index != 2'd3;
        end
        else begin
          loading <= 1'b0;
        end
      end
    end
  end

  assign coef_index = word_index;

  // ===========================================================================
  // Tap banks
  // ===========================================================================
  for (genvar l = 0; l < LANES; l++) begin : g_bank
    timc_tap_ram u_bank (
      .clock      (engine_clock),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    ({bank_row, word_index}),
      .write_data (coef_data[l]),
      .read_data  (bank_read_data[l])
    );
  end

  // ===========================================================================
  // Swap
  // ===========================================================================
  logic swap_flag;
  logic swap_flag_seen;

  always_ff @(posedge engine_clock) begin
    if (!qtr_reset_n) begin
      swap_flag <= 1'b0;
    end
    else if (start_swap) begin
      swap_flag <= !swap_flag;
    end
  end

  // One clk_dac cycle per flip of the engine's swap flag
  always_ff @(posedge clk_dac_free) begin
    if (!dac_reset_n) begin
      swap_flag_seen <= 1'b0;
      coef_swap      <= 1'b0;
    end
    else begin
      swap_flag_seen <= swap_flag;
      coef_swap      <= swap_flag ^ swap_flag_seen;
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================
  assign pending[0] = pending_update | acc_reading;
  assign pending[1] = pending_commit | committing;
  assign pending[2] = pending_swap;
  assign pending[3] = pending_store | storing;
  assign pending[4] = pending_load | loading;

  assign engine_busy = !idle | pending_update | pending_commit | pending_swap | pending_store | pending_load;
  assign tap_locked  = pending[0] | pending[4] | update_request | load_request;

endmodule
