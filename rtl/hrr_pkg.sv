// ============================================================================
// hrr_pkg.sv
// Sizes used across the record router
// ============================================================================

package hrr_pkg;

  localparam int LANES         = 8;
  localparam int BINS          = 8;
  localparam int OUTPUTS       = BINS + 1;
  localparam int SPILL_OUTPUT  = BINS;
  localparam int RECORD_BITS   = 128;
  localparam int BIN_WORDS     = 64;
  localparam int WRITE_CREDITS = 16;

endpackage
