// ============================================================================
// timc_tb_pkg.sv  Testbench constants and shared arithmetic
// ============================================================================

`timescale 1ns/1ps

package timc_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int PHASES       = 8;
  localparam int TAP_SLOTS    = 8;
  localparam int SAMPLE_MAX   = 8191;
  localparam int SAMPLE_MIN   = -8192;
  localparam int LATENCY      = 10;

  // ---------------------------------------------------------------------------
  // Ring commands and statuses
  // ---------------------------------------------------------------------------
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ  = 8'h02;

  localparam int STATUS_DONE    = 0;
  localparam int STATUS_ADDRESS = 1;
  localparam int STATUS_COMMAND = 2;
  localparam int STATUS_ABORTED = 3;
  localparam int STATUS_BUSY    = 4;

  // ---------------------------------------------------------------------------
  // Register addresses
  // ---------------------------------------------------------------------------
  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_CONFIG          = 8'h01;
  localparam logic [7:0] REG_COMMAND         = 8'h02;
  localparam logic [7:0] REG_MODE            = 8'h03;
  localparam logic [7:0] REG_STATUS          = 8'h04;
  localparam logic [7:0] REG_PHI             = 8'h05;
  localparam logic [7:0] REG_DELAY           = 8'h06;
  localparam logic [7:0] REG_MU              = 8'h07;
  localparam logic [7:0] REG_EXC_THRESHOLD   = 8'h08;
  localparam logic [7:0] REG_EXC_MIN         = 8'h09;
  localparam logic [7:0] REG_LAG_MARGIN      = 8'h0A;
  localparam logic [7:0] REG_LEVEL_TOL       = 8'h0B;
  localparam logic [7:0] REG_BANK_SET        = 8'h0C;
  localparam logic [7:0] REG_LAST_RESULT     = 8'h0D;
  localparam logic [7:0] REG_LAST_EXCITATION = 8'h0E;
  localparam logic [7:0] REG_LAST_LEVEL      = 8'h0F;
  localparam logic [7:0] REG_FREEZE_COUNT    = 8'h10;
  localparam logic [7:0] REG_LEVEL_COUNT     = 8'h11;
  localparam logic [7:0] REG_REPEAT_COUNT    = 8'h12;
  localparam logic [7:0] REG_DISCARD_COUNT   = 8'h13;
  localparam logic [7:0] REG_UPDATE_COUNT    = 8'h14;
  localparam logic [7:0] REG_HOLD_COUNT      = 8'h15;
  localparam logic [7:0] REG_IGNORED_COUNT   = 8'h16;
  localparam logic [7:0] REG_RING_ERROR      = 8'h17;
  localparam logic [7:0] REG_TAP_INDEX       = 8'h18;
  localparam logic [7:0] REG_TAP_DATA        = 8'h19;
  localparam int         REGISTER_COUNT      = 26;

  // ---------------------------------------------------------------------------
  // Command bits
  // ---------------------------------------------------------------------------
  localparam logic [15:0] DO_CAPTURE = 16'h0001;
  localparam logic [15:0] DO_COMMIT  = 16'h0002;
  localparam logic [15:0] DO_SWAP    = 16'h0004;
  localparam logic [15:0] DO_STORE   = 16'h0008;
  localparam logic [15:0] DO_LOAD    = 16'h0010;
  localparam logic [15:0] DO_CLEAR   = 16'h0020;

  // ---------------------------------------------------------------------------
  // Block outcomes
  // ---------------------------------------------------------------------------
  localparam int RESULT_ACCEPTED   = 0;
  localparam int RESULT_EXCITATION = 1;
  localparam int RESULT_LAG_EDGE   = 2;
  localparam int RESULT_LAG_MARGIN = 3;
  localparam int RESULT_LEVEL      = 4;
  localparam int RESULT_REPEAT     = 5;
  localparam int RESULT_DISCARD    = 6;

  // ---------------------------------------------------------------------------
  // Observation mismatch
  // ---------------------------------------------------------------------------
  // Gain and slope of each sub-DAC phase, in units of 2^-8 of the sample
  int plant_gain  [0:7] = '{default: 0};
  int plant_slope [0:7] = '{default: 0};

  function automatic int observe(int previous, int sample, int following, int phase);
    longint term;
    longint value;
    term  = longint'(plant_gain[phase]) * sample + longint'(plant_slope[phase]) * (following - previous);
    value = longint'(4) * sample + (term >>> 6);
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return int'(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Reset values
  // ---------------------------------------------------------------------------
  function automatic int reset_value(int address, int taps);
    case (address)
      'h00:    return 'h7C01;
      'h01:    return taps;
      'h07:    return 12;
      'h08:    return 1024;
      'h09:    return 512;
      'h0A:    return 16;
      'h0B:    return 4;
      default: return 0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Sample arithmetic
  // ---------------------------------------------------------------------------
  function automatic int saturate14(longint value);
    if (value > SAMPLE_MAX)
      return SAMPLE_MAX;
    if (value < SAMPLE_MIN)
      return SAMPLE_MIN;
    return int'(value);
  endfunction

  function automatic int sample_of(logic [111:0] word, int k);
    logic [13:0] bits;
    bits = word[14*k +: 14];
    return int'($signed(bits));
  endfunction

  function automatic int coefficient_of(logic [15:0] bits);
    return int'($signed(bits));
  endfunction

endpackage
