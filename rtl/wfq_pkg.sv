package wfq_pkg;

  // sizes
  localparam int NUM_FUNCS_MAX = 128;
  localparam int FUNC_W = 7;
  localparam int TAG_W = 32;
  localparam int RECIP_W = 16;
  localparam int DCRED_W = 9;
  localparam int COST_W = 9;
  localparam int SLOT_W = 3;
  localparam int SLOTS = 8;
  localparam int BANKS = 4;
  localparam int ROW_W = 8;
  localparam int PAYLOAD_W = 114;
  localparam int WORD_W = 128;

  // reciprocal numerator, so that 257 * RECIP_ONE stays below 2^24
  localparam logic [RECIP_W-1:0] RECIP_ONE = 16'd65280;

  // classes
  localparam logic [1:0] CLS_P = 2'd0;
  localparam logic [1:0] CLS_NP = 2'd1;
  localparam logic [1:0] CLS_CPL = 2'd2;
  localparam logic [1:0] CLS_CFG = 2'd3;

  // wrap-safe order: a is earlier than b
  function automatic logic tag_before(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    logic [TAG_W-1:0] diff;
    diff = a - b;
    return diff[TAG_W-1];
  endfunction

  // wrap-safe maximum
  function automatic logic [TAG_W-1:0] tag_max(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    return tag_before(a, b) ? b : a;
  endfunction

endpackage
