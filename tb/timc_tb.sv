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
    ring.period_ns = ring_period;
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

  // ===========================================================================
  // Vectors of the reference model
  // ===========================================================================
  localparam int SET_WORDS = 256;

  logic [15:0]  fir_coefficients [0:7*64-1];
  logic [112:0] fir_expected     [0:7*SET_WORDS-1];
  logic [111:0] adapt_words      [0:15];
  int           adapt_length     = 0;
  logic [15:0]  adapt_plant      [0:15];
  logic [15:0]  adapt_expected   [0:3+5*66-1];

  int vector_taps     = 0;
  bit vector_checking = 0;
  int vector_first    = 0;
  int vector_last     = 0;
  int vector_words    = 0;

  initial begin
    $readmemh("tests/cases/fir_coef.hex", fir_coefficients);
    $readmemh("tests/cases/fir_in.hex", source.playback);
    $readmemh("tests/cases/fir_out.hex", fir_expected);
    for (int w = 0; w < 16; w++)
      adapt_words[w] = '1;
    $readmemh("tests/cases/adapt_in.hex", adapt_words);
    while (adapt_length < 16 && adapt_words[adapt_length] !== '1)
      adapt_length++;
    $readmemh("tests/cases/adapt_plant.hex", adapt_plant);
    $readmemh("tests/cases/adapt_expect.hex", adapt_expected);

    // Set 6 has a nonzero coefficient on every tap the vectors were made for
    for (int t = 0; t < TAP_SLOTS; t++)
      if (fir_coefficients[64 * 6 + t] != 16'h0000)
        vector_taps++;
  end

  // The vector on line i is due at dac_data LATENCY cycles after its input
  always @(negedge clk_dac) begin
    int line;
    line = scoreboard.cycle - LATENCY - source.play_start;
    if (vector_checking && line >= vector_first && line <= vector_last) begin
      vector_words++;
      if ({dac_frame, dac_data} !== fir_expected[line])
        fail($sformatf("vector line %0d: dac_frame %b dac_data %h, expected %h", line, dac_frame, dac_data,
                       fir_expected[line]));
    end
  end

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

  // Commits and swaps the given rounded taps, with the scoreboard expecting
  // one switch point
  task automatic swap_to(int values [0:7][0:7]);
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        scoreboard.set_coefficient(1, p, t, t < taps ? values[p][t] : 0);
    scoreboard.open_swap();
    write_register(REG_COMMAND, DO_COMMIT | DO_SWAP);
    wait_commands();
    dac_cycles(2 * LATENCY);
    scoreboard.close_swap();
  endtask

  task automatic load_set(int values [0:7][0:7], bit only_changed);
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < taps; t++)
        if (!only_changed || values[p][t] != scoreboard.coefficient[0][p][t])
          write_tap(p, t, values[p][t]);
    swap_to(values);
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
    watchdog_ns = 400000.0;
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

    // Model vectors at the rails and at rounding ties
    play_vectors(3, 1);
    play_vectors(4, 1);
    play_vectors(5, 1);

    // Master taps that would leave their range hold in every phase
    hold_sweep();
  endtask

  task automatic hold_sweep();
    int          earlier [0:7][0:7];
    int          later   [0:7][0:7];
    int          gain   [0:7];
    int          slope  [0:7];
    int          held;
    logic [15:0] data;
    logic [15:0] count;

    set_capture();
    for (int p = 0; p < PHASES; p++) begin
      gain[p]  = (p % 2 == 0) ? 16 : -16;
      slope[p] = 0;
      for (int t = 0; t < TAP_SLOTS; t++)
        wanted[p][t] = 0;
    end
    set_plant(gain, slope);
    load_set(wanted, 1);
    write_register(REG_MU, 16'd0);
    read_register(REG_HOLD_COUNT, count);
    read_all_taps(earlier);
    sweep(6000, "sweep with MU 0");
    read_register(REG_HOLD_COUNT, data);
    read_all_taps(later);

    held = 0;
    for (int t = 0; t < taps; t++) begin
      int moved;
      int total;
      moved = 0;
      total = 0;
      for (int p = 0; p < PHASES; p++) begin
        if (later[p][t] != earlier[p][t])
          moved++;
        total += later[p][t] - earlier[p][t];
      end
      if (moved == 0)
        held++;
      else if (magnitude(total) > 4)
        fail($sformatf("tap %0d stepped with a phase sum change of %0d", t, total));
    end
    note($sformatf("MU 0 update held %0d taps, HOLD_COUNT rose by %0d", held, int'(data) - int'(count)));
    if (held == 0 || int'(data) - int'(count) != held)
      fail($sformatf("%0d taps held, HOLD_COUNT rose by %0d", held, int'(data) - int'(count)));
    write_register(REG_MU, 16'd12);
  endtask

  // ===========================================================================
  // Test swap
  // ===========================================================================
  task automatic test_swap();
    int first_seen;
    int last_seen;
    int switches;
    int stored [0:7][0:7];

    watchdog_ns = 400000.0;
    random_set(2048, wanted);
    load_set(wanted, 0);
    stored = wanted;
    bank_command(5, DO_STORE);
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

    // Model vectors of sets 1 and 2 share their input, swapped mid-stream
    play_vectors(1, 1);
    vector_set(2, wanted);
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < taps; t++)
        write_tap(p, t, wanted[p][t]);
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        scoreboard.set_coefficient(1, p, t, wanted[p][t]);
    scoreboard.open_swap();
    fork
      write_register(REG_COMMAND, DO_COMMIT | DO_SWAP);
      begin
        dac_cycles(20);
        source.play(SET_WORDS, 2 * SET_WORDS - 1);
      end
    join
    wait (source.valid_mode == source.VALID_OFF);
    wait_commands();
    dac_cycles(2 * LATENCY);
    scoreboard.close_swap();
    if (!scoreboard.swap_seen)
      fail("the swap from vector set 1 to set 2 showed no switch point");
    play_vectors(2, 0);

    note($sformatf("%0d switch points seen, %0d at a burst's first word, %0d at its last", switches,
                   first_seen, last_seen));
    if (switches < 10 || first_seen == 0 || last_seen == 0)
      fail("swaps did not land on both the first and the last word of a burst");

    // Store to a second set, then load both sets and run each in the data path
    bank_command(9, DO_STORE);
    bank_command(5, DO_LOAD);
    swap_to(stored);
    traffic(200, SAMPLE_MAX);
    mute(3 * LATENCY);
    bank_command(9, DO_LOAD);
    swap_to(wanted);
    traffic(200, SAMPLE_MAX);
    mute(3 * LATENCY);
  endtask

  task automatic bank_command(int set, logic [15:0] command);
    write_register(REG_BANK_SET, 16'(set));
    write_register(REG_COMMAND, command);
    wait_commands();
  endtask

  // ===========================================================================
  // Vector playback
  // ===========================================================================
  task automatic vector_set(int set, output int values [0:7][0:7]);
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        values[p][t] = (t < taps) ? coefficient_of(fir_coefficients[64 * set + 8 * p + t]) : 0;
  endtask

  // Plays one set of the correction vectors with its own coefficients
  task automatic play_vectors(int set, bit load);
    int checked;
    if (taps != vector_taps) begin
      fail($sformatf("the correction vectors are for %0d taps, and CONFIG gives %0d", vector_taps, taps));
      return;
    end
    if (load) begin
      vector_set(set, wanted);
      load_set(wanted, 0);
    end
    checked = vector_words;
    vector_first = SET_WORDS * set;
    vector_last  = SET_WORDS * set + SET_WORDS - 1;
    vector_checking = 1;
    source.play(vector_first, vector_last);
    wait (source.valid_mode == source.VALID_OFF);
    dac_cycles(2 * LATENCY);
    vector_checking = 0;
    if (vector_words - checked != SET_WORDS)
      fail($sformatf("vector set %0d: %0d of %0d words compared", set, vector_words - checked, SET_WORDS));
  endtask

  // ===========================================================================
  // Capture blocks
  // ===========================================================================
  // The plant delay and DELAY put the observed block on lag 0, so that the
  // lag stays within -2 to 2 whatever the divider phase after reset.
  localparam int PLANT_DELAY   = 10;
  localparam int CAPTURE_DELAY = 6;

  int lags_seen [-4:4];

  // Writes of TAP_DATA while a sweep's last block ends its update
  int busy_writes   = 0;
  int busy_attempts = 0;
  int busy_hits     = 0;

  task automatic set_capture();
    plant.delay = PLANT_DELAY;
    write_register(REG_DELAY, 16'(CAPTURE_DELAY));
  endtask

  task automatic set_plant(int gain [0:7], int slope [0:7]);
    for (int p = 0; p < PHASES; p++) begin
      plant_gain[p]  = gain[p];
      plant_slope[p] = slope[p];
    end
  endtask

  task automatic clear_plant();
    for (int p = 0; p < PHASES; p++) begin
      plant_gain[p]  = 0;
      plant_slope[p] = 0;
    end
  endtask

  // Waits until capture, replay and engine are idle with no request pending
  task automatic wait_idle();
    logic [15:0] status;
    ring_cycles(120);
    for (int i = 0; i < 400; i++) begin
      read_register(REG_STATUS, status);
      if (status[2:0] == 3'b000) begin
        wait_commands();
        return;
      end
    end
    fail("capture, replay or engine still busy after 400 reads");
  endtask

  // The update that follows a sweep's last block lasts a few clk_qtr cycles,
  // which no ordinary access can be timed to meet. Tap writes are sent back
  // to back over the whole block instead, starting 37 ns later in each sweep
  // so that the writes of successive sweeps fall at every phase of the update.
  // They go to tap 7, which no phase uses at any tap count.
  task automatic write_while_busy();
    int          status;
    logic [15:0] data;
    bit          answered;
    write_register(REG_TAP_INDEX, 16'h0007);
    #(real'((37 * busy_attempts) % 170));
    busy_attempts++;
    for (int i = 0; i < busy_writes; i++) begin
      ring.access(COMMAND_WRITE, REG_TAP_DATA, 16'h5A5A, status, data, answered);
      if (!answered || (status != STATUS_DONE && status != STATUS_BUSY))
        fail($sformatf("tap write near an update answered %0d with status %0d", answered, status));
      if (status == STATUS_BUSY)
        busy_hits++;
    end
  endtask

  task automatic capture_block(int phi, output int result, output int lag);
    logic [15:0] data;
    write_register(REG_PHI, 16'(phi));
    plant.phi = phi;
    write_register(REG_COMMAND, DO_CAPTURE);
    if (busy_writes > 0 && phi == 3)
      write_while_busy();
    wait_idle();
    read_register(REG_LAST_RESULT, data);
    result = int'(data[2:0]);
    lag    = int'($signed(data[7:4]));
    if (result == RESULT_ACCEPTED)
      lags_seen[lag]++;
  endtask

  task automatic expect_block(int phi, int expected, string context_text);
    int result;
    int lag;
    capture_block(phi, result, lag);
    if (result != expected)
      fail($sformatf("%s: block at PHI %0d gave outcome %0d (lag %0d), expected %0d", context_text, phi, result,
                     lag, expected));
    else if (expected == RESULT_ACCEPTED && (lag < -2 || lag > 2))
      fail($sformatf("%s: block at PHI %0d found lag %0d, outside -2 to 2", context_text, phi, lag));
  endtask

  task automatic expect_filled(logic [7:0] mask, string context_text);
    logic [15:0] status;
    read_register(REG_STATUS, status);
    if (status[15:8] !== mask)
      fail($sformatf("%s: phases filled %h, expected %h", context_text, status[15:8], mask));
  endtask

  task automatic sweep(int amplitude, string context_text);
    source.kind       = source.KIND_UNIFORM;
    source.amplitude  = amplitude;
    source.valid_mode = source.VALID_ON;
    for (int phi = 0; phi < 4; phi++)
      expect_block(phi, RESULT_ACCEPTED, context_text);
  endtask

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  task automatic note_lags();
    string text;
    text = "";
    for (int k = -4; k <= 4; k++)
      if (lags_seen[k] > 0)
        text = {text, $sformatf(" %0d (%0d blocks)", k, lags_seen[k])};
    if (text != "")
      note({"lags found:", text});
  endtask

  // ===========================================================================
  // Test sweep
  // ===========================================================================
  task automatic test_sweep();
    int          taps_after [0:7][0:7];
    int          centre;
    int          smallest;
    int          largest;
    logic [15:0] data;
    logic [15:0] frozen_before;
    logic [15:0] repeated_before;
    int          gain  [0:7];
    int          slope [0:7];

    watchdog_ns = 200000.0;
    set_capture();
    for (int p = 0; p < PHASES; p++) begin
      gain[p]  = (p < 4) ? 8 : -8;
      slope[p] = 0;
    end
    set_plant(gain, slope);
    source.kind       = source.KIND_UNIFORM;
    source.amplitude  = 6000;
    source.valid_mode = source.VALID_ON;
    dac_cycles(100);

    // Two accepted blocks, and a capture request while one runs
    expect_block(0, RESULT_ACCEPTED, "first block");
    expect_filled(8'h11, "after PHI 0");
    write_register(REG_PHI, 16'd1);
    plant.phi = 1;
    write_register(REG_COMMAND, DO_CAPTURE);
    write_register(REG_COMMAND, DO_CAPTURE);
    wait_idle();
    expect_register(REG_LAST_RESULT, 16'h0000, "second block");
    expect_register(REG_IGNORED_COUNT, 16'd1, "capture while busy");
    expect_filled(8'h33, "after PHI 1");
    read_register(REG_LAST_LEVEL, data);
    if (data < 16'd11000 || data > 16'd13000)
      fail($sformatf("LAST_LEVEL %0d for a uniform input of +/-6000", data));

    // Weak block frozen, then a repeated pair
    source.amplitude = 600;
    dac_cycles(600);
    expect_block(2, RESULT_EXCITATION, "weak block");
    expect_register(REG_LAST_EXCITATION, 16'd0, "weak block");
    expect_register(REG_FREEZE_COUNT, 16'd1, "weak block");
    expect_filled(8'h33, "after the weak block");
    source.amplitude = 6000;
    dac_cycles(600);
    expect_block(0, RESULT_REPEAT, "repeated pair");
    expect_register(REG_REPEAT_COUNT, 16'd1, "repeated pair");
    expect_block(2, RESULT_ACCEPTED, "third pair");
    expect_filled(8'h77, "after PHI 2");

    // Level, gap and silence
    source.amplitude = SAMPLE_MAX;
    dac_cycles(600);
    expect_block(3, RESULT_LEVEL, "louder block");
    expect_register(REG_LEVEL_COUNT, 16'd1, "louder block");
    source.amplitude = 6000;
    plant.gap_period = 50;
    dac_cycles(600);
    expect_block(3, RESULT_DISCARD, "obs_valid gap");
    plant.gap_period = 0;
    plant.silent = 1;
    expect_block(3, RESULT_DISCARD, "no obs_valid");
    plant.silent = 0;
    expect_register(REG_DISCARD_COUNT, 16'd2, "discarded blocks");

    // Narrowband block whose neighbouring lags score alike
    source.kind        = source.KIND_TONE;
    source.amplitude   = 4700;
    source.tone_period = 2048.0;
    dac_cycles(600);
    expect_block(3, RESULT_LAG_MARGIN, "narrowband block");
    expect_register(REG_FREEZE_COUNT, 16'd2, "narrowband block");
    expect_filled(8'h77, "after the frozen blocks");

    // Last pair completes the sweep and runs the update
    source.kind      = source.KIND_UNIFORM;
    source.amplitude = 6000;
    dac_cycles(600);
    expect_block(3, RESULT_ACCEPTED, "fourth pair");
    expect_register(REG_UPDATE_COUNT, 16'd1, "full sweep");
    expect_filled(8'h00, "after the update");

    // One block of each phase: equal steps on every phase
    read_all_taps(taps_after);
    centre   = taps / 2;
    smallest = 1 << 30;
    largest  = 0;
    for (int p = 0; p < PHASES; p++) begin
      int value;
      value = taps_after[p][centre];
      if ((p < 4) != (value < 0))
        fail($sformatf("phase %0d centre tap %0d has the wrong sign for its gain", p, value));
      if (magnitude(value) < smallest)
        smallest = magnitude(value);
      if (magnitude(value) > largest)
        largest = magnitude(value);
    end
    note($sformatf("centre taps after one sweep from %0d to %0d", smallest, largest));
    if (smallest < 20 || largest > 3 * smallest / 2)
      fail($sformatf("centre tap steps from %0d to %0d are not one block for each phase", smallest, largest));

    // Clear sweep forgets the mask and the level
    expect_block(0, RESULT_ACCEPTED, "new sweep");
    expect_filled(8'h11, "new sweep");
    write_register(REG_COMMAND, DO_CLEAR);
    wait_commands();
    expect_filled(8'h00, "clear sweep");
    source.amplitude = SAMPLE_MAX;
    dac_cycles(600);
    expect_block(0, RESULT_ACCEPTED, "first block after a clear");
    expect_register(REG_UPDATE_COUNT, 16'd1, "clear sweep");

    // Counters clear on a write to themselves only
    read_register(REG_FREEZE_COUNT, frozen_before);
    read_register(REG_REPEAT_COUNT, repeated_before);
    if (frozen_before == 16'd0 || repeated_before == 16'd0)
      fail($sformatf("freeze and repeat counts %0d and %0d after the sweep", frozen_before, repeated_before));
    write_register(REG_PHI, 16'h0000);
    expect_register(REG_FREEZE_COUNT, frozen_before, "write of another register");
    write_register(REG_FREEZE_COUNT, 16'h1234);
    expect_register(REG_FREEZE_COUNT, 16'd0, "counter write");
    expect_register(REG_REPEAT_COUNT, repeated_before, "write of another counter");
    note_lags();
  endtask

  // ===========================================================================
  // Test adapt
  // ===========================================================================
  // The model's adaptation vectors run first, then a closed loop on random input
  task automatic test_adapt();
    watchdog_ns = 900000.0;
    set_capture();
    busy_writes = 14;
    adapt_vectors();
    adapt_loop();
    note_lags();
    note($sformatf("%0d tap writes refused as busy over %0d sweeps", busy_hits, busy_attempts));
    if (busy_hits == 0)
      fail("no tap write met a running or pending update, so status 4 went unchecked");
  endtask

  task automatic adapt_vectors();
    int gain  [0:7];
    int slope [0:7];
    int sweeps;
    int read_back [0:7][0:7];
    logic [15:0] data;
    int holds_before;

    if (taps != vector_taps) begin
      fail($sformatf("the adaptation vectors are for %0d taps, and CONFIG gives %0d", vector_taps, taps));
      return;
    end
    for (int p = 0; p < PHASES; p++) begin
      gain[p]  = coefficient_of(adapt_plant[p]);
      slope[p] = coefficient_of(adapt_plant[8 + p]);
    end
    set_plant(gain, slope);
    for (int w = 0; w < adapt_length; w++)
      source.repeated[w] = adapt_words[w];
    source.repeat_length = adapt_length;
    source.play_next     = 0;
    source.valid_mode    = source.VALID_REPEAT;
    write_register(REG_MODE, 16'h0001);
    dac_cycles(100);

    sweeps = int'(adapt_expected[2]);
    for (int s = 0; s < sweeps; s++) begin
      int base;
      base = 3 + 66 * s;
      write_register(REG_MU, adapt_expected[base]);
      read_register(REG_HOLD_COUNT, data);
      holds_before = int'(data);
      for (int phi = 0; phi < 4; phi++) begin
        // The automatic commit and swap follow the last block's update
        if (phi == 3) begin
          for (int p = 0; p < PHASES; p++)
            for (int t = 0; t < TAP_SLOTS; t++)
              scoreboard.set_coefficient(1, p, t, coefficient_of(adapt_expected[base + 2 + 8 * p + t]));
          scoreboard.open_swap();
        end
        expect_block(phi, RESULT_ACCEPTED, $sformatf("vector sweep %0d", s));
        expect_register(REG_LAST_EXCITATION, adapt_expected[0], "vector block excitation");
        expect_register(REG_LAST_LEVEL, adapt_expected[1], "vector block level");
      end
      expect_register(REG_UPDATE_COUNT, 16'(s + 1), "vector sweeps");
      read_register(REG_HOLD_COUNT, data);
      if (int'(data) - holds_before != int'(adapt_expected[base + 1]))
        fail($sformatf("vector sweep %0d held %0d taps, expected %0d", s, int'(data) - holds_before,
                       adapt_expected[base + 1]));
      // Every tap after the first and last sweeps, the centre taps between
      if (s == 0 || s == sweeps - 1) begin
        read_all_taps(read_back);
      end else begin
        for (int p = 0; p < PHASES; p++)
          for (int t = 0; t < TAP_SLOTS; t++)
            read_back[p][t] = coefficient_of(adapt_expected[base + 2 + 8 * p + t]);
        for (int p = 0; p < PHASES; p++)
          read_tap(p, taps / 2, read_back[p][taps / 2]);
      end
      for (int p = 0; p < PHASES; p++)
        for (int t = 0; t < taps; t++)
          if (read_back[p][t] != coefficient_of(adapt_expected[base + 2 + 8 * p + t]))
            fail($sformatf("vector sweep %0d: tap %0d of phase %0d reads %0d, expected %0d", s, t, p,
                           read_back[p][t], coefficient_of(adapt_expected[base + 2 + 8 * p + t])));
      dac_cycles(2 * LATENCY);
      scoreboard.close_swap();
      dac_cycles(32);
    end
    write_register(REG_MODE, 16'h0000);
  endtask

  // The loop commits and swaps on its own, so outputs are held to dac_frame
  // and zero in mutes until the final taps are read and swapped in again.
  task automatic adapt_loop();
    int  gain    [0:7];
    int  slope   [0:7];
    int  start   [0:7][0:7];
    int  centres [0:7];
    int  final_taps [0:7][0:7];
    int  sums    [0:7];
    real first_db;
    real last_db;

    // Differential gain and slope errors of a few percent
    for (int p = 0; p < PHASES; p++) begin
      gain[p]  = coefficient_of(adapt_plant[p]);
      slope[p] = coefficient_of(adapt_plant[8 + p]);
    end
    set_plant(gain, slope);

    // Start from taps with a common part on every tap
    write_register(REG_COMMAND, DO_CLEAR);
    wait_commands();
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        start[p][t] = (t < taps) ? 5 * (t + 1) + draw(3) : 0;
    source.valid_mode = source.VALID_OFF;
    load_set(start, 0);
    for (int t = 0; t < taps; t++) begin
      sums[t] = 0;
      for (int p = 0; p < PHASES; p++)
        sums[t] += start[p][t];
    end

    source.kind       = source.KIND_UNIFORM;
    source.amplitude  = 6000;
    source.valid_mode = source.VALID_ON;
    dac_cycles(200);
    scoreboard.start_measure();
    dac_cycles(2000);
    first_db = scoreboard.mismatch_db();

    write_register(REG_MU, 16'd9);
    write_register(REG_MODE, 16'h0001);
    scoreboard.data_checking = 0;
    for (int s = 0; s < 4; s++) begin
      sweep(6000, $sformatf("closed-loop sweep %0d", s));
      expect_register(REG_UPDATE_COUNT, 16'(s + 1 + int'(adapt_expected[2])), "closed-loop sweeps");

      // MU changes the step only
      if (s == 1) begin
        for (int p = 0; p < PHASES; p++)
          read_tap(p, taps / 2, centres[p]);
        write_register(REG_MU, 16'd8);
        for (int p = 0; p < PHASES; p++) begin
          int value;
          read_tap(p, taps / 2, value);
          if (value != centres[p])
            fail($sformatf("MU write moved the centre tap of phase %0d from %0d to %0d", p, centres[p], value));
        end
      end
    end
    write_register(REG_MODE, 16'h0000);

    // Phase sums stay within rounding of the start
    read_all_taps(final_taps);
    for (int t = 0; t < taps; t++) begin
      int total;
      total = 0;
      for (int p = 0; p < PHASES; p++)
        total += final_taps[p][t];
      if (magnitude(total - sums[t]) > 4)
        fail($sformatf("phase sum of tap %0d is %0d after four updates, started at %0d", t, total, sums[t]));
    end
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        scoreboard.set_coefficient(0, p, t, final_taps[p][t]);
    scoreboard.data_checking = 1;

    scoreboard.start_measure();
    dac_cycles(2000);
    last_db = scoreboard.mismatch_db();
    $display("FIGURE adapt_mismatch_start_db %0.1f", first_db);
    $display("FIGURE adapt_mismatch_end_db %0.1f", last_db);
    if (last_db > first_db - 12.0)
      fail($sformatf("mismatch went from %0.1f dB to %0.1f dB over four sweeps", first_db, last_db));
  endtask

  // ===========================================================================
  // Test resets
  // ===========================================================================
  task automatic dac_reset_pulse(int cycles);
    #(period_ns * real'($urandom % 100) / 100.0);
    rst_dac_n = 1'b0;
    scoreboard.reset_asserted();
    dac_cycles(cycles);
  endtask

  task automatic dac_reset_release();
    rst_dac_n = 1'b1;
    scoreboard.reset_released();
  endtask

  // Makes the handshake count odd with the given write as the last access
  task automatic odd_access(logic [7:0] address, logic [15:0] data);
    logic [15:0] value;
    if (ring.handshakes % 2 == 1)
      read_register(REG_ID, value);
    write_register(address, data);
    if (ring.handshakes % 2 != 1)
      fail("handshake count is not odd");
  endtask

  task automatic check_reset_registers(string context_text);
    logic [15:0] data;
    for (int address = 0; address < REGISTER_COUNT; address++) begin
      if (address == REG_STATUS || address == REG_COMMAND)
        continue;
      read_register(8'(address), data);
      if (int'(data) != reset_value(address, taps))
        fail($sformatf("%s: register %h reads %h, reset value %h", context_text, address, data,
                       reset_value(address, taps)));
    end
    expect_register(REG_STATUS, 16'h0000, context_text);
  endtask

  // Reads one tap of every phase, and commits and swaps the rest into the
  // data path, where the scoreboard expects the output of zero taps
  task automatic expect_zero_taps(string context_text);
    int value;
    for (int p = 0; p < PHASES; p++) begin
      read_tap(p, (p + 1) % taps, value);
      if (value != 0)
        fail($sformatf("%s: tap %0d of phase %0d reads %0d", context_text, (p + 1) % taps, p, value));
    end
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        wanted[p][t] = 0;
    swap_to(wanted);
  endtask

  task automatic test_resets();
    int          gain  [0:7];
    int          slope [0:7];
    int          status;
    int          start;
    int          slot;
    bit          answered;
    logic [15:0] data;
    logic [7:0]  bytes [0:15];

    watchdog_ns = 400000.0;
    set_capture();
    for (int p = 0; p < PHASES; p++) begin
      gain[p]  = (p < 4) ? 16 : -16;
      slope[p] = 0;
    end
    random_set(3000, wanted);
    load_set(wanted, 0);
    source.kind       = source.KIND_UNIFORM;
    source.amplitude  = 6000;
    source.valid_mode = source.VALID_ON;
    dac_cycles(300);

    // rst_dac_n in mid-traffic after an odd number of accesses
    odd_access(REG_PHI, 16'd3);
    dac_reset_pulse(10);
    ring.access(COMMAND_WRITE, REG_PHI, 16'd1, status, data, answered);
    if (!answered || status != STATUS_ABORTED)
      fail($sformatf("write while rst_dac_n is low answered %0d with status %0d", answered, status));
    @(negedge clk_ring);
    dac_reset_release();
    ring.access(COMMAND_READ, REG_PHI, 16'd0, status, data, answered);
    note($sformatf("read in the first ring cycle after rst_dac_n: status %0d", status));
    if (!answered || (status != STATUS_DONE && status != STATUS_ABORTED))
      fail($sformatf("read after rst_dac_n answered %0d with status %0d", answered, status));
    else if (status == STATUS_DONE && data != 16'd0)
      fail($sformatf("PHI reads %0d after rst_dac_n", data));
    ring_cycles(20);
    check_reset_registers("after rst_dac_n in traffic");
    expect_zero_taps("after rst_dac_n in traffic");
    dac_cycles(200);
    if (scoreboard.recovery_words > 20)
      fail($sformatf("first word accepted %0d cycles after rst_dac_n rose", scoreboard.recovery_words));
    note($sformatf("first word accepted %0d cycles after rst_dac_n rose", scoreboard.recovery_words));

    // rst_dac_n in a mute between two blocks of a sweep
    set_capture();
    set_plant(gain, slope);
    random_set(3000, wanted);
    load_set(wanted, 0);
    expect_block(0, RESULT_ACCEPTED, "block before rst_dac_n");
    expect_block(1, RESULT_ACCEPTED, "block before rst_dac_n");
    expect_filled(8'h33, "before rst_dac_n");
    source.valid_mode = source.VALID_OFF;
    dac_cycles(200);
    dac_reset_pulse(20);
    dac_reset_release();
    ring_cycles(20);
    expect_filled(8'h00, "after rst_dac_n in a mute");
    expect_zero_taps("after rst_dac_n in a mute");

    // Accumulators start from zero: a clean sweep leaves every tap at zero
    set_capture();
    clear_plant();
    source.valid_mode = source.VALID_ON;
    dac_cycles(100);
    sweep(6000, "sweep after rst_dac_n");
    expect_register(REG_UPDATE_COUNT, 16'd1, "sweep after rst_dac_n");
    expect_zero_taps("update after rst_dac_n");

    // rst_ring_n alone after an odd number of accesses
    odd_access(REG_RING_ERROR, 16'h0000);
    for (int i = 0; i < 16; i++)
      bytes[i] = 8'h00;
    ring.send_run(bytes, 3, start);
    ring_cycles(4);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_cycles(5);
    rst_ring_n = 1'b1;
    ring_cycles(10);
    expect_register(REG_RING_ERROR, 16'd1, "rst_ring_n after an odd number of accesses");

    // rst_ring_n cuts a packet, then an access in its first cycle after
    write_register(REG_PHI, 16'd1);
    bytes[0] = 8'h00;
    bytes[1] = COMMAND_WRITE;
    bytes[2] = REG_PHI;
    fork
      ring.send_run(bytes, 3, start);
      begin
        ring_cycles(2);
        #(ring_period / 4.0);
        rst_ring_n = 1'b0;
      end
    join
    ring_cycles(4);
    ring.expect_silence(30, "packet cut by rst_ring_n");
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring.send_packet(8'h00, COMMAND_READ, REG_PHI, 8'h00, 8'h00, start);
    ring.next_run(slot, 100);
    if (slot < 0)
      fail("no ring output after an access in the first cycle after rst_ring_n");
    else if (ring.run_bytes[slot][0] == 8'h80)
      note($sformatf("access in the first cycle after rst_ring_n answered with PHI %0d",
                     {ring.run_bytes[slot][3], ring.run_bytes[slot][4]}));
    else
      note($sformatf("access in the first cycle after rst_ring_n: first bytes ignored, %0d forwarded",
                     ring.run_length[slot]));
    ring.expect_silence(30, "after the first access");
    expect_register(REG_PHI, 16'd1, "packet cut by rst_ring_n");

    // rst_ring_n while an access runs in the register file
    ring.send_packet(8'h00, COMMAND_WRITE, REG_PHI, 8'h00, 8'h02, start);
    ring_cycles(2);
    rst_ring_n = 1'b0;
    ring_cycles(6);
    rst_ring_n = 1'b1;
    ring_cycles(4);
    ring.expect_silence(30, "access cut by rst_ring_n");
    read_register(REG_PHI, data);
    note($sformatf("write cut by rst_ring_n left PHI at %0d", data));
    if (data != 16'd1 && data != 16'd2)
      fail($sformatf("write cut by rst_ring_n left PHI at %0d", data));

    // rst_obs_n while a block is observed, then a clean block
    set_capture();
    write_register(REG_PHI, 16'd0);
    plant.phi = 0;
    write_register(REG_COMMAND, DO_CAPTURE);
    #(300.0);
    @(negedge clk_obs);
    rst_obs_n = 1'b0;
    repeat (10)
      @(negedge clk_obs);
    rst_obs_n = 1'b1;
    wait_idle();
    read_register(REG_LAST_RESULT, data);
    if (data[2:0] != 3'(RESULT_DISCARD))
      fail($sformatf("block cut by rst_obs_n gave outcome %0d", data[2:0]));
    expect_register(REG_DISCARD_COUNT, 16'd1, "block cut by rst_obs_n");
    expect_block(0, RESULT_ACCEPTED, "block after rst_obs_n");
    note_lags();
  endtask

  // ===========================================================================
  // Test ring
  // ===========================================================================
  function automatic logic [15:0] register_mask(int address);
    case (address)
      'h03:    return 16'h0001;
      'h05:    return 16'h0003;
      'h06:    return 16'h00FF;
      'h07:    return 16'h000F;
      'h08:    return 16'h1FFF;
      'h09:    return 16'h1FFF;
      'h0A:    return 16'h07FF;
      'h0B:    return 16'h0007;
      'h0C:    return 16'h003F;
      'h18:    return 16'h003F;
      'h19:    return 16'hFFFF;
      default: return 16'h0000;
    endcase
  endfunction

  // Sends a run and expects it at ring_out with the hop count lowered
  task automatic expect_forward(logic [7:0] bytes [0:15], int length, int expected_delay, output int delay);
    int start;
    int slot;
    ring.send_run(bytes, length, start);
    ring.next_run(slot, 50);
    delay = -1;
    if (slot < 0) begin
      fail($sformatf("run of %0d bytes with byte 0 %h was not forwarded", length, bytes[0]));
      return;
    end
    delay = ring.run_start[slot] - start;
    if (expected_delay >= 0 && delay != expected_delay)
      fail($sformatf("run forwarded after %0d cycles, not %0d", delay, expected_delay));
    if (ring.run_length[slot] != length)
      fail($sformatf("run of %0d bytes forwarded as %0d", length, ring.run_length[slot]));
    for (int i = 0; i < length && i < 16; i++) begin
      logic [7:0] expected;
      expected = bytes[i];
      if (i == 0 && !bytes[0][7])
        expected = bytes[0] - 8'd1;
      if (ring.run_bytes[slot][i] !== expected)
        fail($sformatf("forwarded byte %0d is %h, expected %h", i, ring.run_bytes[slot][i], expected));
    end
  endtask

  task automatic test_ring();
    logic [15:0] data;
    logic [15:0] value;
    logic [7:0]  bytes [0:15];
    int          status;
    int          start;
    int          slot;
    int          delay;
    int          forward_delay;
    int          errors_expected;
    bit          answered;
    logic [7:0]  unknown_addresses [0:4];
    logic [7:0]  unknown_commands  [0:4];

    watchdog_ns = 200000.0;

    // Reset values and register widths
    check_reset_registers("after power-up");
    for (int address = 0; address < REGISTER_COUNT; address++) begin
      logic [15:0] mask;
      mask = register_mask(address);
      if (mask == 16'h0000 || address == REG_MODE)
        continue;
      value = 16'($urandom);
      write_register(8'(address), value);
      expect_register(8'(address), value & mask, "read after write");
      write_register(8'(address), ~value);
      expect_register(8'(address), ~value & mask, "read after write of the complement");
      write_register(8'(address), 16'(reset_value(address, taps)));
    end
    write_register(REG_MODE, 16'hFFFE);
    expect_register(REG_MODE, 16'h0000, "MODE bits above 0");

    // Read-only registers ignore writes
    foreach (unknown_addresses[i])
      unknown_addresses[i] = 8'h00;
    write_register(REG_ID, 16'h1234);
    write_register(REG_CONFIG, 16'h0003);
    write_register(REG_STATUS, 16'hFFFF);
    write_register(REG_LAST_RESULT, 16'h00FF);
    write_register(REG_LAST_EXCITATION, 16'h0FFF);
    write_register(REG_LAST_LEVEL, 16'hFFFF);
    check_reset_registers("after writes to read-only registers");

    // Unknown addresses and commands
    unknown_addresses = '{8'h1A, 8'h1F, 8'h40, 8'h80, 8'hFF};
    foreach (unknown_addresses[i]) begin
      ring.access(COMMAND_READ, unknown_addresses[i], 16'h0000, status, data, answered);
      if (!answered || status != STATUS_ADDRESS)
        fail($sformatf("read of %h answered %0d with status %0d", unknown_addresses[i], answered, status));
      ring.access(COMMAND_WRITE, unknown_addresses[i], 16'hA5A5, status, data, answered);
      if (!answered || status != STATUS_ADDRESS)
        fail($sformatf("write of %h answered %0d with status %0d", unknown_addresses[i], answered, status));
    end
    unknown_commands = '{8'h00, 8'h03, 8'h04, 8'h0F, 8'h7F};
    foreach (unknown_commands[i]) begin
      ring.access(unknown_commands[i], REG_PHI, 16'h0003, status, data, answered);
      if (!answered || status != STATUS_COMMAND)
        fail($sformatf("command %h answered %0d with status %0d", unknown_commands[i], answered, status));
    end
    expect_register(REG_PHI, 16'h0000, "unknown commands");

    // Requests for other nodes and responses pass through
    for (int i = 0; i < 16; i++)
      bytes[i] = 8'($urandom);
    forward_delay = -1;
    for (int hop = 1; hop < 128; hop = hop * 3 + 1) begin
      bytes[0] = 8'(hop);
      expect_forward(bytes, 5, forward_delay, delay);
      if (forward_delay < 0)
        forward_delay = delay;
      ring_cycles(2);
    end
    note($sformatf("bytes are forwarded %0d cycles after they arrive", forward_delay));
    if (forward_delay < 1 || forward_delay > 2)
      fail($sformatf("forwarding takes %0d cycles", forward_delay));
    bytes[0] = 8'h80;
    expect_forward(bytes, 5, forward_delay, delay);
    bytes[0] = 8'hC3;
    expect_forward(bytes, 5, forward_delay, delay);

    // Runs of other lengths
    errors_expected = 0;
    for (int length = 1; length <= 9; length++) begin
      if (length == 5)
        continue;
      bytes[0] = 8'h00;
      bytes[1] = COMMAND_WRITE;
      bytes[2] = REG_PHI;
      ring.send_run(bytes, length, start);
      errors_expected++;
      ring.expect_silence(20, $sformatf("run of %0d bytes for this node", length));
      bytes[0] = 8'h02;
      expect_forward(bytes, length, forward_delay, delay);
      bytes[0] = 8'h80;
      expect_forward(bytes, length, forward_delay, delay);
    end
    expect_register(REG_RING_ERROR, 16'(errors_expected), "runs of other lengths");
    expect_register(REG_PHI, 16'h0000, "runs of other lengths");
    write_register(REG_RING_ERROR, 16'h0000);
    expect_register(REG_RING_ERROR, 16'h0000, "counter write");

    // A second request while the node responds is dropped and counted
    ring.send_packet(8'h00, COMMAND_READ, REG_ID, 8'h00, 8'h00, start);
    wait (ring.current_length > 0);
    @(negedge clk_ring);
    bytes[0] = 8'h03;
    ring.send_run(bytes, 2, start);
    ring.next_run(slot, 100);
    if (slot < 0 || ring.run_length[slot] != 5 || ring.run_bytes[slot][0] != 8'h80 ||
        {ring.run_bytes[slot][3], ring.run_bytes[slot][4]} != 16'h7C01)
      fail("response disturbed by bytes that arrived while it was sent");
    ring.expect_silence(20, "bytes during a response");
    read_register(REG_RING_ERROR, data);
    if (data == 16'h0000)
      fail("bytes during a response were not counted");
    note($sformatf("bytes during a response counted as %0d", data));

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
      "sweep":    test_sweep();
      "adapt":    test_adapt();
      "resets":   test_resets();
      "ring":     test_ring();
      default:    fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
