// ============================================================================
// timc_lane_tb.sv  Lane testbench for the FIR gate and coefficients
// ============================================================================

`timescale 1ns/1ps

module timc_lane_tb;

  import timc_pkg::*;

  localparam int LATENCY     = 6;
  localparam int SAMPLE_MAX  = 8191;
  localparam int SAMPLE_MIN  = -8192;
  localparam int WORD_SLOTS  = COEF_WORD_BITS / COEF_BITS;
  localparam int PHASE_SLOTS = COEF_SLOTS / 2;

  // ===========================================================================
  // Ports of the lane
  // ===========================================================================
  logic                       clk_dac      = 1'b0;
  logic                       clk_half     = 1'b0;
  logic                       clk_qtr      = 1'b0;
  logic                       rst_dac_n    = 1'b0;
  logic                       rst_half_n   = 1'b0;
  logic                       rst_qtr_n    = 1'b0;
  logic [WINDOW_BITS-1:0]     win_data     = '0;
  logic                       win_valid    = 1'b0;
  logic [2*SAMPLE_BITS-1:0]   out_data;
  logic                       out_valid;
  logic [COEF_WORD_BITS-1:0]  coef_data    = '0;
  logic [1:0]                 coef_index   = '0;
  logic                       coef_write   = 1'b0;
  logic                       coef_swap    = 1'b0;
  logic                       rep_valid    = 1'b0;
  logic                       rep_clear    = 1'b0;
  logic [1:0]                 rep_phase    = '0;
  logic [2*RESIDUAL_BITS-1:0] rep_residual = '0;
  logic [2*TAPS-1:0]          rep_sign     = '0;
  logic [2:0]                 acc_tap      = '0;
  logic [2*ACC_BITS-1:0]      acc_data;
  logic                       scan_mode    = 1'b0;
  logic                       scan_en      = 1'b0;
  logic [1:0]                 scan_in      = '0;
  logic [1:0]                 scan_out;

  // ===========================================================================
  // Design
  // ===========================================================================
  timc_lane dut (
    .clk_dac      (clk_dac),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .rst_dac_n    (rst_dac_n),
    .rst_half_n   (rst_half_n),
    .rst_qtr_n    (rst_qtr_n),
    .win_data     (win_data),
    .win_valid    (win_valid),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .coef_data    (coef_data),
    .coef_index   (coef_index),
    .coef_write   (coef_write),
    .coef_swap    (coef_swap),
    .rep_valid    (rep_valid),
    .rep_clear    (rep_clear),
    .rep_phase    (rep_phase),
    .rep_residual (rep_residual),
    .rep_sign     (rep_sign),
    .acc_tap      (acc_tap),
    .acc_data     (acc_data),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // clk_half and clk_qtr pass the high phase of every second and fourth
  // clk_dac cycle, as the top's divider gates do, so all rising edges align.
  real period_ns   = 1.0;
  real watchdog_ns = 200000.0;
  int  dac_count   = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk_dac  = 1'b1;
      clk_half = dac_count % 2 == 0;
      clk_qtr  = dac_count % 4 == 0;
      #(period_ns / 2.0);
      clk_dac  = 1'b0;
      clk_half = 1'b0;
      clk_qtr  = 1'b0;
      dac_count++;
    end
  end

  initial begin
    #(watchdog_ns);
    $display("ERROR watchdog at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // ===========================================================================
  // Reference
  // ===========================================================================
  // Shadow and active sets as the Interface and Register Map, section 3.1,
  // defines them, and the corrected samples of the Specification, section 2.
  logic signed [COEF_BITS-1:0] shadow_model [2][TAPS];
  logic signed [COEF_BITS-1:0] active_model [2][TAPS];
  logic [2*SAMPLE_BITS-1:0]    expected     [LATENCY];
  logic [LATENCY-1:0]          words        = '0;
  logic                        armed        = 1'b0;
  int                          reset_cycles = 0;
  int                          errors       = 0;
  int                          checked      = 0;
  int                          held         = 0;
  int                          passed       = 0;

  function automatic logic [2*SAMPLE_BITS-1:0] correct(logic [WINDOW_BITS-1:0] window,
                                                     logic signed [COEF_BITS-1:0] set [2][TAPS]);
    logic [2*SAMPLE_BITS-1:0] result;
    longint sum;
    longint sample;
    for (int q = 0; q < 2; q++) begin
      sum = 0;
      for (int t = 0; t < TAPS; t++)
        sum += longint'(set[q][t]) * longint'($signed(window[SAMPLE_BITS*(q + t) +: SAMPLE_BITS]));
      sample = longint'($signed(window[SAMPLE_BITS*(q + CENTRE) +: SAMPLE_BITS]))
             + ((sum + (longint'(1) << (COEF_FRACTION - 1))) >>> COEF_FRACTION);
      if (sample > SAMPLE_MAX) sample = SAMPLE_MAX;
      if (sample < SAMPLE_MIN) sample = SAMPLE_MIN;
      result[SAMPLE_BITS*q +: SAMPLE_BITS] = SAMPLE_BITS'(sample);
    end
    return result;
  endfunction

  always @(posedge clk_qtr) begin
    for (int slot = 0; slot < COEF_SLOTS; slot++) begin
      if (slot % PHASE_SLOTS < TAPS) begin
        if (rst_qtr_n !== 1'b1)
          shadow_model[slot / PHASE_SLOTS][slot % PHASE_SLOTS] <= '0;
        else if (coef_write && coef_index == 2'(slot / WORD_SLOTS))
          shadow_model[slot / PHASE_SLOTS][slot % PHASE_SLOTS] <= coef_data[COEF_BITS*(slot % WORD_SLOTS) +: COEF_BITS];
      end
    end
  end

  always @(posedge clk_dac) begin
    if (rst_dac_n !== 1'b1) begin
      for (int q = 0; q < 2; q++)
        for (int t = 0; t < TAPS; t++)
          active_model[q][t] <= '0;
      words        <= '0;
      armed        <= rst_dac_n === 1'b0;
      reset_cycles <= reset_cycles < LATENCY ? reset_cycles + 1 : reset_cycles;
    end else begin
      if (coef_swap)
        active_model <= shadow_model;
      if (coef_swap)
        expected[0] <= correct(win_data, shadow_model);
      else
        expected[0] <= correct(win_data, active_model);
      for (int stage = 1; stage < LATENCY; stage++)
        expected[stage] <= expected[stage - 1];
      words        <= {words[LATENCY-2:0], win_valid === 1'b1};
      reset_cycles <= 0;
    end
  end

  // ===========================================================================
  // Corrected words
  // ===========================================================================
  always @(posedge clk_dac) begin
    if (armed && rst_dac_n === 1'b1 && words[LATENCY-1]) begin
      checked++;
      if (out_data !== expected[LATENCY-1]) begin
        errors++;
        $error("out_data is %h, expected %h (Specification, section 2)", out_data, expected[LATENCY-1]);
      end
    end
  end

  // ===========================================================================
  // Output valid
  // ===========================================================================
  // Interface and Register Map, section 3.1
  a_out_valid: assert property (
    @(posedge clk_dac) armed |-> out_valid === words[LATENCY-1]
  ) else begin
    errors++;
    $error("out_valid is %b, expected %b (Interface and Register Map, section 3.1)",
           out_valid, words[LATENCY-1]);
  end

  // ===========================================================================
  // FIR gate closed with no valid word left
  // ===========================================================================
  // Specification section 6.7, Interface and Register Map section 3.2. A
  // closed gate clocks no FIR register, so out_data must hold. Windows of
  // invalid words are random here, so a gate left open shows at once.
  a_fir_gate_closed: assert property (
    @(posedge clk_dac) armed && rst_dac_n === 1'b1 && win_valid === 1'b0 && words == '0 |=> $stable(out_data)
  ) else begin
    errors++;
    $error("out_data changed from %h to %h with no valid word in the FIR, so its clock gate was open (Specification, section 6.7)",
           $past(out_data), out_data);
  end

  always @(posedge clk_dac)
    if (armed && rst_dac_n === 1'b1 && win_valid === 1'b0 && words == '0)
      held++;

  // ===========================================================================
  // FIR gate open in reset
  // ===========================================================================
  // Specification sections 2 and 6.7, Interface and Register Map sections
  // 3.2 and 10. The reset zeroes the active set and keeps the gate open, so
  // after LATENCY reset cycles out_data holds the two through samples of the
  // window presented LATENCY cycles before.
  logic [2*SAMPLE_BITS-1:0] centre;

  assign centre = win_data[SAMPLE_BITS*CENTRE +: 2*SAMPLE_BITS];

  a_fir_gate_reset: assert property (
    @(posedge clk_dac) reset_cycles >= LATENCY && !$isunknown($past(centre, LATENCY)) |-> out_data === $past(centre, LATENCY)
  ) else begin
    errors++;
    $error("out_data is %h in reset, expected %h, so the FIR clock gate was closed (Specification, section 6.7)",
           out_data, $past(centre, LATENCY));
  end

  always @(posedge clk_dac)
    if (reset_cycles >= LATENCY)
      passed++;

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  task automatic qtr_cycle();
    @(posedge clk_qtr);
    @(negedge clk_dac);
  endtask

  function automatic logic [WINDOW_BITS-1:0] random_window();
    logic [WINDOW_BITS-1:0] window;
    for (int j = 0; j < WINDOW; j++)
      window[SAMPLE_BITS*j +: SAMPLE_BITS] = SAMPLE_BITS'($urandom);
    return window;
  endfunction

  function automatic logic [COEF_WORD_BITS-1:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // One clk_dac cycle of traffic, with a new window whether valid or not
  task automatic present(logic valid);
    win_valid = valid;
    win_data  = random_window();
    @(negedge clk_dac);
  endtask

  task automatic mute(int cycles);
    repeat (cycles) present(1'b0);
  endtask

  task automatic burst(int cycles);
    repeat (cycles) present(1'b1);
  endtask

  task automatic traffic(int bursts, int longest_gap);
    repeat (bursts) begin
      burst(1 + $urandom % 12);
      mute(1 + $urandom % longest_gap);
    end
  endtask

  task automatic swap();
    coef_swap = 1'b1;
    @(negedge clk_dac);
    coef_swap = 1'b0;
  endtask

  // ===========================================================================
  // Coefficient port
  // ===========================================================================
  // Runs beside the traffic. A load writes shadow words in a random order,
  // some skipped and some twice, and then swaps. In reset every clk_qtr edge
  // carries a write, to reset_word if it is set, which the lane must ignore.
  // The port moves a little after the clk_dac falling edge, so that a reset
  // released there is seen first.
  int load_words   = 0;
  bit load_swap    = 1'b0;
  bit reset_writes = 1'b0;
  int reset_word   = -1;

  task automatic load(int count);
    load_words = count;
    load_swap  = 1'b1;
  endtask

  initial forever begin
    qtr_cycle();
    #(period_ns / 8.0);
    if (reset_writes || load_words > 0) begin
      coef_write = 1'b1;
      coef_index = reset_writes && reset_word >= 0 ? 2'(reset_word) : 2'($urandom);
      coef_data  = random_word();
      if (!reset_writes)
        load_words--;
    end else begin
      coef_write = 1'b0;
      coef_data  = random_word();
      if (load_swap && rst_dac_n) begin
        load_swap = 1'b0;
        @(negedge clk_dac);
        swap();
      end
    end
  end

  // ===========================================================================
  // Resets
  // ===========================================================================
  // All three resets, released together after a clk_qtr edge. Windows and
  // valid windows go on throughout and must be ignored.
  task automatic reset_pulse(int cycles);
    rst_dac_n    = 1'b0;
    rst_half_n   = 1'b0;
    rst_qtr_n    = 1'b0;
    reset_writes = 1'b1;
    repeat (cycles) present($urandom % 4 == 0);
    qtr_cycle();
    rst_dac_n    = 1'b1;
    rst_half_n   = 1'b1;
    rst_qtr_n    = 1'b1;
    reset_writes = 1'b0;
    win_valid    = 1'b0;
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  string test_name = "gate";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("RUN %s", test_name);

    // Power-up
    reset_pulse(24);
    mute(8);

    // Loads under traffic, swaps in bursts and in mutes
    repeat (12) begin
      load(2 + $urandom % 5);
      traffic(8, 14);
    end

    // Loads and swaps during long mutes
    repeat (8) begin
      mute(12 + $urandom % 8);
      load(4);
      mute(40);
      burst(3);
    end

    // Reset in traffic, then the zero set that it leaves
    traffic(3, 4);
    burst(4);
    reset_pulse(16 + $urandom % 24);
    mute(4);
    swap();
    traffic(20, 10);

    // Reset with the pipeline empty, in a mute
    load(4);
    traffic(6, 10);
    mute(20);
    reset_pulse(12 + $urandom % 20);
    mute(12);
    swap();
    traffic(20, 10);

    // Resets that meet a write to each shadow word on their last clk_qtr edge
    for (int word = 0; word < 4; word++) begin
      load(4);
      traffic(4, 10);
      reset_word = word;
      reset_pulse(8 + $urandom % 8);
      reset_word = -1;
      mute(4);
      swap();
      traffic(4, 10);
    end

    // Last words out
    mute(20);
    $display("words checked %0d, cycles with the FIR gate closed %0d, reset cycles checked %0d",
             checked, held, passed);
    if (errors == 0 && checked > 0 && held > 0 && passed > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
