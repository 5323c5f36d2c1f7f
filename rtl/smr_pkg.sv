// Shared parameters

package smr_pkg;

  // Sizing
  parameter int PIPES_PER_LANE = 2;
  parameter int LANES          = 4;
  parameter int SHADOW_BANKS   = 8;
  parameter int CAMERA_BANKS   = 4;

  // Streams
  parameter int VERTEX_WIDTH     = 128;
  parameter int TILE_WIDTH       = 64;
  parameter int BCAST_WIDTH      = 384;
  parameter int BCAST_KIND_WIDTH = 2;

  // Configuration
  parameter int MATRIX_WIDTH     = 18;
  parameter int SUN_ENTRIES      = 12;
  parameter int CAM_ENTRIES      = 16;
  parameter int W_WIDTH          = 18;
  parameter int BIAS_WIDTH       = 16;
  parameter int SLOPE_WIDTH      = 4;
  parameter int Q_WIDTH          = 31;

  // Memories
  parameter int WORD_WIDTH       = 32;
  parameter int HALF_WIDTH       = 16;
  parameter int BANK_ADDR_WIDTH  = 9;
  parameter int BANK_WORDS       = 512;

  // Lane to hub, per lane
  parameter int FOOTPRINT_WIDTH  = 26;
  parameter int TEXELS_WIDTH     = 64;
  parameter int LK_MASK_WIDTH    = PIPES_PER_LANE;
  parameter int LK_CREDITS       = 4;
  parameter int LK_FOOT_WIDTH    = FOOTPRINT_WIDTH * PIPES_PER_LANE;
  parameter int LK_TEXELS_WIDTH  = TEXELS_WIDTH * PIPES_PER_LANE;
  parameter int DP_MASK_WIDTH    = 2;

  // Pipeline schedule, in cycles from the lane request register
  parameter int LOOKUP_LATENCY   = 7;
  parameter int WRITE_CYCLE      = 8;
  parameter int FORWARD_WINDOW   = 8;
  parameter int BARRIER_QUIET    = 11;

  // AXI4-Lite
  parameter int AXI_ADDR_WIDTH   = 12;
  parameter int AXI_DATA_WIDTH   = 32;
  parameter int AXI_STRB_WIDTH   = AXI_DATA_WIDTH / 8;

  // Counters
  parameter int DISCARDS_WIDTH   = 16;
  parameter int COUNT_WIDTH      = 32;

  // Scan
  parameter int TOP_SCAN_CHAINS  = 16;
  parameter int LANE_SCAN_CHAINS = 8;
  parameter int SCAN_CHAINS      = TOP_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;

endpackage
