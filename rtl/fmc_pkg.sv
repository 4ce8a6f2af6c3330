package fmc_pkg;

  // sizes
  localparam int ENTRY_BITS = 6;
  localparam int GENERATION_BITS = 4;
  localparam int LINE_BITS = 38;
  localparam int SET_BITS = 7;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int TAG_BITS = 30;
  localparam int RECORDS = 64;
  localparam int RECORD_BITS = 6;
  localparam int HOST_TAG_BITS = 8;
  localparam int STAMP_BITS = 8;

  // request opcodes
  localparam logic [1:0] OPCODE_LOAD = 2'd0;
  localparam logic [1:0] OPCODE_STORE = 2'd1;

  // response kinds
  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_STORE = 2'd1;
  localparam logic [1:0] KIND_SNOOP = 2'd2;

  // request header beat as it leaves the request FIFO (bits 127:120 hold the snoop stamp)
  typedef struct packed {
    logic [STAMP_BITS-1:0]    stamp;
    logic [43:0]              reserved_high;
    logic [LINE_BITS-1:0]     line;
    logic [5:0]               offset;
    logic [15:0]              mask;
    logic [3:0]               reserved_low;
    logic [1:0]               chunk;
    logic [1:0]               opcode;
    logic [HOST_TAG_BITS-1:0] tag;
  } request_header_t;

  // sideband of a response beat
  typedef struct packed {
    logic [HOST_TAG_BITS-1:0] tag;
    logic [1:0]               kind;
    logic                     error;
    logic                     last;
  } response_side_t;

  // one way of a tag word
  typedef struct packed {
    logic                spare;
    logic                valid;
    logic [TAG_BITS-1:0] tag;
  } way_entry_t;

  // operations of the pipeline
  typedef enum logic [2:0] {
    OP_NONE,
    OP_SWEEP,
    OP_FILL,
    OP_DONE,
    OP_EXPIRE,
    OP_SNOOP,
    OP_REQUEST
  } operation_t;

  function automatic logic [SET_BITS-1:0] line_set(input logic [LINE_BITS-1:0] line);
    return line[SET_BITS:1];
  endfunction

  function automatic logic [TAG_BITS-1:0] line_tag(input logic [LINE_BITS-1:0] line);
    return line[LINE_BITS-1:SET_BITS+1];
  endfunction

endpackage
