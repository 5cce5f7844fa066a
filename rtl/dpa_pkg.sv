// ============================================================================
// dpa_pkg.sv : array sizes, formats and pipeline depths
// ============================================================================

package dpa_pkg;

  // Array size
  localparam int SLOTS       = 16;
  localparam int ROWS        = 4;
  localparam int COLS        = 4;
  localparam int ELEM_BITS   = 8;
  localparam int BEAT_BITS   = SLOTS * ELEM_BITS + 8;
  localparam int BLOCK_ELEMS = 32;

  // Element formats
  localparam logic [2:0] FMT_E4M3 = 3'd0;
  localparam logic [2:0] FMT_E5M2 = 3'd1;
  localparam logic [2:0] FMT_E2M3 = 3'd2;
  localparam logic [2:0] FMT_E3M2 = 3'd3;
  localparam logic [2:0] FMT_E2M1 = 3'd4;

  // Control word bits
  localparam int CTL_VALID  = 0;
  localparam int CTL_SECOND = 1;
  localparam int CTL_FIRST  = 2;
  localparam int CTL_LAST   = 3;
  localparam int CTL_FMT    = 4;
  localparam int CTL_BITS   = 7;

  // Pipeline
  localparam int TILE_STAGES = 13;
  localparam int FIFO_DEPTH  = 4;

  // Register file
  localparam logic [15:0] VERSION = 16'h0001;

endpackage
