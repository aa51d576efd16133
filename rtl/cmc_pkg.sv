// Shared encodings and sizes
package cmc_pkg;

  // In-flight table depth (16 to 48 allowed)
  localparam int IN_FLIGHT_DEPTH = 16;

  // Trace record fields
  localparam int REC_W = 192;

  localparam logic [2:0] KIND_LOAD = 3'd0;
  localparam logic [2:0] KIND_STORE = 3'd1;
  localparam logic [2:0] KIND_DOWNGRADE = 3'd2;
  localparam logic [2:0] KIND_INVALIDATE = 3'd3;

  // Line state codes
  localparam logic [1:0] ST_INVALID = 2'd0;
  localparam logic [1:0] ST_SHARED = 2'd1;
  localparam logic [1:0] ST_EXCLUSIVE = 2'd2;
  localparam logic [1:0] ST_PENDING = 2'd3;

  // Bank operations
  localparam logic [2:0] OP_ACCESS = 3'd0;
  localparam logic [2:0] OP_DATA = 3'd1;
  localparam logic [2:0] OP_FILL = 3'd2;
  localparam logic [2:0] OP_FILL_READ = 3'd3;
  localparam logic [2:0] OP_EVICT = 3'd4;

  // Log sources
  localparam logic [1:0] SRC_LANE0 = 2'd0;
  localparam logic [1:0] SRC_LANE1 = 2'd1;
  localparam logic [1:0] SRC_LINE = 2'd2;
  localparam logic [1:0] SRC_DATA = 2'd3;

  // Mismatch classes, as bit k-1 of a class mask
  localparam int CLS_HIT = 0;
  localparam int CLS_WAY = 1;
  localparam int CLS_VICTIM = 2;
  localparam int CLS_WRITEBACK = 3;
  localparam int CLS_STATE = 4;
  localparam int CLS_LOAD_DATA = 5;
  localparam int CLS_EVICT = 6;
  localparam int CLS_FILL = 7;
  localparam int CLS_MALFORMED = 8;
  localparam int CLS_ECC = 9;
  localparam int CLS_STAMP = 10;
  localparam int CLS_OVERFLOW = 11;

  // Bank crossbar commands
  localparam logic [1:0] CMD_NONE = 2'd0;
  localparam logic [1:0] CMD_LANE0 = 2'd1;
  localparam logic [1:0] CMD_LANE1 = 2'd2;
  localparam logic [1:0] CMD_OP = 2'd3;

  // Bank request, in the order of the bank's req_ ports
  typedef struct packed {
    logic [2:0]  op;
    logic [1:0]  kind;
    logic [1:0]  src;
    logic [15:0] stamp;
    logic [5:0]  set;
    logic [33:0] tag;
    logic [1:0]  beat;
    logic [3:0]  offset;
    logic [1:0]  size;
    logic [63:0] data;
    logic [1:0]  way;
    logic        secondary;
    logic        park;
    logic        ride;
    logic        rep_hit;
    logic [1:0]  rep_way;
    logic [1:0]  rep_victim;
    logic        rep_wb;
    logic [3:0]  rep_state;
  } bank_request_t;

endpackage
