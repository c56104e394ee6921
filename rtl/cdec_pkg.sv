package cdec_pkg;

  // command opcodes
  localparam logic [2:0] OP_BLOCK      = 3'd0;
  localparam logic [2:0] OP_TILE_START = 3'd1;
  localparam logic [2:0] OP_TILE_END   = 3'd2;

  // transform classes
  localparam logic [1:0] CLASS_2D    = 2'd0;
  localparam logic [1:0] CLASS_HORIZ = 2'd1;
  localparam logic [1:0] CLASS_VERT  = 2'd2;

  // error flags, ERROR register bit order, bit 4 reserved
  localparam int ERR_BAD_OPCODE    = 0;
  localparam int ERR_BAD_SEQUENCE  = 1;
  localparam int ERR_BAD_BLOCK     = 2;
  localparam int ERR_QCTX_MISMATCH = 3;
  localparam int ERR_GOLOMB_LENGTH = 5;
  localparam int ERR_COUNT         = 6;

  // decoded command, as the command queue presents it
  typedef struct packed {
    logic [2:0]  opcode;
    logic        bad_opcode;
    logic        bad_block;
    logic [4:0]  tx_size;
    logic [3:0]  tx_type;
    logic        plane;
    logic [1:0]  qctx;
    logic [1:0]  dc_ctx;
    logic [23:0] tile_length;
    logic        save;
    logic [2:0]  log2w;
    logic [2:0]  log2h;
    logic [1:0]  tx_class;
    logic [2:0]  size_class;
    logic [2:0]  eob_multisize;
  } cmd_t;

  // half-word bases of the working set
  localparam logic [6:0] HALF_BASE_EOB  = 7'd42;
  localparam logic [6:0] HALF_EOB_EXTRA = 7'd46;
  localparam logic [6:0] HALF_BR        = 7'd56;

  // store geometry
  localparam int CLASS_WORDS = 39;
  localparam int OWN_WORDS   = 28;
  localparam int RANGE_WORDS = 11;
  localparam int BANK_WORDS  = 212;
  localparam int IMAGE_BEATS = 848;
  localparam logic [7:0] WORD_RANGE   = 8'd140;
  localparam logic [7:0] WORD_EOB_PT  = 8'd192;
  localparam logic [7:0] WORD_DC_SIGN = 8'd210;

  // sources of the prefetch register
  localparam logic [1:0] PF_FILE      = 2'd0;
  localparam logic [1:0] PF_CANDIDATE = 2'd1;
  localparam logic [1:0] PF_EOB       = 2'd2;
  localparam logic [1:0] PF_DC        = 2'd3;

  // up to ten 15-bit CDF values and a 6-bit counter
  localparam int CDF_VALUES = 10;
  localparam int CDF_BITS   = 15 * CDF_VALUES;

endpackage
