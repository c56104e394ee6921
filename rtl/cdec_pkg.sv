package cdec_pkg;

  // command opcodes
  localparam logic [2:0] OP_BLOCK      = 3'd0;
  localparam logic [2:0] OP_TILE_START = 3'd1;
  localparam logic [2:0] OP_TILE_END   = 3'd2;

  // transform classes
  localparam logic [1:0] CLASS_2D    = 2'd0;
  localparam logic [1:0] CLASS_HORIZ = 2'd1;
  localparam logic [1:0] CLASS_VERT  = 2'd2;

  // error flags, ERROR register bit order
  localparam int ERR_BAD_OPCODE        = 0;
  localparam int ERR_BAD_SEQUENCE      = 1;
  localparam int ERR_BAD_BLOCK         = 2;
  localparam int ERR_QCTX_MISMATCH     = 3;
  localparam int ERR_DEFERRED_OVERFLOW = 4;
  localparam int ERR_GOLOMB_LENGTH     = 5;
  localparam int ERR_COUNT             = 6;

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

endpackage
