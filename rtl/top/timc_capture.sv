// ============================================================================
// timc_capture.sv  Feedback capture, block judgement and replay control
// ============================================================================

module timc_capture
  import timc_pkg::*;
(
  input  logic                                  clk_half,
  input  logic                                  half_reset_n,
  input  logic                                  clk_obs_root,
  input  logic                                  obs_reset_n,
  input  logic                                  obs_link_reset_n_obs,
  input  logic                                  obs_link_reset_n_half,
  input  logic                                  scan_en,

  input  logic [WORD_BITS-1:0]                  word_current,
  input  logic [WORD_BITS-1:0]                  word_previous,

  input  logic [4*OBS_BITS-1:0]                 obs_data,
  input  logic                                  obs_valid,

  input  logic [1:0]                            phi,
  input  logic [7:0]                            delay,
  input  logic [12:0]                           exc_threshold,
  input  logic [12:0]                           exc_min,
  input  logic [10:0]                           lag_margin,
  input  logic [2:0]                            level_tol,
  input  logic                                  capture_toggle,
  input  logic                                  clear_toggle,
  input  logic                                  engine_done_toggle,

  output logic [LANES-1:0]                      rep_valid,
  output logic                                  rep_clear,
  output logic [LANES-1:0][1:0]                 rep_phase,
  output logic [LANES-1:0][2*RESIDUAL_BITS-1:0] rep_residual,
  output logic [LANES-1:0][2*TAPS-1:0]          rep_sign,
  output logic                                  update_toggle,

  output logic                                  capture_busy,
  output logic                                  replay_busy,
  output logic [PHASES-1:0]                     filled_mask,
  output logic [2:0]                            last_result,
  output logic [3:0]                            last_lag,
  output logic [12:0]                           last_excitation,
  output logic [15:0]                           last_level,
  output logic                                  freeze_toggle,
  output logic                                  level_toggle,
  output logic                                  repeat_toggle,
  output logic                                  discard_toggle,
  output logic                                  ignored_toggle
);

  localparam int LEVEL_BITS      = 26;
  localparam int SCORE_BITS      = 10;
  localparam int EXCITATION_BITS = 13;
  localparam int LAST_LAG_INDEX  = 2 * LAG_RANGE;
  localparam int SCORE_SHIFT     = 2;
  localparam int FIRST_SCORED    = OBS_FIRST / 4;
  localparam int LAST_SCORED     = OBS_LAST / 4;
  localparam int PASS_END        = REF_WORDS / 2 + 1;

  localparam logic [2:0] RESULT_ACCEPTED   = 3'd0;
  localparam logic [2:0] RESULT_EXCITATION = 3'd1;
  localparam logic [2:0] RESULT_LAG_EDGE   = 3'd2;
  localparam logic [2:0] RESULT_LAG_MARGIN = 3'd3;
  localparam logic [2:0] RESULT_LEVEL      = 3'd4;
  localparam logic [2:0] RESULT_REPEATED   = 3'd5;
  localparam logic [2:0] RESULT_DISCARDED  = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    FIRST_PASS,
    SCAN,
    JUDGE,
    DECIDE,
    SECOND_PASS,
    FILL
  } state_t;

  state_t state;
  logic [8:0] step;
  logic       reference_writing;
  logic       observation_waiting;

  // ==========================================================================
  // Requests from clk_qtr
  // ==========================================================================
  logic capture_seen;
  logic clear_seen;
  logic engine_done_seen;
  logic capture_event;
  logic clear_event;
  logic engine_done_event;

  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      capture_seen     <= 1'b0;
      clear_seen       <= 1'b0;
      engine_done_seen <= 1'b0;
    end
    else begin
      capture_seen     <= capture_toggle;
      clear_seen       <= clear_toggle;
      engine_done_seen <= engine_done_toggle;
    end
  end

  assign capture_event     = capture_toggle != capture_seen;
  assign clear_event       = clear_toggle != clear_seen;
  assign engine_done_event = engine_done_toggle != engine_done_seen;

  // ==========================================================================
  // Control gate
  // ==========================================================================

  // The sequencer, block settings, judgement and status registers change
  // only in a block or on a capture request, so they stop while idle.
  logic control_enable;
  logic control_clock;

  assign control_enable = !half_reset_n | capture_event | (state != IDLE);

  timc_clock_gate u_control_gate (
    .clock       (clk_half),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  // ==========================================================================
  // Block settings
  // ==========================================================================
  logic [1:0]  block_phi;
  logic [7:0]  block_delay;
  logic [12:0] block_threshold;
  logic [12:0] block_minimum;
  logic [10:0] block_margin;
  logic [2:0]  block_tolerance;

  always_ff @(posedge control_clock) begin
    if (!half_reset_n) begin
      block_phi       <= '0;
      block_delay     <= '0;
      block_threshold <= '0;
      block_minimum   <= '0;
      block_margin    <= '0;
      block_tolerance <= '0;
    end
    else if ((state == IDLE) && capture_event) begin
      block_phi       <= phi;
      block_delay     <= delay;
      block_threshold <= exc_threshold;
      block_minimum   <= exc_min;
      block_margin    <= lag_margin;
      block_tolerance <= level_tol;
    end
  end

  // ==========================================================================
  // Observation handshake
  // ==========================================================================
  logic       trigger_toggle;
  logic       done_toggle;
  logic       done_discarded;
  logic       done_synced;
  logic       done_seen;
  logic [1:0] link_ready;
  logic       done_event;
  logic       observation_done;
  logic       observation_lost;
  logic [1:0] observation_write_enable;
  logic [6:0] observation_write_address;
  logic [4*OBS_BITS-1:0] observation_write_data;

  timc_obs_capture u_obs_capture (
    .clock             (clk_obs_root),
    .reset_n           (obs_reset_n),
    .link_reset_n      (obs_link_reset_n_obs),
    .scan_en           (scan_en),
    .obs_data          (obs_data),
    .obs_valid         (obs_valid),
    .trigger_toggle    (trigger_toggle),
    .done_toggle       (done_toggle),
    .done_discarded    (done_discarded),
    .ram_write_enable  (observation_write_enable),
    .ram_write_address (observation_write_address),
    .ram_write_data    (observation_write_data)
  );

  timc_sync u_done_sync (
    .clock    (clk_half),
    .reset_n  (obs_link_reset_n_half),
    .data_in  (done_toggle),
    .data_out (done_synced)
  );

  // The done toggle is taken only two edges after the link reset ends, and
  // never while it is asserted, so a reset of either side is not seen as done.
  always_ff @(posedge clk_half) begin
    if (!obs_link_reset_n_half) begin
      link_ready <= 2'b00;
    end
    else begin
      link_ready <= {link_ready[0], 1'b1};
    end
  end

  assign done_event = obs_link_reset_n_half && link_ready[1] && (done_synced != done_seen);

  always_ff @(posedge clk_half) begin
    if (!obs_link_reset_n_half) begin
      done_seen <= 1'b0;
    end
    else if (done_event) begin
      done_seen <= done_synced;
    end
  end

  // done_discarded is held by clk_obs from before its toggle until the next
  // block, so it is stable whenever done_event is seen.
  assign observation_done = done_event && !done_discarded;
  assign observation_lost = observation_waiting
                         && ((done_event && done_discarded) || !obs_link_reset_n_half);

  // Trigger to clk_obs
  always_ff @(posedge clk_half) begin
    if (!obs_link_reset_n_half) begin
      trigger_toggle <= 1'b0;
    end
    else if ((state == CAPTURE) && reference_writing && (step[7:0] == block_delay)) begin
      trigger_toggle <= !trigger_toggle;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================
  logic                  reference_write;
  logic                  read_request;
  logic [1:0]            read_shift;
  logic [1:0]            block_shift;
  logic [7:0]            observed_index;
  logic                  read_scored;
  logic [2*WORD_BITS-1:0] reference_block;
  logic [1:0][4*OBS_BITS-1:0] observed_words;

  // The lag scores take the observed word two blocks behind the reference
  // read, which is where the replay's sign history expects it.
  assign reference_write = (state == CAPTURE) && reference_writing;
  assign read_request    = ((state == FIRST_PASS) || (state == SECOND_PASS)) && !step[8];
  assign read_shift      = (state == SECOND_PASS) ? block_shift : 2'(SCORE_SHIFT);
  assign observed_index  = step[7:0] - 8'(read_shift);
  assign read_scored     = (observed_index >= 8'(FIRST_SCORED)) && (observed_index <= 8'(LAST_SCORED));

  // Reference memories, even and odd words
  timc_ref_ram u_reference_even (
    .clock      (clk_half),
    .enable     (reference_write || read_request),
    .write      (reference_write),
    .address    (step[7:0]),
    .write_data (word_previous),
    .read_data  (reference_block[WORD_BITS-1:0])
  );

  timc_ref_ram u_reference_odd (
    .clock      (clk_half),
    .enable     (reference_write || read_request),
    .write      (reference_write),
    .address    (step[7:0]),
    .write_data (word_current),
    .read_data  (reference_block[2*WORD_BITS-1:WORD_BITS])
  );

  // Observation memories, even and odd words
  timc_obs_ram u_observed_even (
    .write_clock   (clk_obs_root),
    .write_enable  (observation_write_enable[0]),
    .write_address (observation_write_address),
    .write_data    (observation_write_data),
    .read_clock    (clk_half),
    .read_enable   (read_request && !observed_index[0]),
    .read_address  (observed_index[7:1]),
    .read_data     (observed_words[0])
  );

  timc_obs_ram u_observed_odd (
    .write_clock   (clk_obs_root),
    .write_enable  (observation_write_enable[1]),
    .write_address (observation_write_address),
    .write_data    (observation_write_data),
    .read_clock    (clk_half),
    .read_enable   (read_request && observed_index[0]),
    .read_address  (observed_index[7:1]),
    .read_data     (observed_words[1])
  );

  // ==========================================================================
  // Replay datapath
  // ==========================================================================
  logic                       replay_clock;
  logic [3:0]                 window_offset;
  logic                       odd_lag;
  logic [EXCITATION_BITS-1:0] excitation;
  logic [LEVEL_BITS-1:0]      level;
  logic [3:0]                 best_index;
  logic [SCORE_BITS-1:0]      best_score;
  logic [SCORE_BITS-1:0]      second_score;

  // Replay clock, open in reset
  timc_clock_gate u_replay_gate (
    .clock       (clk_half),
    .enable      ((state == FIRST_PASS) || (state == SCAN) || (state == SECOND_PASS) || !half_reset_n),
    .test_enable (scan_en),
    .gated_clock (replay_clock)
  );

  timc_replay u_replay (
    .clock           (replay_clock),
    .reset_n         (half_reset_n),
    .read_request    (read_request),
    .read_scored     (read_scored),
    .read_obs_odd    (observed_index[0]),
    .second_pass     (state == SECOND_PASS),
    .search_clear    ((state == FIRST_PASS) && (step == 9'd0)),
    .scan_valid      (state == SCAN),
    .scan_index      (step[3:0]),
    .phi             (block_phi),
    .exc_threshold   (block_threshold),
    .window_offset   (window_offset),
    .odd_lag         (odd_lag),
    .reference_block (reference_block),
    .observed_words  (observed_words),
    .excitation      (excitation),
    .level           (level),
    .best_index      (best_index),
    .best_score      (best_score),
    .second_score    (second_score),
    .rep_valid       (rep_valid),
    .rep_residual    (rep_residual),
    .rep_sign        (rep_sign)
  );

  // Local phase of both residuals
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rep_phase[l] = {2{block_phi[0]}};
    end
  end

  // ==========================================================================
  // Sweep state
  // ==========================================================================
  logic                  update_pending;
  logic                  clear_pending;
  logic                  sweep_locked;
  logic                  sweep_clear;
  logic                  sweep_valid;
  logic [LEVEL_BITS-1:0] sweep_level;
  logic [PHASES-1:0]     block_pair;
  logic                  judge_ready;

  // Mask and level must not change between the judgement and the filling.
  assign sweep_locked = (state == DECIDE) || (state == SECOND_PASS) || (state == FILL);
  assign sweep_clear  = (engine_done_event && update_pending)
                     || (clear_pending && !update_pending && !sweep_locked);
  assign block_pair   = (PHASES'(1) << {1'b0, block_phi}) | (PHASES'(1) << {1'b1, block_phi});
  assign judge_ready  = !update_pending && !clear_pending && !rep_clear;

  // ==========================================================================
  // Judgement
  // ==========================================================================
  logic                  repeated;
  logic                  excitation_low;
  logic                  lag_edge;
  logic                  margin_low;
  logic                  level_outside;
  logic [LEVEL_BITS-1:0] level_tolerance;
  logic [LEVEL_BITS:0]   level_ceiling;
  logic [LEVEL_BITS-1:0] level_floor;
  logic [2:0]            result;
  logic [5:0]            offset_total;

  // The level bounds are built during the lag scan, in two registered steps
  // off the judgement's path. Only this block's own decision can set the sweep
  // level before it is judged, and a clear only drops sweep_valid.
  always_ff @(posedge control_clock) begin
    if (state == SCAN) begin
      level_tolerance <= sweep_level >> block_tolerance;
      level_ceiling   <= {1'b0, sweep_level} + {1'b0, level_tolerance};
      level_floor     <= sweep_level - level_tolerance;
    end
  end

  // Block tests
  always_ff @(posedge control_clock) begin
    if ((state == JUDGE) && judge_ready) begin
      repeated       <= filled_mask[{1'b0, block_phi}] && filled_mask[{1'b1, block_phi}];
      excitation_low <= excitation < block_minimum;
      lag_edge       <= (best_index == 4'd0) || (best_index == 4'(LAST_LAG_INDEX));
      margin_low     <= 11'(best_score - second_score) < block_margin;
      level_outside  <= sweep_valid && (({1'b0, level} > level_ceiling) || (level < level_floor));
    end
  end

  // Outcome in judging order
  always_comb begin
    if (repeated) begin
      result = RESULT_REPEATED;
    end
    else if (excitation_low) begin
      result = RESULT_EXCITATION;
    end
    else if (lag_edge) begin
      result = RESULT_LAG_EDGE;
    end
    else if (margin_low) begin
      result = RESULT_LAG_MARGIN;
    end
    else if (level_outside) begin
      result = RESULT_LEVEL;
    end
    else begin
      result = RESULT_ACCEPTED;
    end
  end

  // Lag k = best_index - 6 puts the first replayed sample of observed word j
  // at reference sample 16j + PHI + 4k. Counting from three samples earlier,
  // the top two bits give the window's block delay and the low four bits its
  // offset inside the window. The sum runs from 5 to 56, so a lag of -6 with
  // PHI 0 reads the observed word with no block delay.
  assign offset_total = 6'(block_phi) + {best_index, 2'b00} + 6'(29 - 4 * LAG_RANGE);

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  always_ff @(posedge control_clock) begin
    if (!half_reset_n) begin
      state               <= IDLE;
      step                <= '0;
      reference_writing   <= 1'b0;
      observation_waiting <= 1'b0;
      block_shift         <= '0;
      window_offset       <= '0;
      odd_lag             <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (capture_event) begin
            state               <= CAPTURE;
            step                <= '0;
            reference_writing   <= 1'b1;
            observation_waiting <= 1'b1;
          end
        end

        CAPTURE: begin
          if (observation_lost) begin
            state               <= IDLE;
            reference_writing   <= 1'b0;
            observation_waiting <= 1'b0;
          end
          else begin
            if (reference_writing) begin
              step <= step + 9'd1;
              if (step[7:0] == 8'hFF) begin
                reference_writing <= 1'b0;
              end
            end
            if (observation_done) begin
              observation_waiting <= 1'b0;
            end
            if ((!reference_writing || (step[7:0] == 8'hFF))
                && (!observation_waiting || observation_done)) begin
              state <= FIRST_PASS;
              step  <= '0;
            end
          end
        end

        FIRST_PASS: begin
          step <= step + 9'd1;
          if (step == 9'(PASS_END)) begin
            state <= SCAN;
            step  <= '0;
          end
        end

        SCAN: begin
          step <= step + 9'd1;
          if (step == 9'(LAST_LAG_INDEX)) begin
            state <= JUDGE;
          end
        end

        JUDGE: begin
          if (judge_ready) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          step          <= '0;
          block_shift   <= offset_total[5:4];
          window_offset <= offset_total[3:0];
          odd_lag       <= best_index[0];
          if (result == RESULT_ACCEPTED) begin
            state <= SECOND_PASS;
          end
          else begin
            state <= IDLE;
          end
        end

        SECOND_PASS: begin
          step <= step + 9'd1;
          if (step == 9'(PASS_END)) begin
            state <= FILL;
          end
        end

        FILL: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Mask, sweep level and update
  // ==========================================================================
  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      filled_mask    <= '0;
      sweep_valid    <= 1'b0;
      update_pending <= 1'b0;
      clear_pending  <= 1'b0;
      update_toggle  <= 1'b0;
      rep_clear      <= 1'b0;
    end
    else begin
      rep_clear     <= sweep_clear;
      clear_pending <= (clear_pending && !sweep_clear) || clear_event;

      if (sweep_clear) begin
        filled_mask    <= '0;
        sweep_valid    <= 1'b0;
        update_pending <= 1'b0;
      end
      else if (state == FILL) begin
        filled_mask <= filled_mask | block_pair;
        if ((filled_mask | block_pair) == '1) begin
          update_toggle  <= !update_toggle;
          update_pending <= 1'b1;
        end
      end
      else if ((state == DECIDE) && (result == RESULT_ACCEPTED) && !sweep_valid) begin
        sweep_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (!half_reset_n) begin
      sweep_level <= '0;
    end
    else if (!sweep_clear && (state == DECIDE) && (result == RESULT_ACCEPTED) && !sweep_valid) begin
      sweep_level <= level;
    end
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================
  always_ff @(posedge control_clock) begin
    if (!half_reset_n) begin
      last_result     <= '0;
      last_lag        <= '0;
      last_excitation <= '0;
      last_level      <= '0;
      freeze_toggle   <= 1'b0;
      level_toggle    <= 1'b0;
      repeat_toggle   <= 1'b0;
      discard_toggle  <= 1'b0;
      ignored_toggle  <= 1'b0;
    end
    else begin
      // Discarded block
      if ((state == CAPTURE) && observation_lost) begin
        last_result    <= RESULT_DISCARDED;
        discard_toggle <= !discard_toggle;
      end

      // Judged block
      if (state == DECIDE) begin
        last_result     <= result;
        last_lag        <= best_index - 4'(LAG_RANGE);
        last_excitation <= excitation;
        last_level      <= level[LEVEL_BITS-1 -: 16];
        if ((result == RESULT_EXCITATION) || (result == RESULT_LAG_EDGE)
            || (result == RESULT_LAG_MARGIN)) begin
          freeze_toggle <= !freeze_toggle;
        end
        if (result == RESULT_LEVEL) begin
          level_toggle <= !level_toggle;
        end
        if (result == RESULT_REPEATED) begin
          repeat_toggle <= !repeat_toggle;
        end
      end

      // Requests while busy
      if ((state != IDLE) && capture_event) begin
        ignored_toggle <= !ignored_toggle;
      end
    end
  end

  // Busy flags
  assign capture_busy = state == CAPTURE;
  assign replay_busy  = (state != IDLE) && (state != CAPTURE);

endmodule
