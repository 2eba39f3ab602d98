// Tile parameters and beat fields

package trsv_pkg;

  // Lane count and sizes
  localparam int LANES = 8;
  localparam int LANE_BITS = 3;
  localparam int LOCAL_ROWS = 512;
  localparam int UNKNOWNS = LOCAL_ROWS * LANES;

  // Beat kinds
  localparam logic [2:0] KIND_NZ = 3'd0;
  localparam logic [2:0] KIND_NZ_LAST = 3'd1;
  localparam logic [2:0] KIND_ROW_EMPTY = 3'd2;
  localparam logic [2:0] KIND_LOAD_B = 3'd3;
  localparam logic [2:0] KIND_LOAD_DINV = 3'd4;
  localparam logic [2:0] KIND_LOAD_X = 3'd5;
  localparam logic [2:0] KIND_LEVEL_END = 3'd6;
  localparam logic [2:0] KIND_RESERVED = 3'd7;

  // Error bits
  localparam int ERR_BAD_KIND = 0;
  localparam int ERR_BAD_COLUMN = 1;
  localparam int ERR_BAD_PAIR = 2;
  localparam int ERR_ROW_LIMIT = 3;
  localparam int ERR_ROW_OPEN = 4;
  localparam int ERR_INVALID = 5;
  localparam int ERR_OVERFLOW = 6;
  localparam int ERR_LAST_MISMATCH = 7;
  localparam int LANE_ERRORS = 7;

  // Crossbar sizes
  localparam int TAGS = 16;
  localparam int QUEUE_DEPTH = 8;

  // Canonical quiet NaN
  localparam logic [63:0] FP64_QNAN = 64'h7FF8_0000_0000_0000;

endpackage
