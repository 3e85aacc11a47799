package qcu_pkg;

  // sizes
  localparam int WINDOW_DEPTH = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam int CORE_CREDITS = 4;
  localparam int WARP_IDS = 64;
  localparam int ROB_SLOTS = 128;
  localparam int HUB_INPUT_DEPTH = 4;
  localparam int MERGE_DEPTH = 4;
  localparam int AGE_LIMIT_RESET = 32;
  localparam int LANES = 16;
  localparam int SLICES = 4;
  localparam int SCAN_CHAINS = 8;

  // derived widths
  localparam int WARP_W = $clog2(WARP_IDS);
  localparam int SLOT_W = $clog2(ROB_SLOTS);
  localparam int QUAD_INDEX_W = 4;
  localparam int LANE_COUNT_W = 5;

  // rasterizer word
  localparam int RAST_W = 64;
  localparam int HDR_COVERAGE_LSB = 0;
  localparam int HDR_QX_LSB = 16;
  localparam int HDR_QY_LSB = 20;
  localparam int HDR_PRIM_LSB = 24;
  localparam int HDR_SAMPLE_RATE_BIT = 56;
  localparam int REC_PRIM_LSB = 0;
  localparam int REC_PROGRAM_LSB = 8;
  localparam int REC_DERIVATIVE_BIT = 24;

  // hub-to-slice quad
  localparam int QUAD_W = 57;
  localparam int Q_COVERAGE_LSB = 0;
  localparam int Q_QX_LSB = 16;
  localparam int Q_QY_LSB = 20;
  localparam int Q_PRIM_LSB = 24;
  localparam int Q_PROGRAM_LSB = 32;
  localparam int Q_DERIVATIVE_BIT = 48;
  localparam int Q_SAMPLE_RATE_BIT = 49;
  localparam int Q_SLOT_LSB = 50;

  // warp descriptor
  localparam int DESC_W = 432;
  localparam int DESC_HEADER_W = 48;
  localparam int DESC_LANE_W = 24;
  localparam int D_WARP_LSB = 0;
  localparam int D_LANE_COUNT_LSB = 6;
  localparam int D_QUAD_COUNT_LSB = 11;
  localparam int D_PROGRAM_LSB = 15;
  localparam int L_PIXEL_LSB = 0;
  localparam int L_SAMPLES_LSB = 2;
  localparam int L_HELPER_BIT = 6;
  localparam int L_SAMPLE_RATE_BIT = 7;
  localparam int L_QX_LSB = 8;
  localparam int L_QY_LSB = 12;
  localparam int L_PRIM_LSB = 16;

  // return and output
  localparam int BEAT_W = 512;
  localparam int RGBA_W = 64;
  localparam int OUT_W = 280;

  // scoreboard words, three banks of lane map and three of quad table
  localparam int LANE_MAP_W = 12;
  localparam int QUAD_ENTRY_W = 15;
  localparam int SB_BANKS = 6;
  localparam int SB_WORD_W = 64;

endpackage
