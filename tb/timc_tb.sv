// ============================================================================
// timc_tb.sv  Self-checking top-level testbench of the precorrector
// ============================================================================

`timescale 1ns/1ps

module timc_tb;

  import timc_tb_pkg::*;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================
  logic         clk_dac        = 1'b0;
  logic         clk_obs        = 1'b0;
  logic         clk_ring       = 1'b0;
  logic         scan_clk       = 1'b0;
  logic         rst_dac_n      = 1'b0;
  logic         rst_obs_n      = 1'b0;
  logic         rst_ring_n     = 1'b0;
  logic         scan_mode      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [11:0]  scan_in        = '0;
  logic [11:0]  scan_out;

  logic [111:0] in_data;
  logic         in_valid;
  logic [111:0] dac_data;
  logic         dac_frame;
  logic [63:0]  obs_data;
  logic         obs_valid;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  // ===========================================================================
  // Design
  // ===========================================================================
  timc dut (
    .clk_dac        (clk_dac),
    .rst_dac_n      (rst_dac_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .dac_data       (dac_data),
    .dac_frame      (dac_frame),
    .clk_obs        (clk_obs),
    .rst_obs_n      (rst_obs_n),
    .obs_data       (obs_data),
    .obs_valid      (obs_valid),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bench parts
  // ===========================================================================
  timc_tb_source source (
    .clock    (clk_dac),
    .in_data  (in_data),
    .in_valid (in_valid)
  );

  timc_tb_scoreboard scoreboard (
    .clock     (clk_dac),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .dac_data  (dac_data),
    .dac_frame (dac_frame)
  );

  timc_tb_plant plant (
    .clock_dac (clk_dac),
    .clock_obs (clk_obs),
    .dac_data  (dac_data),
    .obs_data  (obs_data),
    .obs_valid (obs_valid)
  );

  timc_tb_ring ring (
    .clock          (clk_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // clk_obs is twice the clk_dac period with a fixed offset, so the
  // observation lag stays put within a block. clk_ring runs 0.7% slow to
  // sweep its phase against the other clocks.
  real period_ns     = 1.0;
  real ring_period   = 10.07;
  real obs_offset    = 0.3;
  bit  clocks_ready  = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clocks_ready = 1;
    fork
      forever #(period_ns / 2.0) clk_dac = ~clk_dac;
      begin
        #(obs_offset * period_ns);
        forever #(period_ns) clk_obs = ~clk_obs;
      end
      begin
        #(3.7);
        forever #(ring_period / 2.0) clk_ring = ~clk_ring;
      end
    join
  end

  // ===========================================================================
  // Run bookkeeping
  // ===========================================================================
  string test_name = "workload";
  int    errors    = 0;
  int    taps      = 6;
  real   watchdog_ns = 100000.0;
  int    wanted [0:7][0:7];

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime, message);
  endtask

  task automatic note(string message);
    $display("NOTE %s at %0.1f ns: %s", test_name, $realtime, message);
  endtask

  function automatic int total_errors();
    return errors + scoreboard.errors + ring.errors;
  endfunction

  initial begin
    real limit;
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL %s: watchdog at %0.1f ns", test_name, $realtime);
        $finish;
      end
    end
  end

  task automatic finish_run();
    if (scoreboard.latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", scoreboard.latency_maximum);
      if (scoreboard.latency_minimum != scoreboard.latency_maximum)
        fail($sformatf("latency varies from %0d to %0d cycles", scoreboard.latency_minimum,
                       scoreboard.latency_maximum));
      if (scoreboard.latency_maximum != LATENCY)
        fail($sformatf("latency is %0d cycles, not %0d", scoreboard.latency_maximum, LATENCY));
    end
    $display("NOTE %s: %0d words checked, %0d bench, %0d output, %0d ring errors", test_name,
             scoreboard.words_checked, errors, scoreboard.errors, ring.errors);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s with %0d errors", test_name, total_errors());
    $finish;
  endtask

  // ===========================================================================
  // Clock waits
  // ===========================================================================
  task automatic dac_cycles(int count);
    repeat (count)
      @(negedge clk_dac);
  endtask

  task automatic ring_cycles(int count);
    repeat (count)
      @(negedge clk_ring);
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================
  task automatic write_register(logic [7:0] address, logic [15:0] data);
    int         status;
    logic [15:0] echo;
    bit         answered;
    ring.access(COMMAND_WRITE, address, data, status, echo, answered);
    if (!answered)
      fail($sformatf("no response to a write of %h at %h", data, address));
    else if (status != STATUS_DONE)
      fail($sformatf("write of %h at %h answered with status %0d", data, address, status));
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] data);
    int  status;
    bit  answered;
    ring.access(COMMAND_READ, address, 16'h0000, status, data, answered);
    if (!answered)
      fail($sformatf("no response to a read at %h", address));
    else if (status != STATUS_DONE)
      fail($sformatf("read at %h answered with status %0d", address, status));
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] value, string context_text);
    logic [15:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", context_text, address, data, value));
  endtask

  // Waits until COMMAND reads no pending request
  task automatic wait_commands();
    logic [15:0] pending;
    for (int i = 0; i < 200; i++) begin
      read_register(REG_COMMAND, pending);
      if (pending == 16'h0000)
        return;
    end
    fail("COMMAND requests still pending after 200 reads");
  endtask

  task automatic write_tap(int phase, int tap, int value);
    write_register(REG_TAP_INDEX, 16'(phase * 8 + tap));
    write_register(REG_TAP_DATA, 16'(value));
  endtask

  task automatic read_tap(int phase, int tap, output int value);
    logic [15:0] data;
    write_register(REG_TAP_INDEX, 16'(phase * 8 + tap));
    read_register(REG_TAP_DATA, data);
    value = coefficient_of(data);
  endtask

  task automatic read_all_taps(output int values [0:7][0:7]);
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        values[p][t] = 0;
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < taps; t++)
        read_tap(p, t, values[p][t]);
  endtask

  // Writes the master taps, commits and swaps, with the scoreboard expecting
  // one switch point
  task automatic load_set(int values [0:7][0:7], bit only_changed);
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < taps; t++)
        if (!only_changed || values[p][t] != scoreboard.coefficient[0][p][t])
          write_tap(p, t, values[p][t]);
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        scoreboard.set_coefficient(1, p, t, t < taps ? values[p][t] : 0);
    scoreboard.open_swap();
    write_register(REG_COMMAND, DO_COMMIT | DO_SWAP);
    wait_commands();
    dac_cycles(2 * LATENCY);
    scoreboard.close_swap();
  endtask

  // ===========================================================================
  // Coefficient sets
  // ===========================================================================
  function automatic int draw(int limit);
    return int'($urandom % (2 * limit + 1)) - limit;
  endfunction

  task automatic random_set(int limit, output int values [0:7][0:7]);
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        values[p][t] = (t < taps) ? draw(limit) : 0;
  endtask

  task automatic extreme_set(output int values [0:7][0:7]);
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        values[p][t] = (t >= taps) ? 0 : (($urandom % 2) ? 32767 : -32768);
  endtask

  // ===========================================================================
  // Start and resets
  // ===========================================================================
  task automatic power_up();
    source.valid_mode = source.VALID_OFF;
    rst_dac_n  = 1'b0;
    rst_obs_n  = 1'b0;
    rst_ring_n = 1'b0;

    // Outputs are judged only once reset has acted
    dac_cycles(4);
    scoreboard.reset_asserted();
    scoreboard.enabled = 1;
    ring_cycles(4);
    ring.monitoring = 1;
    ring_cycles(6);

    @(negedge clk_dac);
    rst_dac_n = 1'b1;
    scoreboard.reset_released();
    @(negedge clk_obs);
    rst_obs_n = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_cycles(8);

    read_identity();
  endtask

  task automatic read_identity();
    logic [15:0] data;
    read_register(REG_ID, data);
    if (data !== 16'h7C01)
      fail($sformatf("ID reads %h", data));
    read_register(REG_CONFIG, data);
    taps = int'(data[2:0]);
    if (taps < 4 || taps > 7) begin
      fail($sformatf("CONFIG gives %0d taps", taps));
      taps = 6;
    end
    scoreboard.taps = taps;
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================
  task automatic traffic(int cycles, int amplitude);
    source.kind       = source.KIND_UNIFORM;
    source.amplitude  = amplitude;
    source.valid_mode = source.VALID_ON;
    dac_cycles(cycles);
  endtask

  task automatic mute(int cycles);
    source.valid_mode = source.VALID_OFF;
    dac_cycles(cycles);
  endtask

  // ===========================================================================
  // Test workload
  // ===========================================================================
  task automatic test_workload();
    real start_ns;
    real end_ns;
    int  frames;
    int  span;

    watchdog_ns = 60000.0;
    random_set(4096, wanted);
    load_set(wanted, 0);

    start_ns = $realtime;
    traffic(5000, SAMPLE_MAX);
    mute(3 * LATENCY);
    end_ns = $realtime;

    frames = scoreboard.frames;
    span   = scoreboard.last_frame_cycle - scoreboard.first_frame_cycle + 1;
    if (frames < 5000 || span <= 0)
      fail($sformatf("only %0d valid words reached the output", frames));
    else
      $display("FIGURE samples_per_cycle %0.3f", 8.0 * frames / span);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
  endtask

  // ===========================================================================
  // Test mute
  // ===========================================================================
  task automatic test_mute();
    real busy_start;
    real busy_end;
    real mute_start;
    real mute_end;

    watchdog_ns = 60000.0;
    random_set(4096, wanted);
    load_set(wanted, 0);

    busy_start = $realtime;
    traffic(3000, SAMPLE_MAX);
    busy_end = $realtime;
    source.valid_mode = source.VALID_OFF;
    dac_cycles(3 * LATENCY);

    mute_start = $realtime;
    dac_cycles(3000);
    mute_end = $realtime;
    if (scoreboard.last_frame_cycle >= scoreboard.cycle - 3000)
      fail("dac_frame was high during the mute");

    traffic(500, SAMPLE_MAX);
    mute(3 * LATENCY);

    $display("FIGURE busy_start_ns %0.1f", busy_start);
    $display("FIGURE busy_end_ns %0.1f", busy_end);
    $display("FIGURE mute_start_ns %0.1f", mute_start);
    $display("FIGURE mute_end_ns %0.1f", mute_end);
  endtask

  // ===========================================================================
  // Test bursts
  // ===========================================================================
  task automatic test_bursts();
    int starts;

    watchdog_ns = 60000.0;
    random_set(4096, wanted);
    load_set(wanted, 0);

    source.kind      = source.KIND_UNIFORM;
    source.amplitude = SAMPLE_MAX;

    // Short bursts and gaps
    source.set_bursts(1, 4, 1, 4);
    dac_cycles(1500);

    // Gaps about the pipeline depth
    source.set_bursts(1, 30, 8, 14);
    dac_cycles(1500);

    // Mutes longer than the pipeline
    source.set_bursts(20, 300, 2 * LATENCY, 200);
    dac_cycles(4000);
    mute(400);

    // First word with the rising in_valid after a long mute
    @(negedge clk_dac);
    source.valid_mode = source.VALID_ON;
    dac_cycles(1);
    source.valid_mode = source.VALID_OFF;
    dac_cycles(3 * LATENCY);

    starts = scoreboard.latency_count;
    if (starts < 200)
      fail($sformatf("only %0d burst starts were checked", starts));
    note($sformatf("%0d burst starts checked", starts));
  endtask

  // ===========================================================================
  // Test saturate
  // ===========================================================================
  task automatic test_saturate();
    watchdog_ns = 60000.0;
    extreme_set(wanted);
    load_set(wanted, 0);

    source.kind       = source.KIND_EXTREME;
    source.valid_mode = source.VALID_ON;
    dac_cycles(1500);
    source.set_bursts(1, 6, 1, 3);
    dac_cycles(1000);
    mute(3 * LATENCY);

    // Largest sums of either sign
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        wanted[p][t] = (t < taps) ? 32767 : 0;
    load_set(wanted, 1);
    source.valid_mode = source.VALID_ON;
    dac_cycles(800);
    mute(3 * LATENCY);

    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        wanted[p][t] = (t < taps) ? -32768 : 0;
    load_set(wanted, 1);
    source.valid_mode = source.VALID_ON;
    dac_cycles(800);
    mute(3 * LATENCY);

    if (scoreboard.saturated_high < 100 || scoreboard.saturated_low < 100)
      fail($sformatf("saturation reached %0d times high and %0d low", scoreboard.saturated_high,
                     scoreboard.saturated_low));
    note($sformatf("outputs at full scale: %0d high, %0d low", scoreboard.saturated_high,
                   scoreboard.saturated_low));
  endtask

  // ===========================================================================
  // Test swap
  // ===========================================================================
  task automatic test_swap();
    int first_seen;
    int last_seen;
    int switches;

    watchdog_ns = 200000.0;
    random_set(2048, wanted);
    load_set(wanted, 0);
    traffic(300, SAMPLE_MAX);
    source.valid_mode = source.VALID_OFF;
    dac_cycles(3 * LATENCY);

    // Commit and swap during a mute
    for (int p = 0; p < PHASES; p++)
      wanted[p][taps / 2] = wanted[p][taps / 2] + (wanted[p][taps / 2] < 0 ? 12000 : -12000);
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < taps; t++)
        write_tap(p, t, wanted[p][t]);
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        scoreboard.set_coefficient(1, p, t, t < taps ? wanted[p][t] : 0);
    write_register(REG_COMMAND, DO_COMMIT | DO_SWAP);
    wait_commands();
    dac_cycles(200);
    scoreboard.close_swap();
    traffic(300, SAMPLE_MAX);
    source.valid_mode = source.VALID_OFF;
    dac_cycles(3 * LATENCY);

    // Swaps against short bursts
    first_seen = 0;
    last_seen  = 0;
    switches   = 0;
    for (int i = 0; i < 12; i++) begin
      if (i % 2 == 0)
        source.set_bursts(1, 1, 1, 1);
      else
        source.set_bursts(2, 5, 1, 3);
      for (int p = 0; p < PHASES; p++)
        wanted[p][taps / 2] = wanted[p][taps / 2] + (wanted[p][taps / 2] < 0 ? 12000 : -12000);
      load_set(wanted, 1);
      if (scoreboard.swap_seen) begin
        switches++;
        first_seen += scoreboard.swap_first;
        last_seen  += scoreboard.swap_last;
      end
    end
    source.valid_mode = source.VALID_OFF;
    dac_cycles(3 * LATENCY);

    note($sformatf("%0d switch points seen, %0d at a burst's first word, %0d at its last", switches,
                   first_seen, last_seen));
    if (switches < 10 || first_seen == 0 || last_seen == 0)
      fail("swaps did not land on both the first and the last word of a burst");
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    wait (clocks_ready);
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        wanted[p][t] = 0;

    power_up();
    case (test_name)
      "workload": test_workload();
      "mute":     test_mute();
      "bursts":   test_bursts();
      "saturate": test_saturate();
      "swap":     test_swap();
      default:    fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
