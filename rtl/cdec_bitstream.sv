// Tile bit source for the arithmetic decoder. Up to eight tile words are held,
// two in stream order behind a bit pointer and six in a queue in front of them,
// and a registered 16-bit window gives the decoder's update cycle the next
// bits. Words are counted against the tile length at the port and at the
// buffer, bits past the length read as zeros, and a tile end takes and drops
// what is left of the tile.
module cdec_bitstream (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // tile port
  input  logic        port_take,
  output logic        port_accept,
  // words from the tile buffer
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_ready,
  // tile control
  input  logic        open,
  input  logic [23:0] open_length,
  input  logic        discard,
  output logic        active,
  // decoder side
  output logic [15:0] window,
  output logic        ready,
  input  logic        consume,
  input  logic [4:0]  consume_bits
);

  logic        discarding;
  logic [21:0] total;
  logic [2:0]  last_bytes;
  logic [21:0] port_left;
  logic [21:0] taken;
  logic [63:0] word0;
  logic [63:0] word1;
  logic        valid0;
  logic        valid1;
  logic [5:0]  pointer;

  // consumption
  logic [6:0]  pointer_sum;
  logic        crossing;
  logic [63:0] keep0;
  logic        keep_valid0;
  logic        keep_valid1;

  assign pointer_sum = 7'(pointer) + 7'(consume ? consume_bits : 5'd0);
  assign crossing = pointer_sum[6];
  assign keep0 = crossing ? word1 : word0;
  assign keep_valid0 = crossing ? valid1 : valid0;
  assign keep_valid1 = crossing ? 1'b0 : valid1;

  // word queue in stream order
  localparam int QUEUE = 6;

  logic [QUEUE-1:0][63:0] queue;
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;
  logic [3:0]             queued;
  logic                   push;
  logic                   pop;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(QUEUE - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // refill, zeros once every word of the tile has gone through the queue
  logic        past_end;
  logic        drained;
  logic        need;
  logic        fill;
  logic [63:0] masked;
  logic [63:0] ordered;
  logic [63:0] refill;

  assign past_end = (taken == total);
  assign drained = past_end && (queued == 4'd0);
  assign need = !keep_valid0 || !keep_valid1;
  assign push = word_valid && word_ready && !discarding;
  assign word_ready = active && !past_end && (discarding || (queued != 4'(QUEUE)));
  assign fill = active && !discarding && need && ((queued != 4'd0) || drained);
  assign pop = fill && (queued != 4'd0);
  assign refill = drained ? 64'd0 : queue[queue_head];

  always_comb begin
    masked = word_data;
    if ((taken == total - 22'd1) && (last_bytes != 3'd0)) begin
      for (int k = 0; k < 8; k++) begin
        if (3'(k) >= last_bytes) begin
          masked[8*k +: 8] = 8'h00;
        end
      end
    end
    for (int k = 0; k < 8; k++) begin
      ordered[63 - 8*k -: 8] = masked[8*k +: 8];
    end
  end

  for (genvar q = 0; q < QUEUE; q++) begin : slot
    logic        slot_clock;
    logic [63:0] stored;

    cdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (queue_tail == 3'(q))),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= ordered;
    end

    assign queue[q] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst || open || discard) begin
      queue_head <= '0;
      queue_tail <= '0;
      queued <= '0;
    end else begin
      if (push) begin
        queue_tail <= next_slot(queue_tail);
      end
      if (pop) begin
        queue_head <= next_slot(queue_head);
      end
      queued <= queued + 4'(push) - 4'(pop);
    end
  end

  assign ready = valid0 && (valid1 || (pointer < 6'd48));

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      discarding <= 1'b0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      pointer <= '0;
      taken <= '0;
      total <= '0;
      last_bytes <= '0;
    end else if (open) begin
      active <= 1'b1;
      discarding <= 1'b0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      pointer <= '0;
      taken <= '0;
      total <= 22'((25'(open_length) + 25'd7) >> 3);
      last_bytes <= open_length[2:0];
    end else begin
      pointer <= pointer_sum[5:0];
      valid0 <= keep_valid0 || fill;
      valid1 <= keep_valid1 || (fill && keep_valid0);
      if (word_valid && word_ready) begin
        taken <= taken + 22'd1;
      end
      if (discard) begin
        discarding <= 1'b1;
        valid0 <= 1'b0;
        valid1 <= 1'b0;
      end
      if (discarding && past_end) begin
        active <= 1'b0;
        discarding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill && !keep_valid0) begin
      word0 <= refill;
    end else begin
      word0 <= keep0;
    end
    if (fill && keep_valid0) begin
      word1 <= refill;
    end
  end

  // window for the next update cycle
  always_ff @(posedge clk) begin
    window <= 16'(({word0, word1} << pointer) >> 112);
  end

  // Port credit, one cycle ahead of the port. The words still due are
  // compared with 0 and 1 ahead, so that the port's valid only makes a choice.
  logic        active_next;
  logic        credit;

  assign active_next = open || (active && !(discarding && past_end));
  assign credit = port_take ? (port_left > 22'd1) : (port_left != 22'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_left <= '0;
      port_accept <= 1'b0;
    end else if (open) begin
      port_left <= 22'((25'(open_length) + 25'd7) >> 3);
      port_accept <= 1'b1;
    end else begin
      if (port_take) begin
        port_left <= port_left - 22'd1;
      end
      port_accept <= active_next && credit;
    end
  end

endmodule
