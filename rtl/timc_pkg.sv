// ============================================================================
// timc_pkg.sv  Shared sizes of the precorrector
// ============================================================================

package timc_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int TAPS           = 7;
  localparam int CENTRE         = TAPS / 2;
  localparam int LANES          = 4;
  localparam int PHASES         = 8;
  localparam int SAMPLE_BITS    = 14;
  localparam int WORD_BITS      = PHASES * SAMPLE_BITS;
  localparam int WINDOW         = TAPS + 1;
  localparam int WINDOW_BITS    = WINDOW * SAMPLE_BITS;

  // ---------------------------------------------------------------------------
  // Coefficients and adaptation
  // ---------------------------------------------------------------------------
  localparam int COEF_BITS      = 16;
  localparam int COEF_FRACTION  = 15;
  localparam int COEF_SLOTS     = 16;
  localparam int COEF_WORD_BITS = 64;
  localparam int OBS_BITS       = 16;
  localparam int RESIDUAL_BITS  = 17;
  localparam int ACC_BITS       = 26;
  localparam int MU_MAX         = 15;
  localparam int MASTER_FRACTION = MU_MAX + 3;
  localparam int MASTER_BITS    = COEF_BITS + MASTER_FRACTION;

  // ---------------------------------------------------------------------------
  // Capture block
  // ---------------------------------------------------------------------------
  localparam int REF_WORDS      = 512;
  localparam int OBS_WORDS      = 256;
  localparam int OBS_FIRST      = 16;
  localparam int OBS_LAST       = 1007;
  localparam int LAG_RANGE      = 6;

endpackage
