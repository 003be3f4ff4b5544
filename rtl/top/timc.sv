// ============================================================================
// timc.sv  Precorrector top with four lanes
// ============================================================================

module timc
  import timc_pkg::*;
(
  input  logic                   clk_dac,
  input  logic                   rst_dac_n,
  input  logic [WORD_BITS-1:0]   in_data,
  input  logic                   in_valid,
  output logic [WORD_BITS-1:0]   dac_data,
  output logic                   dac_frame,

  input  logic                   clk_obs,
  input  logic                   rst_obs_n,
  input  logic [4*OBS_BITS-1:0]  obs_data,
  input  logic                   obs_valid,

  input  logic                   clk_ring,
  input  logic                   rst_ring_n,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,

  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [11:0]            scan_in,
  output logic [11:0]            scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_dac_free;
  logic clk_half;
  logic clk_qtr;
  logic clk_obs_root;
  logic clk_ring_root;
  logic dac_reset_n;
  logic half_reset_n;
  logic qtr_reset_n;
  logic obs_reset_n;
  logic ring_reset_n;
  logic obs_link_reset_n_obs;
  logic obs_link_reset_n_half;
  logic ring_link_reset_n_ring;
  logic ring_link_reset_n_qtr;

  timc_clock_reset u_clocks (
    .clk_dac                (clk_dac),
    .clk_obs                (clk_obs),
    .clk_ring               (clk_ring),
    .scan_clk               (scan_clk),
    .scan_mode              (scan_mode),
    .rst_dac_n              (rst_dac_n),
    .rst_obs_n              (rst_obs_n),
    .rst_ring_n             (rst_ring_n),
    .clk_dac_free           (clk_dac_free),
    .clk_half               (clk_half),
    .clk_qtr                (clk_qtr),
    .clk_obs_root           (clk_obs_root),
    .clk_ring_root          (clk_ring_root),
    .dac_reset_n            (dac_reset_n),
    .half_reset_n           (half_reset_n),
    .qtr_reset_n            (qtr_reset_n),
    .obs_reset_n            (obs_reset_n),
    .ring_reset_n           (ring_reset_n),
    .obs_link_reset_n_obs   (obs_link_reset_n_obs),
    .obs_link_reset_n_half  (obs_link_reset_n_half),
    .ring_link_reset_n_ring (ring_link_reset_n_ring),
    .ring_link_reset_n_qtr  (ring_link_reset_n_qtr)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================
  logic [LANES-1:0][WINDOW_BITS-1:0]     window_data;
  logic [LANES-1:0]                      window_valid;
  logic [WORD_BITS-1:0]                  word_current;
  logic [WORD_BITS-1:0]                  word_previous;
  logic [LANES-1:0][2*SAMPLE_BITS-1:0]   lane_data;
  logic [LANES-1:0]                      lane_valid;

  timc_distributor u_distributor (
    .clk_dac_free  (clk_dac_free),
    .dac_reset_n   (dac_reset_n),
    .scan_en       (scan_en),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .window_data   (window_data),
    .window_valid  (window_valid),
    .word_current  (word_current),
    .word_previous (word_previous)
  );

  timc_output u_output (
    .clk_dac_free (clk_dac_free),
    .dac_reset_n  (dac_reset_n),
    .scan_en      (scan_en),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .dac_data     (dac_data),
    .dac_frame    (dac_frame)
  );

  // ==========================================================================
  // Feedback capture and replay
  // ==========================================================================
  logic [1:0]                            phi;
  logic [7:0]                            delay;
  logic [12:0]                           exc_threshold;
  logic [12:0]                           exc_min;
  logic [10:0]                           lag_margin;
  logic [2:0]                            level_tol;
  logic                                  capture_toggle;
  logic                                  clear_toggle;
  logic                                  engine_done_toggle;
  logic [LANES-1:0]                      rep_valid;
  logic                                  rep_clear;
  logic [LANES-1:0][1:0]                 rep_phase;
  logic [LANES-1:0][2*RESIDUAL_BITS-1:0] rep_residual;
  logic [LANES-1:0][2*TAPS-1:0]          rep_sign;
  logic                                  update_toggle;
  logic                                  capture_busy;
  logic                                  replay_busy;
  logic [PHASES-1:0]                     filled_mask;
  logic [2:0]                            last_result;
  logic [3:0]                            last_lag;
  logic [12:0]                           last_excitation;
  logic [15:0]                           last_level;
  logic                                  freeze_toggle;
  logic                                  level_toggle;
  logic                                  repeat_toggle;
  logic                                  discard_toggle;
  logic                                  ignored_toggle;

  timc_capture u_capture (
    .clk_half              (clk_half),
    .half_reset_n          (half_reset_n),
    .clk_obs_root          (clk_obs_root),
    .obs_reset_n           (obs_reset_n),
    .obs_link_reset_n_obs  (obs_link_reset_n_obs),
    .obs_link_reset_n_half (obs_link_reset_n_half),
    .scan_en               (scan_en),
    .word_current          (word_current),
    .word_previous         (word_previous),
    .obs_data              (obs_data),
    .obs_valid             (obs_valid),
    .phi                   (phi),
    .delay                 (delay),
    .exc_threshold         (exc_threshold),
    .exc_min               (exc_min),
    .lag_margin            (lag_margin),
    .level_tol             (level_tol),
    .capture_toggle        (capture_toggle),
    .clear_toggle          (clear_toggle),
    .engine_done_toggle    (engine_done_toggle),
    .rep_valid             (rep_valid),
    .rep_clear             (rep_clear),
    .rep_phase             (rep_phase),
    .rep_residual          (rep_residual),
    .rep_sign              (rep_sign),
    .update_toggle         (update_toggle),
    .capture_busy          (capture_busy),
    .replay_busy           (replay_busy),
    .filled_mask           (filled_mask),
    .last_result           (last_result),
    .last_lag              (last_lag),
    .last_excitation       (last_excitation),
    .last_level            (last_level),
    .freeze_toggle         (freeze_toggle),
    .level_toggle          (level_toggle),
    .repeat_toggle         (repeat_toggle),
    .discard_toggle        (discard_toggle),
    .ignored_toggle        (ignored_toggle)
  );

  // ==========================================================================
  // Tap update engine
  // ==========================================================================
  logic [LANES-1:0][2*ACC_BITS-1:0]      acc_data;
  logic [2:0]                            acc_tap;
  logic                                  acc_reading;
  logic [3:0]                            mu;
  logic                                  auto_commit;
  logic [5:0]                            bank_set;
  logic                                  commit_toggle;
  logic                                  swap_toggle;
  logic                                  store_toggle;
  logic                                  load_toggle;
  logic [5:0]                            tap_index;
  logic                                  tap_write;
  logic [COEF_BITS-1:0]                  tap_write_data;
  logic [LANES-1:0][COEF_WORD_BITS-1:0]  coef_data;
  logic [1:0]                            coef_index;
  logic                                  coef_write;
  logic                                  coef_swap;
  logic [COEF_BITS-1:0]                  tap_read_data;
  logic                                  engine_busy;
  logic [4:0]                            pending;
  logic                                  tap_locked;
  logic                                  update_pulse;
  logic                                  hold_pulse;

  timc_engine u_engine (
    .clk_qtr            (clk_qtr),
    .qtr_reset_n        (qtr_reset_n),
    .clk_dac_free       (clk_dac_free),
    .dac_reset_n        (dac_reset_n),
    .scan_en            (scan_en),
    .acc_data           (acc_data),
    .acc_tap            (acc_tap),
    .acc_reading        (acc_reading),
    .mu                 (mu),
    .auto_commit        (auto_commit),
    .bank_set           (bank_set),
    .commit_toggle      (commit_toggle),
    .swap_toggle        (swap_toggle),
    .store_toggle       (store_toggle),
    .load_toggle        (load_toggle),
    .update_toggle      (update_toggle),
    .tap_index          (tap_index),
    .tap_write          (tap_write),
    .tap_write_data     (tap_write_data),
    .coef_data          (coef_data),
    .coef_index         (coef_index),
    .coef_write         (coef_write),
    .coef_swap          (coef_swap),
    .engine_done_toggle (engine_done_toggle),
    .tap_read_data      (tap_read_data),
    .engine_busy        (engine_busy),
    .pending            (pending),
    .tap_locked         (tap_locked),
    .update_pulse       (update_pulse),
    .hold_pulse         (hold_pulse)
  );

  // The update engine reads the lane accumulators over a two-cycle clk_half
  // to clk_qtr multicycle path. It holds only while no lane accumulates or
  // clears during a read, which this assertion checks at every clk_half edge.
  always_ff @(posedge clk_half) begin
    if (half_reset_n && acc_reading) begin
      accumulators_held : assert (rep_valid == '0 && !rep_clear);
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================
  logic                                  request_toggle;
  logic [7:0]                            request_command;
  logic [7:0]                            request_address;
  logic [15:0]                           request_data;
  logic                                  acknowledge_toggle;
  logic [2:0]                            response_status;
  logic [15:0]                           response_data;
  logic                                  ring_error_toggle;

  timc_ring u_ring (
    .clk_ring_root          (clk_ring_root),
    .ring_reset_n           (ring_reset_n),
    .ring_link_reset_n_ring (ring_link_reset_n_ring),
    .ring_in_data           (ring_in_data),
    .ring_in_valid          (ring_in_valid),
    .ring_out_data          (ring_out_data),
    .ring_out_valid         (ring_out_valid),
    .request_toggle         (request_toggle),
    .request_command        (request_command),
    .request_address        (request_address),
    .request_data           (request_data),
    .acknowledge_toggle     (acknowledge_toggle),
    .response_status        (response_status),
    .response_data          (response_data),
    .ring_error_toggle      (ring_error_toggle)
  );

  timc_regs u_regs (
    .clk_qtr               (clk_qtr),
    .qtr_reset_n           (qtr_reset_n),
    .ring_link_reset_n_qtr (ring_link_reset_n_qtr),
    .scan_en               (scan_en),
    .request_toggle        (request_toggle),
    .request_command       (request_command),
    .request_address       (request_address),
    .request_data          (request_data),
    .acknowledge_toggle    (acknowledge_toggle),
    .response_status       (response_status),
    .response_data         (response_data),
    .ring_error_toggle     (ring_error_toggle),
    .capture_busy          (capture_busy),
    .replay_busy           (replay_busy),
    .filled_mask           (filled_mask),
    .last_result           (last_result),
    .last_lag              (last_lag),
    .last_excitation       (last_excitation),
    .last_level            (last_level),
    .freeze_toggle         (freeze_toggle),
    .level_toggle          (level_toggle),
    .repeat_toggle         (repeat_toggle),
    .discard_toggle        (discard_toggle),
    .ignored_toggle        (ignored_toggle),
    .engine_busy           (engine_busy),
    .pending               (pending),
    .tap_locked            (tap_locked),
    .update_pulse          (update_pulse),
    .hold_pulse            (hold_pulse),
    .tap_read_data         (tap_read_data),
    .phi                   (phi),
    .delay                 (delay),
    .mu                    (mu),
    .exc_threshold         (exc_threshold),
    .exc_min               (exc_min),
    .lag_margin            (lag_margin),
    .level_tol             (level_tol),
    .bank_set              (bank_set),
    .auto_commit           (auto_commit),
    .tap_index             (tap_index),
    .tap_write             (tap_write),
    .tap_write_data        (tap_write_data),
    .capture_toggle        (capture_toggle),
    .clear_toggle          (clear_toggle),
    .commit_toggle         (commit_toggle),
    .swap_toggle           (swap_toggle),
    .store_toggle          (store_toggle),
    .load_toggle           (load_toggle)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  timc_lane u_lane0 (
    .clk_dac      (clk_dac_free),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .rst_dac_n    (dac_reset_n),
    .rst_half_n   (half_reset_n),
    .rst_qtr_n    (qtr_reset_n),
    .win_data     (window_data[0]),
    .win_valid    (window_valid[0]),
    .out_data     (lane_data[0]),
    .out_valid    (lane_valid[0]),
    .coef_data    (coef_data[0]),
    .coef_index   (coef_index),
    .coef_write   (coef_write),
    .coef_swap    (coef_swap),
    .rep_valid    (rep_valid[0]),
    .rep_clear    (rep_clear),
    .rep_phase    (rep_phase[0]),
    .rep_residual (rep_residual[0]),
    .rep_sign     (rep_sign[0]),
    .acc_tap      (acc_tap),
    .acc_data     (acc_data[0]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  timc_lane u_lane1 (
    .clk_dac      (clk_dac_free),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .rst_dac_n    (dac_reset_n),
    .rst_half_n   (half_reset_n),
    .rst_qtr_n    (qtr_reset_n),
    .win_data     (window_data[1]),
    .win_valid    (window_valid[1]),
    .out_data     (lane_data[1]),
    .out_valid    (lane_valid[1]),
    .coef_data    (coef_data[1]),
    .coef_index   (coef_index),
    .coef_write   (coef_write),
    .coef_swap    (coef_swap),
    .rep_valid    (rep_valid[1]),
    .rep_clear    (rep_clear),
    .rep_phase    (rep_phase[1]),
    .rep_residual (rep_residual[1]),
    .rep_sign     (rep_sign[1]),
    .acc_tap      (acc_tap),
    .acc_data     (acc_data[1]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  timc_lane u_lane2 (
    .clk_dac      (clk_dac_free),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .rst_dac_n    (dac_reset_n),
    .rst_half_n   (half_reset_n),
    .rst_qtr_n    (qtr_reset_n),
    .win_data     (window_data[2]),
    .win_valid    (window_valid[2]),
    .out_data     (lane_data[2]),
    .out_valid    (lane_valid[2]),
    .coef_data    (coef_data[2]),
    .coef_index   (coef_index),
    .coef_write   (coef_write),
    .coef_swap    (coef_swap),
    .rep_valid    (rep_valid[2]),
    .rep_clear    (rep_clear),
    .rep_phase    (rep_phase[2]),
    .rep_residual (rep_residual[2]),
    .rep_sign     (rep_sign[2]),
    .acc_tap      (acc_tap),
    .acc_data     (acc_data[2]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  timc_lane u_lane3 (
    .clk_dac      (clk_dac_free),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .rst_dac_n    (dac_reset_n),
    .rst_half_n   (half_reset_n),
    .rst_qtr_n    (qtr_reset_n),
    .win_data     (window_data[3]),
    .win_valid    (window_valid[3]),
    .out_data     (lane_data[3]),
    .out_valid    (lane_valid[3]),
    .coef_data    (coef_data[3]),
    .coef_index   (coef_index),
    .coef_write   (coef_write),
    .coef_swap    (coef_swap),
    .rep_valid    (rep_valid[3]),
    .rep_clear    (rep_clear),
    .rep_phase    (rep_phase[3]),
    .rep_residual (rep_residual[3]),
    .rep_sign     (rep_sign[3]),
    .acc_tap      (acc_tap),
    .acc_data     (acc_data[3]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  // The top's four chains are stitched after placement, so their outputs
  // are tied low here and scan_in[11:8] has no load before stitching.
  assign scan_out[11:8] = 4'd0;

endmodule
