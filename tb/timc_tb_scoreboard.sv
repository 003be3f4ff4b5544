// ============================================================================
// timc_tb_scoreboard.sv  FIR reference and DAC output checker
// ============================================================================

`timescale 1ns/1ps

module timc_tb_scoreboard
  import timc_tb_pkg::*;
(
  input  logic         clock,
  input  logic [111:0] in_data,
  input  logic         in_valid,
  input  logic [111:0] dac_data,
  input  logic         dac_frame
);

  // ---------------------------------------------------------------------------
  // Input history
  // ---------------------------------------------------------------------------
  localparam int DEPTH = 64;

  logic [111:0] word_history  [0:DEPTH-1];
  bit           valid_history [0:DEPTH-1];
  int           cycle = 0;

  // ---------------------------------------------------------------------------
  // Coefficient sets
  // ---------------------------------------------------------------------------
  // Set 0 is the active set, set 1 the one a pending swap brings in
  int taps = 6;
  int coefficient [0:1][0:7][0:7];

  bit swap_open   = 0;
  bit swap_seen   = 0;
  bit swap_first  = 0;
  bit swap_last   = 0;

  // ---------------------------------------------------------------------------
  // Checking state
  // ---------------------------------------------------------------------------
  bit enabled     = 0;
  bit data_checking = 1;
  bit recovering  = 0;
  int reset_cycle = -1;
  int release_cycle = 0;
  int accept_from = 0;
  int recovery_words = 0;
  int errors      = 0;
  int frames      = 0;
  int words_checked = 0;
  int first_frame_cycle = -1;
  int last_frame_cycle  = -1;
  int saturated_high    = 0;
  int saturated_low     = 0;

  int rise_queue [0:63];
  int rise_head   = 0;
  int rise_tail   = 0;
  int latency_minimum = 1000;
  int latency_maximum = -1;
  int latency_count   = 0;
  bit frame_before    = 0;

  // Mismatch measure over the plant
  bit  measuring     = 0;
  real error_energy  = 0.0;
  real signal_energy = 0.0;
  logic [111:0] output_history [0:2];
  bit           output_valid   [0:2];

  initial begin
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < PHASES; p++)
        for (int t = 0; t < TAP_SLOTS; t++)
          coefficient[s][p][t] = 0;
    for (int i = 0; i < DEPTH; i++) begin
      word_history[i]  = '0;
      valid_history[i] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      output_history[i] = '0;
      output_valid[i]   = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Record input on the rising edge
  // ---------------------------------------------------------------------------
  always @(posedge clock) begin
    word_history[cycle % DEPTH]  = in_data;
    valid_history[cycle % DEPTH] = (in_valid === 1'b1);
    if (in_valid === 1'b1 && !word_valid(cycle - 1) && rise_tail - rise_head < 64) begin
      rise_queue[rise_tail % 64] = cycle;
      rise_tail++;
    end
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Reference arithmetic
  // ---------------------------------------------------------------------------
  function automatic bit word_valid(int word);
    if (word < 0 || word < accept_from || word >= cycle || word <= cycle - DEPTH)
      return 0;
    return valid_history[word % DEPTH];
  endfunction

  function automatic int input_sample(int index);
    int word;
    word = index >>> 3;
    if (!word_valid(word))
      return 0;
    return sample_of(word_history[word % DEPTH], index & 7);
  endfunction

  function automatic logic [111:0] expected_word(int word, int set);
    logic [111:0] result;
    for (int k = 0; k < PHASES; k++) begin
      longint sum;
      longint product;
      int     index;
      int     value;
      index = 8 * word + k;
      sum = 0;
      for (int t = 0; t < taps; t++) begin
        product = longint'(coefficient[set][k][t]) * input_sample(index + t - taps / 2);
        sum = sum + product;
      end
      value = saturate14(longint'(input_sample(index)) + ((sum + 16384) >>> 15));
      result[14*k +: 14] = 14'(value);
    end
    return result;
  endfunction

  function automatic string word_text(logic [111:0] word);
    string text;
    text = "";
    for (int k = 0; k < PHASES; k++)
      text = {text, $sformatf(" %0d", sample_of(word, k))};
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Check on the falling edge
  // ---------------------------------------------------------------------------
  always @(negedge clock) begin
    if (enabled && cycle != reset_cycle)
      check_cycle(cycle);
    frame_before = (dac_frame === 1'b1);
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL dac cycle %0d at %0.3f ns: %s", cycle, $realtime, message);
  endtask

  task automatic check_cycle(int now);
    int           word;
    bit           expect_frame;
    logic [111:0] expected;
    logic [111:0] alternative;

    word = now - LATENCY;

    // Output checks
    if (recovering && dac_frame === 1'b1) begin
      recovering = 0;
      accept_from = word;
      recovery_words = word - release_cycle;
      if (!word_valid(word))
        fail("dac_frame rose after a reset for an invalid word");
    end
    expect_frame = !recovering && word_valid(word);

    if (!expect_frame) begin
      if (dac_frame !== 1'b0)
        fail($sformatf("dac_frame is %b for invalid word %0d", dac_frame, word));
      if (dac_data !== '0)
        fail($sformatf("dac_data is %h with dac_frame low", dac_data));
      record_output(0);
      return;
    end

    if (dac_frame !== 1'b1) begin
      fail($sformatf("dac_frame is %b for valid word %0d", dac_frame, word));
      record_output(0);
      return;
    end

    frames++;
    words_checked++;
    if (first_frame_cycle < 0)
      first_frame_cycle = now;
    last_frame_cycle = now;

    expected = expected_word(word, 0);
    if (swap_open && !swap_seen) begin
      alternative = expected_word(word, 1);
      if (dac_data === alternative && dac_data !== expected) begin
        swap_seen  = 1;
        swap_first = !word_valid(word - 1);
        swap_last  = !valid_history[(word + 1) % DEPTH];
        take_new_set();
        expected = alternative;
      end
    end

    for (int k = 0; k < PHASES; k++) begin
      if (sample_of(expected, k) == SAMPLE_MAX)
        saturated_high++;
      if (sample_of(expected, k) == SAMPLE_MIN)
        saturated_low++;
    end

    if (data_checking && dac_data !== expected)
      fail($sformatf("word %0d: dac_data%s, expected%s", word, word_text(dac_data), word_text(expected)));

    // Latency at each burst start
    if (!frame_before) begin
      int latency;
      while (rise_tail > rise_head && rise_queue[rise_head % 64] < now - 2 * LATENCY)
        rise_head++;
      if (rise_tail > rise_head) begin
        latency = now - rise_queue[rise_head % 64];
        rise_head++;
        if (latency < latency_minimum)
          latency_minimum = latency;
        if (latency > latency_maximum)
          latency_maximum = latency;
        latency_count++;
        if (latency != LATENCY)
          fail($sformatf("burst starting in cycle %0d reached dac_frame after %0d cycles", now - latency, latency));
      end
    end

    record_output(1);
  endtask

  // ---------------------------------------------------------------------------
  // Mismatch seen through the plant
  // ---------------------------------------------------------------------------
  task automatic record_output(bit valid);
    output_history[0] = output_history[1];
    output_valid[0]   = output_valid[1];
    output_history[1] = output_history[2];
    output_valid[1]   = output_valid[2];
    output_history[2] = dac_data;
    output_valid[2]   = valid;
    if (measuring && output_valid[0] && output_valid[1] && output_valid[2])
      measure_word(cycle - LATENCY - 1);
  endtask

  task automatic measure_word(int word);
    int samples [0:9];
    samples[0] = sample_of(output_history[0], 7);
    for (int k = 0; k < PHASES; k++)
      samples[k + 1] = sample_of(output_history[1], k);
    samples[9] = sample_of(output_history[2], 0);
    for (int k = 0; k < PHASES; k++) begin
      real observed;
      real reference;
      observed  = real'(observe(samples[k], samples[k + 1], samples[k + 2], k)) / 4.0;
      reference = real'(input_sample(8 * word + k));
      error_energy  = error_energy + (observed - reference) * (observed - reference);
      signal_energy = signal_energy + reference * reference;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Controls
  // ---------------------------------------------------------------------------
  task automatic set_coefficient(int set, int phase, int tap, int value);
    coefficient[set][phase][tap] = value;
  endtask

  task automatic take_new_set();
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAP_SLOTS; t++)
        coefficient[0][p][t] = coefficient[1][p][t];
  endtask

  task automatic open_swap();
    swap_open  = 1;
    swap_seen  = 0;
    swap_first = 0;
    swap_last  = 0;
  endtask

  // Ends the window with the new set in force, whether or not a word showed it
  task automatic close_swap();
    swap_open = 0;
    take_new_set();
  endtask

  task automatic reset_asserted();
    recovering  = 1;
    reset_cycle = cycle;
    swap_open   = 0;
    rise_head   = rise_tail;
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < PHASES; p++)
        for (int t = 0; t < TAP_SLOTS; t++)
          coefficient[s][p][t] = 0;
  endtask

  task automatic reset_released();
    release_cycle = cycle;
  endtask

  task automatic start_measure();
    measuring     = 1;
    error_energy  = 0.0;
    signal_energy = 0.0;
  endtask

  function automatic real mismatch_db();
    if (signal_energy <= 0.0 || error_energy <= 0.0)
      return -200.0;
    return 10.0 * $log10(error_energy / signal_energy);
  endfunction

endmodule
