// ============================================================================
// timc_tb_plant.sv  Mismatched DAC and observation receiver model
// ============================================================================

`timescale 1ns/1ps

module timc_tb_plant
  import timc_tb_pkg::*;
(
  input  logic         clock_dac,
  input  logic         clock_obs,
  input  logic [111:0] dac_data,
  output logic [63:0]  obs_data,
  output logic         obs_valid
);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  // delay counts clk_dac cycles from a word at dac_data to its samples at
  // obs_data, on top of the two cycles the plant needs to hold a word pair
  int phi        = 0;
  int delay      = 0;
  int gap_period = 0;
  bit silent     = 0;

  // ---------------------------------------------------------------------------
  // DAC output history
  // ---------------------------------------------------------------------------
  localparam int DEPTH = 64;

  logic [111:0] dac_history [0:DEPTH-1];
  int           dac_count = 0;
  int           obs_count = 0;

  initial begin
    for (int i = 0; i < DEPTH; i++)
      dac_history[i] = '0;
    obs_data  = '0;
    obs_valid = 1'b0;
  end

  always @(negedge clock_dac) begin
    dac_history[dac_count % DEPTH] = dac_data;
    dac_count++;
  end

  function automatic int dac_sample(int index);
    int word;
    word = index >>> 3;
    if (word < 0 || word >= dac_count || word <= dac_count - DEPTH)
      return 0;
    return sample_of(dac_history[word % DEPTH], index & 7);
  endfunction

  // ---------------------------------------------------------------------------
  // Observed words on the falling edge of clk_obs
  // ---------------------------------------------------------------------------
  always @(negedge clock_obs) begin
    int           base;
    logic [63:0]  word;
    bit           valid;

    base = dac_count - 3 - delay;
    for (int s = 0; s < 4; s++) begin
      int index;
      index = 8 * base + 4 * s + phi;
      word[16*s +: 16] = 16'(observe(dac_sample(index - 1), dac_sample(index), dac_sample(index + 1), index & 7));
    end
    valid = !silent;
    if (gap_period > 0 && obs_count % gap_period == gap_period - 1)
      valid = 0;
    obs_data  = valid ? word : 64'($urandom);
    obs_valid = valid;
    obs_count++;
  end

endmodule
