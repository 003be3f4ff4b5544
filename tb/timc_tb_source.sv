// ============================================================================
// timc_tb_source.sv  Upconverter stand-in driving in_data and in_valid
// ============================================================================

`timescale 1ns/1ps

module timc_tb_source
  import timc_tb_pkg::*;
(
  input  logic         clock,
  output logic [111:0] in_data,
  output logic         in_valid
);

  // ---------------------------------------------------------------------------
  // Stimulus kinds
  // ---------------------------------------------------------------------------
  localparam int KIND_UNIFORM = 0;
  localparam int KIND_TONE    = 1;
  localparam int KIND_EXTREME = 2;

  localparam int VALID_OFF      = 0;
  localparam int VALID_ON       = 1;
  localparam int VALID_BURSTS   = 2;
  localparam int VALID_PLAYBACK = 3;
  localparam int VALID_REPEAT   = 4;

  int  kind          = KIND_UNIFORM;
  int  amplitude     = SAMPLE_MAX;
  real tone_period   = 1000.0;
  int  valid_mode    = VALID_OFF;
  int  burst_minimum = 1;
  int  burst_maximum = 1;
  int  gap_minimum   = 1;
  int  gap_maximum   = 1;

  // ---------------------------------------------------------------------------
  // Recorded words
  // ---------------------------------------------------------------------------
  // Playback sends words first to last with in_valid from bit 112. Repeat
  // sends the repeated words over and over with in_valid high.
  localparam int PLAYBACK_WORDS = 1792;

  logic [112:0] playback [0:PLAYBACK_WORDS-1];
  logic [111:0] repeated [0:15];
  int           play_first    = 0;
  int           play_next     = 0;
  int           play_last     = 0;
  int           play_start    = 0;
  int           repeat_length = 4;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  int  cycle         = 0;
  int  words_sent    = 0;
  int  run_left      = 0;
  bit  in_burst      = 0;
  real tone_phase    = 0.0;

  initial begin
    in_data  = '0;
    in_valid = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Sample draws
  // ---------------------------------------------------------------------------
  function automatic int draw_uniform(int limit);
    int span;
    span = 2 * limit + 1;
    return int'($urandom % span) - limit;
  endfunction

  function automatic int draw_sample();
    int value;
    case (kind)
      KIND_TONE: begin
        value = int'($rtoi(amplitude * $sin(6.283185307179586 * tone_phase / tone_period)));
        tone_phase = tone_phase + 1.0;
        if (tone_phase >= tone_period)
          tone_phase = tone_phase - tone_period;
      end
      KIND_EXTREME: begin
        case ($urandom % 4)
          0:       value = SAMPLE_MAX;
          1:       value = SAMPLE_MIN;
          2:       value = SAMPLE_MAX - int'($urandom % 64);
          default: value = SAMPLE_MIN + int'($urandom % 64);
        endcase
      end
      default: begin
        value = draw_uniform(amplitude);
      end
    endcase
    return saturate14(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Burst schedule
  // ---------------------------------------------------------------------------
  function automatic bit next_valid();
    case (valid_mode)
      VALID_ON:  return 1'b1;
      VALID_OFF: return 1'b0;
      default: begin
        if (run_left == 0) begin
          in_burst = !in_burst;
          if (in_burst)
            run_left = burst_minimum + int'($urandom % (burst_maximum - burst_minimum + 1));
          else
            run_left = gap_minimum + int'($urandom % (gap_maximum - gap_minimum + 1));
        end
        run_left = run_left - 1;
        return in_burst;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Drive on the falling edge
  // ---------------------------------------------------------------------------
  // Invalid words carry random samples on purpose, because they must enter
  // every window as zero.
  always @(posedge clock)
    cycle++;

  always @(negedge clock) begin
    if (valid_mode == VALID_PLAYBACK)
      drive_playback();
    else if (valid_mode == VALID_REPEAT)
      drive_repeat();
    else
      drive_random();
  end

  task automatic drive_random();
    logic [111:0] word;
    bit           valid;

    valid = next_valid();
    for (int k = 0; k < PHASES; k++) begin
      logic [13:0] bits;
      if (valid)
        bits = 14'(draw_sample());
      else
        bits = 14'($urandom);
      word[14*k +: 14] = bits;
    end
    in_data  = word;
    in_valid = valid;
    if (valid)
      words_sent++;
  endtask

  task automatic drive_repeat();
    in_data   = repeated[play_next % repeat_length];
    in_valid  = 1'b1;
    play_next = (play_next + 1) % repeat_length;
    words_sent++;
  endtask

  task automatic drive_playback();
    if (play_next > play_last) begin
      in_data    = 112'($urandom);
      in_valid   = 1'b0;
      valid_mode = VALID_OFF;
      return;
    end
    if (play_next == play_first)
      play_start = cycle - play_first;
    in_data  = playback[play_next][111:0];
    in_valid = playback[play_next][112];
    play_next++;
  endtask

  // ---------------------------------------------------------------------------
  // Controls
  // ---------------------------------------------------------------------------
  task automatic play(int first, int last);
    play_first = first;
    play_start = 1 << 30;
    play_next  = first;
    play_last  = last;
    valid_mode = VALID_PLAYBACK;
  endtask

  task automatic set_bursts(int burst_low, int burst_high, int gap_low, int gap_high);
    burst_minimum = burst_low;
    burst_maximum = burst_high;
    gap_minimum   = gap_low;
    gap_maximum   = gap_high;
    run_left      = 0;
    in_burst      = 0;
    valid_mode    = VALID_BURSTS;
  endtask

endmodule
