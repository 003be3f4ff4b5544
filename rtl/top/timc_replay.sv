// ============================================================================
// timc_replay.sv  Lag search, block measures and residual replay
// ============================================================================

module timc_replay
  import timc_pkg::*;
#(
  localparam int LAGS            = 2 * LAG_RANGE + 1,
  localparam int LEVEL_BITS      = 26,
  localparam int SCORE_BITS      = 10,
  localparam int EXCITATION_BITS = 13
)
(
  input  logic                                  clock,
  input  logic                                  reset_n,

  input  logic                                  read_request,
  input  logic                                  read_scored,
  input  logic                                  read_obs_odd,
  input  logic                                  second_pass,
  input  logic                                  search_clear,
  input  logic                                  scan_valid,
  input  logic [3:0]                            scan_index,

  input  logic [1:0]                            phi,
  input  logic [SAMPLE_BITS-2:0]                exc_threshold,
  input  logic [3:0]                            window_offset,
  input  logic                                  odd_lag,

  input  logic [2*WORD_BITS-1:0]                reference_block,
  input  logic [1:0][4*OBS_BITS-1:0]            observed_words,

  output logic [EXCITATION_BITS-1:0]            excitation,
  output logic [LEVEL_BITS-1:0]                 level,
  output logic [3:0]                            best_index,
  output logic [SCORE_BITS-1:0]                 best_score,
  output logic [SCORE_BITS-1:0]                 second_score,

  output logic [LANES-1:0]                      rep_valid,
  output logic [LANES-1:0][2*RESIDUAL_BITS-1:0] rep_residual,
  output logic [LANES-1:0][2*TAPS-1:0]          rep_sign
);

  localparam int BLOCK     = 2 * PHASES;
  localparam int SPAN      = 3 * BLOCK;
  localparam int PER_WORD  = 4;
  localparam int GROUPS    = BLOCK / PER_WORD;
  localparam int MAGNITUDE = SAMPLE_BITS - 1;

  // ==========================================================================
  // Read stage flags
  // ==========================================================================
  logic read_valid;
  logic read_scored_stage;
  logic read_obs_odd_stage;
  logic second_pass_stage;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= read_request;
    end
  end

  always_ff @(posedge clock) begin
    read_scored_stage  <= read_scored;
    read_obs_odd_stage <= read_obs_odd;
    second_pass_stage  <= second_pass;
  end

  // ==========================================================================
  // Reference window
  // ==========================================================================
  // The window spans the two blocks read before the one at the memory output,
  // which stands in as its newest third. The oldest block is kept as signs only,
  // because its values are selected for replay while it is still the middle one.
  logic [BLOCK-1:0][SAMPLE_BITS-1:0] window_middle;
  logic [BLOCK-1:0]                  window_old_sign;
  logic [SPAN-1:0]                   window_sign;
  logic [4*OBS_BITS-1:0]             observed_word;
  logic [PER_WORD-1:0]               observed_sign;

  always_ff @(posedge clock) begin
    if (read_valid) begin
      window_middle <= reference_block;
      for (int i = 0; i < BLOCK; i++) begin
        window_old_sign[i] <= window_middle[i][SAMPLE_BITS-1];
      end
    end
  end

  assign observed_word = observed_words[read_obs_odd_stage];

  always_comb begin
    for (int i = 0; i < BLOCK; i++) begin
      window_sign[i]           = window_old_sign[i];
      window_sign[BLOCK + i]   = window_middle[i][SAMPLE_BITS-1];
      window_sign[2*BLOCK + i] = reference_block[SAMPLE_BITS*i + SAMPLE_BITS-1];
    end
    for (int m = 0; m < PER_WORD; m++) begin
      observed_sign[m] = observed_word[OBS_BITS*m + OBS_BITS-1];
    end
  end

  // ==========================================================================
  // First pass: lag scores
  // ==========================================================================
  // Only samples of phase PHI can meet an observed sample, one every four
  // positions. The first pass reads the observed word two blocks behind the
  // memory output, and lags of up to 24 samples either way then reach two
  // blocks older than the window, so their phase PHI signs are kept as well.
  // Lag index k of observed sample m meets entry m + k + 2.
  localparam int PER_BLOCK   = BLOCK / 4;
  localparam int HISTORY     = 2 * PER_BLOCK;
  localparam int ENTRIES     = HISTORY + SPAN / 4;
  localparam int FIRST_ENTRY = HISTORY - LAG_RANGE;

  logic [HISTORY-1:0]              phase_history;
  logic [ENTRIES-1:0]              phase_sign;
  logic [LAGS-1:0][2:0]            match_count;
  logic [LAGS-1:0][2:0]            score_increment;
  logic                            increment_valid;
  logic [LAGS-1:0][SCORE_BITS-1:0] score;

  // The history shifts on every replay clock, without read_valid as enable,
  // to keep that signal's load down. Reads of a pass are back to back, so it
  // holds the right blocks from the fifth read on, ahead of the first scored
  // word at the seventh.
  always_ff @(posedge clock) begin
    phase_history <= {phase_sign[HISTORY +: PER_BLOCK], phase_history[PER_BLOCK +: PER_BLOCK]};
  end

  // Sign matches per lag
  always_comb begin
    phase_sign[HISTORY-1:0] = phase_history;
    for (int r = 0; r < SPAN / 4; r++) begin
      phase_sign[HISTORY + r] = window_sign[4*r + int'(phi)];
    end
    for (int k = 0; k < LAGS; k++) begin
      match_count[k] = '0;
      for (int m = 0; m < PER_WORD; m++) begin
        match_count[k] = match_count[k] + 3'(observed_sign[m] == phase_sign[m + k + FIRST_ENTRY]);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      increment_valid <= 1'b0;
    end
    else begin
      increment_valid <= read_valid && read_scored_stage && !second_pass_stage;
    end
  end

  always_ff @(posedge clock) begin
    if (read_valid && read_scored_stage && !second_pass_stage) begin
      score_increment <= match_count;
    end
  end

  // Running scores
  always_ff @(posedge clock) begin
    if (search_clear) begin
      score <= '0;
    end
    else if (increment_valid) begin
      for (int k = 0; k < LAGS; k++) begin
        score[k] <= score[k] + SCORE_BITS'(score_increment[k]);
      end
    end
  end

  // ==========================================================================
  // First pass: excitation and level
  // ==========================================================================
  // A magnitude is taken as the ones' complement plus the sign bit, and the
  // sign bits are added into the group sums rather than into each sample.
  logic [BLOCK-1:0][MAGNITUDE-1:0]  magnitude_low;
  logic [BLOCK-1:0]                 excited;
  logic [GROUPS-1:0][15:0]          group_level;
  logic [GROUPS-1:0][2:0]           group_excited;
  logic [GROUPS-1:0][15:0]          group_level_stage;
  logic [GROUPS-1:0][2:0]           group_excited_stage;
  logic                             group_valid;
  logic [17:0]                      block_level;
  logic [4:0]                       block_excited;
  logic                             block_valid;

  // Magnitudes, excited samples, group sums
  always_comb begin
    for (int i = 0; i < BLOCK; i++) begin
      magnitude_low[i] = reference_block[SAMPLE_BITS*i +: MAGNITUDE]
                       ^ {MAGNITUDE{reference_block[SAMPLE_BITS*i + MAGNITUDE]}};
      if (reference_block[SAMPLE_BITS*i + MAGNITUDE]) begin
        excited[i] = magnitude_low[i] >= exc_threshold;
      end
      else begin
        excited[i] = magnitude_low[i] > exc_threshold;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_level[g]   = '0;
      group_excited[g] = '0;
      for (int i = PER_WORD*g; i < PER_WORD*(g + 1); i++) begin
        group_level[g]   = group_level[g] + 16'(magnitude_low[i])
                         + 16'(reference_block[SAMPLE_BITS*i + MAGNITUDE]);
        group_excited[g] = group_excited[g] + 3'(excited[i]);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
      block_valid <= 1'b0;
    end
    else begin
      group_valid <= read_valid && !second_pass_stage;
      block_valid <= group_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (read_valid && !second_pass_stage) begin
      group_level_stage   <= group_level;
      group_excited_stage <= group_excited;
    end
  end

  // Block sums
  always_ff @(posedge clock) begin
    if (group_valid) begin
      block_level   <= 18'(group_level_stage[0]) + 18'(group_level_stage[1])
                     + 18'(group_level_stage[2]) + 18'(group_level_stage[3]);
      block_excited <= 5'(group_excited_stage[0]) + 5'(group_excited_stage[1])
                     + 5'(group_excited_stage[2]) + 5'(group_excited_stage[3]);
    end
  end

  // Running level and excitation
  always_ff @(posedge clock) begin
    if (search_clear) begin
      level      <= '0;
      excitation <= '0;
    end
    else if (block_valid) begin
      level      <= level + LEVEL_BITS'(block_level);
      excitation <= excitation + EXCITATION_BITS'(block_excited);
    end
  end

  // ==========================================================================
  // Best and second best lag
  // ==========================================================================
  // Only a higher score displaces the best, so the lowest lag wins a tie and
  // the tied score becomes the second best.
  logic [SCORE_BITS-1:0] scan_score;

  always_comb begin
    scan_score = '0;
    for (int k = 0; k < LAGS; k++) begin
      if (scan_index == 4'(k)) begin
        scan_score = score[k];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (scan_valid) begin
      if (scan_index == 4'd0) begin
        best_index   <= 4'd0;
        best_score   <= scan_score;
        second_score <= '0;
      end
      else if (scan_score > best_score) begin
        best_index   <= scan_index;
        best_score   <= scan_score;
        second_score <= best_score;
      end
      else if (scan_score > second_score) begin
        second_score <= scan_score;
      end
    end
  end

  // ==========================================================================
  // Second pass: residuals and regressor signs
  // ==========================================================================
  // window_offset places the block's first replayed sample at window position
  // window_offset + 3, so every regressor of a word falls inside the window.
  // Replayed values never reach the newest block, so they are selected from
  // the middle block and the memory output one cycle ahead, off the residual
  // subtraction's path.
  logic [2*BLOCK-1:0][SAMPLE_BITS-1:0]    value_source;
  logic [PER_WORD-1:0][SAMPLE_BITS-1:0]   value_selected;
  logic [PER_WORD-1:0][SAMPLE_BITS-1:0]   reference_value;
  logic [PER_WORD-1:0][TAPS-1:0]          regressor_sign;
  logic [PER_WORD-1:0][RESIDUAL_BITS-1:0] residual;
  logic                                   replay_word;

  assign value_source = {reference_block, window_middle};

  always_comb begin
    for (int m = 0; m < PER_WORD; m++) begin
      value_selected[m] = '0;
      regressor_sign[m] = '0;
      for (int c = 0; c < BLOCK; c++) begin
        if (window_offset == 4'(c)) begin
          value_selected[m] = value_source[c + 3 + PER_WORD*m];
          for (int t = 0; t < TAPS; t++) begin
            regressor_sign[m][t] = window_sign[c + 3 - CENTRE + PER_WORD*m + t];
          end
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_valid && second_pass_stage) begin
      reference_value <= value_selected;
    end
  end

  // Residuals
  always_comb begin
    for (int m = 0; m < PER_WORD; m++) begin
      residual[m] = RESIDUAL_BITS'($signed(observed_word[OBS_BITS*m +: OBS_BITS]))
                  - RESIDUAL_BITS'($signed({reference_value[m], 2'b00}));
    end
  end

  assign replay_word = read_valid && read_scored_stage && second_pass_stage;

  // Lanes 0 and 1 take phase PHI and lanes 2 and 3 phase PHI + 4, so each pair
  // shares one set of data registers and only its valid bits differ.
  logic [2*RESIDUAL_BITS-1:0] low_residual;
  logic [2*RESIDUAL_BITS-1:0] high_residual;
  logic [2*TAPS-1:0]          low_sign;
  logic [2*TAPS-1:0]          high_sign;

  always_ff @(posedge clock) begin
    if (replay_word) begin
      if (odd_lag) begin
        low_residual  <= {residual[3], residual[1]};
        low_sign      <= {regressor_sign[3], regressor_sign[1]};
        high_residual <= {residual[2], residual[0]};
        high_sign     <= {regressor_sign[2], regressor_sign[0]};
      end
      else begin
        low_residual  <= {residual[2], residual[0]};
        low_sign      <= {regressor_sign[2], regressor_sign[0]};
        high_residual <= {residual[3], residual[1]};
        high_sign     <= {regressor_sign[3], regressor_sign[1]};
      end
    end
  end

  // Lane valid bits
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rep_valid <= '0;
    end
    else begin
      for (int l = 0; l < LANES; l++) begin
        rep_valid[l] <= replay_word && (l[0] == phi[1]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rep_residual[l] = (l < LANES / 2) ? low_residual : high_residual;
      rep_sign[l]     = (l < LANES / 2) ? low_sign     : high_sign;
    end
  end

endmodule
