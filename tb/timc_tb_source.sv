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

  localparam int VALID_OFF    = 0;
  localparam int VALID_ON     = 1;
  localparam int VALID_BURSTS = 2;

  int  kind          = KIND_UNIFORM;
  int  amplitude     = SAMPLE_MAX;
  real tone_period   = 1000.0;
  int  valid_mode    = VALID_OFF;
  int  burst_minimum = 1;
  int  burst_maximum = 1;
  int  gap_minimum   = 1;
  int  gap_maximum   = 1;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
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
  // Invalid words carry random samples on purpose: they must enter every
  // window as zero.
  always @(negedge clock) begin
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
  end

  // ---------------------------------------------------------------------------
  // Controls
  // ---------------------------------------------------------------------------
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
