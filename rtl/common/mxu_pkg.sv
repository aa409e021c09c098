// =============================================================================
// mxu_pkg.sv  -  shared sizes of the matrix cluster
// =============================================================================

package mxu_pkg;

  // Array shape
  localparam int LANES = 32;
  localparam int TILES = 6;
  localparam int COLS  = 8;
  localparam int ROWS  = 128;
  localparam int SLOTS = 32;

  // Field widths
  localparam int ROW_W  = 7;
  localparam int SLOT_W = 5;
  localparam int LANE_W = 5;
  localparam int PASS_W = 5;
  localparam int MASK_W = 8;

  // Broadcast beat
  localparam int DENSE_W = 4 * LANES;
  localparam int PAIRS   = 2;

  // Lane groups of the outlier search
  localparam int GROUP_LANES = 8;
  localparam int GROUPS      = LANES / GROUP_LANES;

  // Weight-load and result paths
  localparam int WL_DATA_W = 128;
  localparam int WL_DEPTH  = 4;
  localparam int RES_W     = 256;

  // Fixed latencies that the top's sequencing relies on
  localparam int L_LOAD    = 12;
  localparam int RS_LAT    = 3;
  localparam int WAKE_HOLD = 32;

  // Result FIFO entries, one for each cycle of the drain credit loop
  localparam int RES_DEPTH = 11;

endpackage
