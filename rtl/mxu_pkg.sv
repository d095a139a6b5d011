// ---------------------------------------------------------------------------
// mxu_pkg.sv
// Engine sizes and chain sideband layout
// ---------------------------------------------------------------------------

package mxu_pkg;

  // Sizes
  localparam int COLUMNS        = 8;
  localparam int TILES          = 8;
  localparam int INPUTS         = 32;
  localparam int CHANNEL_GROUPS = 4;
  localparam int BANK_GROUPS    = 32;
  localparam int CHAIN_WIDTH    = 256;
  localparam int PLANE_WIDTH    = INPUTS * COLUMNS;
  localparam int RESULT_WIDTH   = 32 * COLUMNS;
  localparam int WEIGHT_BEATS   = 2 * COLUMNS;
  localparam int SRAM_WIDTH     = 128;
  localparam int SRAM_DEPTH     = 256;
  localparam int SRAM_ADDR      = 8;

  // Scan chains
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS      = 10;

  // Plane chain sideband
  localparam int PLANE_CTL_WIDTH = 8;
  localparam int PLANE_VALID     = 0;
  localparam int PLANE_FIRST     = 1;
  localparam int PLANE_LAST      = 2;
  localparam int PLANE_GROUP_LSB = 3;
  localparam int PLANE_GROUP_MSB = 4;
  localparam int PLANE_CLEAR     = 5;
  localparam int PLANE_FINAL     = 6;
  localparam int PLANE_SWAP      = 7;

  // Activation chain sideband
  localparam int ACT_CTL_WIDTH = 4;
  localparam int ACT_VALID     = 0;
  localparam int ACT_HOP_LSB   = 1;
  localparam int ACT_HOP_MSB   = 3;

  // Result chain sideband
  localparam int RES_CTL_WIDTH = 8;
  localparam int RES_SLOT      = 0;
  localparam int RES_FULL      = 1;
  localparam int RES_HOP_LSB   = 2;
  localparam int RES_HOP_MSB   = 4;
  localparam int RES_GROUP_LSB = 5;
  localparam int RES_GROUP_MSB = 6;
  localparam int RES_LAST      = 7;

endpackage
