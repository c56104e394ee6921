// Command queue with field decode. A command is registered as it arrives and
// then decoded into one of three slots, so the queue holds four commands.
// Slot 0 is the head and drives q_cmd, and the slots shift up on a pop.
// cmd_ready is computed a cycle ahead from the number of commands held.

module cdec_cmd_queue
  import cdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [47:0] cmd_data,
  output logic        q_valid,
  input  logic        q_ready,
  output cmd_t        q_cmd,
  output logic [2:0]  occupancy
);

  localparam int SLOTS = 3;

  logic             arrived_valid;
  // Bits 30:24 are zero in every command, so synthesis drops their flops.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]      arrived_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOTS-1:0] slot_valid;
  cmd_t             slot [SLOTS];
  cmd_t             decoded;

  logic             pop;
  logic             move;
  logic [1:0]       filled;
  logic [1:0]       write_slot;
  logic [SLOTS-1:0] slot_valid_next;
  logic             arrived_valid_next;
  logic [2:0]       total_next;

  // field decode
  logic [2:0]  opcode;
  logic [4:0]  tx_size;
  logic [3:0]  tx_type;
  logic [1:0]  dc_ctx;
  logic [1:0]  qctx;
  logic [2:0]  width_log2;
  logic [2:0]  height_log2;
  logic [2:0]  coded_width_log2;
  logic [2:0]  coded_height_log2;
  logic [1:0]  tx_class;

  assign opcode = arrived_data[47:45];
  assign tx_size = arrived_data[44:40];
  assign tx_type = arrived_data[39:36];
  assign dc_ctx = arrived_data[32:31];
  assign qctx = (opcode == OP_TILE_START) ? arrived_data[44:43] : arrived_data[34:33];

  always_comb begin
    case (tx_size)
      5'd0:    {width_log2, height_log2} = {3'd2, 3'd2};
      5'd1:    {width_log2, height_log2} = {3'd3, 3'd3};
      5'd2:    {width_log2, height_log2} = {3'd4, 3'd4};
      5'd3:    {width_log2, height_log2} = {3'd5, 3'd5};
      5'd4:    {width_log2, height_log2} = {3'd6, 3'd6};
      5'd5:    {width_log2, height_log2} = {3'd2, 3'd3};
      5'd6:    {width_log2, height_log2} = {3'd3, 3'd2};
      5'd7:    {width_log2, height_log2} = {3'd3, 3'd4};
      5'd8:    {width_log2, height_log2} = {3'd4, 3'd3};
      5'd9:    {width_log2, height_log2} = {3'd4, 3'd5};
      5'd10:   {width_log2, height_log2} = {3'd5, 3'd4};
      5'd11:   {width_log2, height_log2} = {3'd5, 3'd6};
      5'd12:   {width_log2, height_log2} = {3'd6, 3'd5};
      5'd13:   {width_log2, height_log2} = {3'd2, 3'd4};
      5'd14:   {width_log2, height_log2} = {3'd4, 3'd2};
      5'd15:   {width_log2, height_log2} = {3'd3, 3'd5};
      5'd16:   {width_log2, height_log2} = {3'd5, 3'd3};
      5'd17:   {width_log2, height_log2} = {3'd4, 3'd6};
      5'd18:   {width_log2, height_log2} = {3'd6, 3'd4};
      default: {width_log2, height_log2} = {3'd2, 3'd2};
    endcase
  end

  always_comb begin
    case (tx_type)
      4'd10, 4'd12, 4'd14: tx_class = CLASS_VERT;
      4'd11, 4'd13, 4'd15: tx_class = CLASS_HORIZ;
      default:             tx_class = CLASS_2D;
    endcase
  end

  // 64-point sides are coded as 32
  assign coded_width_log2 = (width_log2 > 3'd5) ? 3'd5 : width_log2;
  assign coded_height_log2 = (height_log2 > 3'd5) ? 3'd5 : height_log2;

  assign decoded.opcode = opcode;
  assign decoded.bad_opcode = opcode > OP_TILE_END;
  assign decoded.bad_block = (opcode == OP_BLOCK) && ((tx_size > 5'd18) || (dc_ctx == 2'd3));
  assign decoded.tx_size = tx_size;
  assign decoded.tx_type = tx_type;
  assign decoded.plane = arrived_data[35];
  assign decoded.qctx = qctx;
  assign decoded.dc_ctx = dc_ctx;
  assign decoded.tile_length = arrived_data[23:0];
  assign decoded.save = arrived_data[0];
  assign decoded.log2w = coded_width_log2;
  assign decoded.log2h = coded_height_log2;
  assign decoded.tx_class = tx_class;
  assign decoded.eob_multisize = coded_width_log2 + coded_height_log2 - 3'd4;

  // size class from the uncoded sides, (sqr + sqr_up + 1) >> 1
  assign decoded.size_class = 3'((4'(width_log2) + 4'(height_log2) - 4'd3) >> 1);

  // queue control
  assign pop = q_valid && q_ready;
  assign filled = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);
  assign write_slot = filled - 2'(pop);
  assign move = arrived_valid && ((filled < 2'(SLOTS)) || pop);

  always_comb begin
    slot_valid_next = pop ? (slot_valid >> 1) : slot_valid;
    if (move) begin
      slot_valid_next[write_slot] = 1'b1;
    end
  end

  assign arrived_valid_next = (cmd_valid && cmd_ready) || (arrived_valid && !move);
  assign total_next = 3'(slot_valid_next[0]) + 3'(slot_valid_next[1]) + 3'(slot_valid_next[2]) + 3'(arrived_valid_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived_valid <= 1'b0;
      slot_valid <= '0;
      cmd_ready <= 1'b0;
      occupancy <= '0;
    end else begin
      arrived_valid <= arrived_valid_next;
      slot_valid <= slot_valid_next;
      cmd_ready <= total_next < 3'd4;
      occupancy <= total_next;
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      arrived_data <= cmd_data;
    end
  end

  // slots
  always_ff @(posedge clk) begin
    if (pop) begin
      for (int i = 0; i < SLOTS - 1; i++) begin
        slot[i] <= slot[i + 1];
      end
    end
    if (move) begin
      slot[write_slot] <= decoded;
    end
  end

  assign q_valid = slot_valid[0];
  assign q_cmd = slot[0];

endmodule
