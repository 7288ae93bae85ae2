// QDEC common definitions

package qdec_pkg;

  // patch size (7 or 9 each)
  localparam int PATCH_ROWS = 7;
  localparam int PATCH_COLS = 7;

  // window
  localparam int NUM_TILES = 8;
  localparam int COMMIT_ROUNDS = 4;
  localparam int TILE_ID_W = 3;

  // widths
  localparam int MAX_VERTICES = 40;
  localparam int VERTEX_W = 6;
  localparam int EDGE_W = 8;
  localparam int NODE_W = 10;
  localparam int OWNER_W = TILE_ID_W + VERTEX_W;
  localparam int GROWN_W = 12;
  localparam int SAT_W = 8;
  localparam int WEIGHT_W = 8;
  localparam int SPEED_W = 2;
  localparam int DATA_W = 32;
  localparam int ADDR_W = TILE_ID_W + EDGE_W;
  localparam int RING_W = 8;

  // node identifiers
  localparam logic [NODE_W-1:0] NODE_NONE = 10'h3ff;
  localparam logic [NODE_W-1:0] NODE_BOUNDARY = 10'h3fe;
  localparam logic [OWNER_W-1:0] OWNER_NONE = 9'h1ff;
  localparam logic [OWNER_W-1:0] VERTEX_BOUNDARY = 9'h1ff;
  localparam logic [GROWN_W-1:0] STEP_INFINITE = 12'hfff;

  // vertex speeds
  localparam logic [SPEED_W-1:0] SPEED_STAY = 2'd0;
  localparam logic [SPEED_W-1:0] SPEED_GROW = 2'd1;
  localparam logic [SPEED_W-1:0] SPEED_SHRINK = 2'd2;

  // forward edge modes of a tile
  localparam logic [1:0] FWD_LINKED = 2'd0;
  localparam logic [1:0] FWD_OPEN = 2'd1;
  localparam logic [1:0] FWD_MASKED = 2'd2;

  // broadcast operations
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_GROW = 4'd1;
  localparam logic [3:0] OP_CLEAR = 4'd2;
  localparam logic [3:0] OP_LOAD = 4'd3;
  localparam logic [3:0] OP_CONFIG = 4'd4;
  localparam logic [3:0] OP_SET_SPEED = 4'd5;
  localparam logic [3:0] OP_SET_NODE = 4'd6;
  localparam logic [3:0] OP_SET_NODE_OWNER = 4'd7;
  localparam logic [3:0] OP_READ_VERTEX = 4'd8;
  localparam logic [3:0] OP_READ_RECORD = 4'd9;
  localparam logic [3:0] OP_WRITE_RECORD0 = 4'd10;
  localparam logic [3:0] OP_WRITE_RECORD1 = 4'd11;
  localparam logic [3:0] OP_FIND_LINK = 4'd12;
  localparam logic [3:0] OP_TRACE = 4'd13;
  localparam logic [3:0] OP_READ_CORRECTION = 4'd14;
  localparam logic [3:0] OP_MISC = 4'd15;

  // OP_MISC sub-operations in bc_value[3:0]
  localparam logic [3:0] MISC_FLIP_EDGE = 4'd0;
  localparam logic [3:0] MISC_PUSH_FLIPS = 4'd1;
  localparam logic [3:0] MISC_APPLY_WEIGHTS = 4'd2;
  localparam logic [3:0] MISC_TOGGLE_DEFECT = 4'd3;

  // reduction record kinds
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_CONFLICT = 2'd1;
  localparam logic [1:0] KIND_ZERO = 2'd2;
  localparam logic [1:0] KIND_LINK = 2'd3;

  // pipeline
  localparam int TILE_RD_LATENCY = 4;
  localparam int CONTROL_RD_LATENCY = 8;
  localparam int ITERATION_CYCLES = 10;
  localparam int POINTER_SETTLE_CYCLES = 6;
  localparam int LINK_PHASES = 4;

  // stream formats
  localparam int SYN_W = 64;
  localparam int CORR_W = 128;
  localparam int TAG_W = 8;
  localparam int SYN_TAG_LSB = 40;
  localparam int SYN_LAST_BIT = 48;
  localparam int CORR_TAG_LSB = 81;
  localparam int CORR_LAST_BIT = 89;
  localparam int CORR_OVERFLOW_BIT = 90;

  // weights
  localparam logic [WEIGHT_W-1:0] WEIGHT_DEFAULT = 8'd2;

  // scan
  localparam int TILE_SCAN_CHAINS = 5;
  localparam int TOP_OWN_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = NUM_TILES * TILE_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

endpackage
