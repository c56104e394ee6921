// Context unit of the base-range pass. A queue of LOOKAHEAD scan positions runs
// ahead of the position being decoded, and each entry takes its neighbor sums
// from a window of the last three scan lines when it enters and the levels
// decoded after that by forwarding. From the head entry the unit gives the
// range context with the finishing level forwarded, and the pair of base
// contexts between which the level being decoded selects.
module cdec_context
  import cdec_pkg::*;
#(
  parameter int LOOKAHEAD = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  // block setup
  input  logic       start,
  input  logic [2:0] log2w,
  input  logic [2:0] log2h,
  input  logic [1:0] tx_class,
  input  logic [9:0] last,
  input  logic       last_final,
  output logic       placed,
  output logic       ready,
  // position being decoded
  output logic [9:0] cur_pos,
  output logic [4:0] cur_row,
  output logic       cur_first,
  output logic [1:0] eob_ctx,
  output logic [4:0] cur_br_ctx,
  // the position's last symbol, in its update cycle
  input  logic       advance,
  input  logic [3:0] level,
  output logic [4:0] next_br_ctx,
  // base contexts of the next position
  input  logic [1:0] pair_from,
  output logic [5:0] pair_ctx,
  output logic [3:0] pair_upper
);

  localparam int L = LOOKAHEAD;

  typedef struct packed {
    logic [4:0]   row;
    logic [4:0]   col;
    logic [5:0]   line;
    logic         origin;
    logic [5:0]   base_offset;
    logic [4:0]   br_offset;
    logic [3:0]   base_part;
    logic [5:0]   br_part;
    logic [L:1]   base_pending;
    logic [L:1]   br_pending;
  } entry_t;

  // block shape
  logic [2:0] width_log2;
  logic [2:0] height_log2;
  logic [1:0] scan_class;
  logic [9:0] last_index;
  logic [5:0] width;
  logic [5:0] height;

  assign width = 6'd1 << width_log2;
  assign height = 6'd1 << height_log2;

  // line and lane of a position
  function automatic logic [5:0] line_of(input logic [1:0] cls, input logic [5:0] row, input logic [5:0] col);
    if (cls == CLASS_HORIZ) begin
      return row;
    end else if (cls == CLASS_VERT) begin
      return col;
    end
    return 6'(row + col);
  endfunction

  function automatic logic [5:0] lane_of(input logic [1:0] cls, input logic [5:0] row, input logic [5:0] col);
    if (cls == CLASS_HORIZ) begin
      return col;
    end
    return row;
  endfunction

  // state
  typedef enum logic [1:0] {
    IDLE,
    FIND,
    FILL,
    RUN
  } state_t;

  state_t      state;
  // the current position and the queue head use only some of their fields
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t      current;
  entry_t      head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  current_index;
  entry_t [L-1:0] queue;
  logic [$clog2(L+1)-1:0] queued;
  logic [4:0]  gen_row;
  logic [4:0]  gen_col;
  logic        gen_valid;
  logic [9:0]  gen_index;
  logic [5:0]  diagonal;
  logic [10:0] diagonal_start;
  logic        settled;
  logic        placing;

  // window of the current line and the two lines decoded before it
  logic [3:0]  window [3][32];

  assign ready = (state == RUN);
  assign placed = (state == FILL) || (state == RUN);

  // start position
  logic [5:0]  diagonal_length;
  logic [5:0]  diagonal_top;
  logic [5:0]  diagonal_bottom;
  logic        diagonal_found;
  logic [4:0]  found_row;
  logic [4:0]  found_col;
  logic [5:0]  first_row;
  logic [5:0]  diagonal_offset;

  always_comb begin
    first_row = (diagonal < height - 6'd1) ? diagonal : height - 6'd1;
    diagonal_offset = 6'(11'(last_index) - diagonal_start);
    diagonal_top = (diagonal < width - 6'd1) ? diagonal : width - 6'd1;
    diagonal_bottom = (diagonal > height - 6'd1) ? 6'(diagonal - height + 6'd1) : 6'd0;
    diagonal_length = 6'(diagonal_top - diagonal_bottom + 6'd1);
    diagonal_found = (11'(last_index) < diagonal_start + 11'(diagonal_length));
    if (scan_class == CLASS_HORIZ) begin
      found_row = 5'(last_index >> width_log2);
      found_col = 5'(last_index & 10'(width - 6'd1));
      diagonal_found = 1'b1;
    end else if (scan_class == CLASS_VERT) begin
      found_col = 5'(last_index >> height_log2);
      found_row = 5'(last_index & 10'(height - 6'd1));
      diagonal_found = 1'b1;
    end else begin
      found_row = 5'(first_row - diagonal_offset);
      found_col = 5'(diagonal - 6'(found_row));
    end
  end

  // The start diagonal is searched while the end of block is still being
  // decoded. Its last index only grows, so the walk never passes the final
  // one, and the position is taken a cycle after the index is final.
  assign placing = (state == FIND) && diagonal_found && settled;

  // previous position in scan order
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [9:0] step_back(input logic [4:0] row, input logic [4:0] col);
    logic [5:0] next_row;
    logic [5:0] next_col;
    logic [5:0] line;
    next_row = 6'(row);
    next_col = 6'(col);
    if (scan_class == CLASS_HORIZ) begin
      if (col != 5'd0) begin
        next_col = 6'(col) - 6'd1;
      end else begin
        next_row = 6'(row) - 6'd1;
        next_col = width - 6'd1;
      end
    end else if (scan_class == CLASS_VERT) begin
      if (row != 5'd0) begin
        next_row = 6'(row) - 6'd1;
      end else begin
        next_row = height - 6'd1;
        next_col = 6'(col) - 6'd1;
      end
    end else begin
      if ((6'(row) + 6'd1 < height) && (col != 5'd0)) begin
        next_row = 6'(row) + 6'd1;
        next_col = 6'(col) - 6'd1;
      end else begin
        line = 6'(row) + 6'(col) - 6'd1;
        next_col = (line < width - 6'd1) ? line : width - 6'd1;
        next_row = line - next_col;
      end
    end
    return {next_row[4:0], next_col[4:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // context offsets of a position
  function automatic entry_t place(input logic [4:0] row, input logic [4:0] col);
    entry_t e;
    logic [5:0] sum;
    e = '0;
    e.row = row;
    e.col = col;
    e.line = line_of(scan_class, 6'(row), 6'(col));
    e.origin = (row == 5'd0) && (col == 5'd0);
    sum = 6'(row) + 6'(col);
    if (scan_class == CLASS_HORIZ) begin
      e.base_offset = 6'd26 + ((col > 5'd1) ? 6'd10 : 6'(5 * col));
      e.br_offset = (col == 5'd0) ? 5'd7 : 5'd14;
    end else if (scan_class == CLASS_VERT) begin
      e.base_offset = 6'd26 + ((row > 5'd1) ? 6'd10 : 6'(5 * row));
      e.br_offset = (row == 5'd0) ? 5'd7 : 5'd14;
    end else begin
      e.base_offset = (sum == 6'd1) ? 6'd1 : ((sum <= 6'd3) ? 6'd6 : 6'd21);
      e.br_offset = ((row < 5'd2) && (col < 5'd2)) ? 5'd7 : 5'd14;
    end
    if (e.origin) begin
      e.br_offset = 5'd0;
    end
    return e;
  endfunction

  // neighbor fetch for the entry that fills the first free slot
  logic       fill;
  entry_t     filled;
  logic [L:1] target_valid;
  logic [L:1][9:0] target;

  assign fill = gen_valid && (queued < ($clog2(L+1))'(L)) && !advance && ((state == FILL) || (state == RUN));

  always_comb begin
    for (int d = 1; d <= L; d++) begin
      target_valid[d] = 1'b0;
      target[d] = '0;
      if (d <= int'(queued)) begin
        target_valid[d] = 1'b1;
        target[d] = {queue[int'(queued) - d].row, queue[int'(queued) - d].col};
      end else if (d == int'(queued) + 1) begin
        target_valid[d] = 1'b1;
        target[d] = {current.row, current.col};
      end
    end
  end

  always_comb begin
    logic [5:0] near_row [5];
    logic [5:0] near_col [5];
    filled = place(gen_row, gen_col);
    for (int j = 0; j < 5; j++) begin
      near_row[j] = 6'(gen_row);
      near_col[j] = 6'(gen_col);
    end
    near_col[0] = 6'(gen_col) + 6'd1;
    near_row[1] = 6'(gen_row) + 6'd1;
    if (scan_class == CLASS_HORIZ) begin
      near_col[2] = 6'(gen_col) + 6'd2;
      near_col[3] = 6'(gen_col) + 6'd3;
      near_col[4] = 6'(gen_col) + 6'd4;
    end else if (scan_class == CLASS_VERT) begin
      near_row[2] = 6'(gen_row) + 6'd2;
      near_row[3] = 6'(gen_row) + 6'd3;
      near_row[4] = 6'(gen_row) + 6'd4;
    end else begin
      near_row[2] = 6'(gen_row) + 6'd1;
      near_col[2] = 6'(gen_col) + 6'd1;
      near_col[3] = 6'(gen_col) + 6'd2;
      near_row[4] = 6'(gen_row) + 6'd2;
    end

    for (int j = 0; j < 5; j++) begin
      logic       in_area;
      logic [L:1] match;
      logic [5:0] line_index;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [5:0] lane;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [3:0] seen;
      in_area = (near_row[j] < height) && (near_col[j] < width);
      for (int d = 1; d <= L; d++) begin
        match[d] = in_area && target_valid[d] && (target[d] == {near_row[j][4:0], near_col[j][4:0]});
      end
      line_index = 6'(line_of(scan_class, near_row[j], near_col[j]) - current.line);
      lane = lane_of(scan_class, near_row[j], near_col[j]);
      seen = '0;
      if (in_area && (match == '0) && (line_index < 6'd3)) begin
        seen = window[line_index[1:0]][lane[4:0]];
      end
      filled.base_pending = filled.base_pending | match;
      filled.base_part = filled.base_part + ((seen > 4'd3) ? 4'd3 : seen);
      if (j < 3) begin
        filled.br_pending = filled.br_pending | match;
        filled.br_part = filled.br_part + 6'(seen);
      end
    end
  end

  // forwarding of the finishing level
  logic [3:0] level_base;
  entry_t [L-1:0] forwarded;

  assign level_base = (level > 4'd3) ? 4'd3 : level;

  // the level finishing now is at scan distance i + 1 from entry i
  for (genvar i = 0; i < L; i++) begin : forward
    always_comb begin
      forwarded[i] = queue[i];
      if (queue[i].base_pending[i + 1]) begin
        forwarded[i].base_part = queue[i].base_part + level_base;
      end
      if (queue[i].br_pending[i + 1]) begin
        forwarded[i].br_part = queue[i].br_part + 6'(level);
      end
    end
  end

  assign head = queue[0];

  // range contexts
  function automatic logic [4:0] br_context(input logic [4:0] base, input logic [5:0] part);
    logic [5:0] half;
    half = 6'((7'(part) + 7'd1) >> 1);
    return base + ((half > 6'd6) ? 5'd6 : 5'(half));
  endfunction

  assign cur_br_ctx = br_context(current.br_offset, current.br_part);
  assign next_br_ctx = br_context(forwarded[0].br_offset, forwarded[0].br_part);

  // base contexts of the next position for each level of the current one
  logic [3:0][5:0] base_choice;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      logic [4:0] part;
      logic [3:0] half;
      part = 5'(head.base_part) + (head.base_pending[1] ? 5'(v) : 5'd0);
      half = 4'((part + 5'd1) >> 1);
      base_choice[v] = head.origin && (scan_class == CLASS_2D) ? 6'd0 : head.base_offset + ((half > 4'd4) ? 6'd4 : 6'(half));
    end
    pair_ctx = base_choice[pair_from];
    for (int v = 0; v < 4; v++) begin
      pair_upper[v] = (base_choice[v] != pair_ctx);
    end
  end

  // end-of-block context
  logic [10:0] area;

  assign area = 11'd1 << (4'(width_log2) + 4'(height_log2));

  always_comb begin
    if (last_index == 10'd0) begin
      eob_ctx = 2'd0;
    end else if (11'(last_index) <= (area >> 3)) begin
      eob_ctx = 2'd1;
    end else if (11'(last_index) <= (area >> 2)) begin
      eob_ctx = 2'd2;
    end else begin
      eob_ctx = 2'd3;
    end
  end

  assign cur_pos = 10'((10'(current.row) << width_log2) | 10'(current.col));
  assign cur_row = current.row;
  assign cur_first = (current_index == 10'd0);

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      queued <= '0;
      gen_valid <= 1'b0;
    end else if (start) begin
      state <= FIND;
      queued <= '0;
      gen_valid <= 1'b0;
    end else begin
      case (state)
        FIND: begin
          if (placing) begin
            state <= FILL;
            gen_valid <= (last_index != 10'd0);
          end
        end
        FILL: begin
          if (!gen_valid || (fill && ((queued == ($clog2(L+1))'(L - 1)) || (gen_index == 10'd0)))) begin
            state <= RUN;
          end
        end
        default: ;
      endcase
      if (fill) begin
        queued <= queued + 1'b1;
        gen_valid <= (gen_index != 10'd0);
      end else if (advance && (queued != '0)) begin
        queued <= queued - 1'b1;
      end
      if (advance && (current_index == 10'd0)) begin
        state <= IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      width_log2 <= log2w;
      height_log2 <= log2h;
      scan_class <= tx_class;
      last_index <= '0;
      diagonal <= '0;
      diagonal_start <= '0;
      settled <= 1'b0;
    end else if (state == FIND) begin
      last_index <= last;
      settled <= last_final;
      if (!diagonal_found) begin
        diagonal <= diagonal + 6'd1;
        diagonal_start <= diagonal_start + 11'(diagonal_length);
      end
    end
  end

  // generator and current position
  always_ff @(posedge clk) begin
    if (placing) begin
      current <= place(found_row, found_col);
      current_index <= last_index;
      {gen_row, gen_col} <= step_back(found_row, found_col);
      gen_index <= last_index - 10'd1;
    end else begin
      if (fill) begin
        {gen_row, gen_col} <= step_back(gen_row, gen_col);
        gen_index <= gen_index - 10'd1;
      end
      if (advance) begin
        current <= forwarded[0];
        current_index <= current_index - 10'd1;
      end
    end
  end

  // queue entries
  logic queue_clock;

  cdec_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (fill || advance),
    .test_enable (scan_en),
    .gclk        (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (advance) begin
      for (int i = 0; i < L - 1; i++) begin
        queue[i] <= forwarded[i + 1];
      end
    end else begin
      for (int i = 0; i < L; i++) begin
        if (fill && (int'(queued) == i)) begin
          queue[i] <= filled;
        end
      end
    end
  end

  // line window
  logic window_clock;
  logic turn;

  assign turn = (head.line != current.line);

  cdec_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (start || advance),
    .test_enable (scan_en),
    .gclk        (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (start) begin
      for (int k = 0; k < 3; k++) begin
        for (int n = 0; n < 32; n++) begin
          window[k][n] <= '0;
        end
      end
    end else begin
      for (int n = 0; n < 32; n++) begin
        logic [3:0] written;
        written = (5'(n) == 5'(lane_of(scan_class, 6'(current.row), 6'(current.col)))) ? level : window[0][n];
        if (turn) begin
          window[2][n] <= window[1][n];
          window[1][n] <= written;
          window[0][n] <= '0;
        end else begin
          window[0][n] <= written;
        end
      end
    end
  end

endmodule
