// Sign and Golomb pass, in forward scan order. A zero entry of the level map
// costs one cycle, and a nonzero one takes its sign (the DC sign adaptive, the
// others bypass bits) while the next word is read, followed by the Golomb code
// of a level of 15. Each Golomb value is stored at its raster rank among the
// block's level-15 positions, counted from per-row totals kept during the
// base-range pass and the entries before it in its row.
module cdec_sign_golomb
  import cdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // block
  input  logic        block_start,
  input  logic        level15,
  input  logic [4:0]  level15_row,
  input  logic        start,
  input  logic [2:0]  log2w,
  input  logic [2:0]  log2h,
  input  logic [1:0]  tx_class,
  input  logic [10:0] eob,
  output logic        done,
  output logic        spilled,
  // symbol decoder
  input  logic        bits_ready,
  output logic        sd_start,
  output logic        sd_dc,
  output logic        load_dc,
  input  logic        sd_update,
  input  logic        sd_bit,
  // level map
  output logic        lm_req,
  output logic        lm_we,
  output logic [6:0]  lm_addr,
  output logic [63:0] lm_wdata,
  input  logic [63:0] lm_rdata,
  // deferred bits
  input  logic        spill_ok,
  output logic        dw_req,
  output logic [8:0]  dw_addr,
  output logic [31:0] dw_data,
  // errors
  output logic        err_overflow,
  output logic        err_golomb
);

  typedef enum logic [3:0] {
    IDLE,
    FETCH,
    CHECK,
    DC_LOAD,
    SIGN,
    PREFIX,
    SUFFIX,
    COUNT,
    COUNT_ADD,
    RANK,
    STORE
  } state_t;

  state_t      state;
  logic        pending;
  logic [10:0] index;
  logic [4:0]  row;
  logic [4:0]  col;
  logic [63:0] word;
  logic [63:0] held_word;
  logic        use_held;
  logic [4:0]  zeros;
  logic [4:0]  suffix_left;
  logic [19:0] value;
  logic [9:0]  in_row;
  logic [6:0]  count_word;

  // per-row counts of level-15 positions, turned into row prefixes at start
  logic [9:0]  row_count [32];
  logic [5:0]  prefix_row;
  logic [9:0]  prefix_sum;
  logic        prefix_busy;

  assign prefix_busy = !prefix_row[5];

  logic count_clock;

  cdec_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (block_start || level15 || prefix_busy),
    .test_enable (scan_en),
    .gclk        (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (block_start) begin
      for (int r = 0; r < 32; r++) begin
        row_count[r] <= '0;
      end
    end else if (level15) begin
      row_count[level15_row] <= row_count[level15_row] + 10'd1;
    end else if (prefix_busy) begin
      row_count[prefix_row[4:0]] <= prefix_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_row <= 6'd32;
    end else if (start) begin
      prefix_row <= '0;
    end else if (prefix_busy) begin
      prefix_row <= prefix_row + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      prefix_sum <= '0;
    end else if (prefix_busy) begin
      prefix_sum <= prefix_sum + row_count[prefix_row[4:0]];
    end
  end

  // forward scan
  logic [5:0]  width;
  logic [5:0]  height;
  logic [9:0]  position;
  logic [2:0]  lane;
  logic [4:0]  next_row;
  logic [4:0]  next_col;
  logic        last;

  assign width = 6'd1 << log2w;
  assign height = 6'd1 << log2h;
  assign position = 10'((10'(row) << log2w) | 10'(col));
  assign lane = position[2:0];
  assign last = (index == eob - 11'd1);

  logic [5:0]  diagonal;
  logic [5:0]  first_row;

  assign diagonal = 6'(row) + 6'(col) + 6'd1;
  assign first_row = (diagonal < height - 6'd1) ? diagonal : height - 6'd1;

  always_comb begin
    next_row = row;
    next_col = col;
    if (tx_class == CLASS_HORIZ) begin
      if (6'(col) + 6'd1 < width) begin
        next_col = col + 5'd1;
      end else begin
        next_row = row + 5'd1;
        next_col = '0;
      end
    end else if (tx_class == CLASS_VERT) begin
      if (6'(row) + 6'd1 < height) begin
        next_row = row + 5'd1;
      end else begin
        next_row = '0;
        next_col = col + 5'd1;
      end
    end else begin
      if ((row != 5'd0) && (6'(col) + 6'd1 < width)) begin
        next_row = row - 5'd1;
        next_col = col + 5'd1;
      end else begin
        next_row = first_row[4:0];
        next_col = 5'(diagonal - first_row);
      end
    end
  end

  // entry of the position, from the fetch of the last cycle or from the word
  // taken while the previous sign was decoded
  logic [63:0] entry_word;
  logic [3:0]  level;
  logic        skip;

  assign entry_word = (state != CHECK) ? word : (use_held ? held_word : lm_rdata);
  assign level = entry_word[8*lane +: 4];
  assign skip = (level == 4'd0);

  // row entries before the position: earlier words of its row, then its own
  logic [6:0]  row_first_word;
  logic [2:0]  row_first_lane;
  logic [3:0]  before_in_word;
  logic [3:0]  full_word;

  assign row_first_word = 7'((10'(row) << log2w) >> 3);
  assign row_first_lane = (log2w == 3'd2) ? {row[0], 2'b00} : 3'd0;

  always_comb begin
    before_in_word = '0;
    full_word = '0;
    for (int k = 0; k < 8; k++) begin
      if ((3'(k) >= row_first_lane) && (3'(k) < lane) && (word[8*k +: 4] == 4'd15)) begin
        before_in_word = before_in_word + 4'd1;
      end
      if (lm_rdata[8*k +: 4] == 4'd15) begin
        full_word = full_word + 4'd1;
      end
    end
  end

  logic [9:0] rank;

  always_ff @(posedge clk) begin
    if (state == RANK) begin
      rank <= row_count[row] + in_row;
    end
  end

  // symbol requests
  logic sign_start;
  logic bit_start;

  assign sign_start = ((state == CHECK) && !skip && (index != 11'd0)) || ((state == SIGN) && !pending);
  assign bit_start = (state == PREFIX) || (state == SUFFIX);
  assign sd_start = bits_ready && !pending && (sign_start || bit_start);
  assign sd_dc = (index == 11'd0) && ((state == DC_LOAD) || (state == SIGN));
  assign load_dc = (state == DC_LOAD);

  // sequencing
  logic update;
  logic negative;
  logic sign_done;
  logic golomb;
  logic store_wait;
  logic store_done;
  logic move;

  assign update = pending && sd_update;
  assign negative = sd_bit;
  assign sign_done = (state == SIGN) && update;
  assign golomb = (level == 4'd15);
  assign store_wait = (rank[9:8] == 2'd1) && !spill_ok;
  assign store_done = (state == STORE) && !store_wait;
  assign move = ((state == CHECK) && skip) || (sign_done && !golomb) || store_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pending <= 1'b0;
      spilled <= 1'b0;
    end else begin
      if (sd_start) begin
        pending <= 1'b1;
      end else if (sd_update) begin
        pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= FETCH;
            spilled <= 1'b0;
          end
        end
        FETCH: begin
          state <= CHECK;
        end
        CHECK: begin
          if (!skip && (index == 11'd0)) begin
            state <= DC_LOAD;
          end else if (!skip) begin
            state <= SIGN;
          end
        end
        DC_LOAD: begin
          state <= SIGN;
        end
        SIGN: begin
          if (update && golomb) begin
            state <= PREFIX;
          end
        end
        PREFIX: begin
          if (update) begin
            if (sd_bit && (zeros == 5'd0)) begin
              state <= COUNT;
            end else if (sd_bit) begin
              state <= SUFFIX;
            end else if (zeros == 5'd19) begin
              state <= COUNT;
            end
          end
        end
        SUFFIX: begin
          if (update && (suffix_left == 5'd1)) begin
            state <= COUNT;
          end
        end
        COUNT, COUNT_ADD: begin
          if (count_word == 7'(position >> 3)) begin
            state <= RANK;
          end else begin
            state <= COUNT_ADD;
          end
        end
        RANK: begin
          if (!prefix_busy || (prefix_row > 6'(row))) begin
            state <= STORE;
          end
        end
        default: ;
      endcase

      if (move && last) begin
        state <= IDLE;
      end else if (move) begin
        state <= CHECK;
      end
      if (store_done && (rank >= 10'd256) && (rank < 10'd512)) begin
        spilled <= 1'b1;
      end
    end
  end

  // The word of the next position is read while a sign is decoded. When it is
  // the word whose sign is being written, the read misses that write, so the
  // sign is merged into the held copy.
  logic [63:0] signed_word;
  logic        next_read;
  logic        same_word;

  always_comb begin
    signed_word = word;
    signed_word[8*lane + 4] = 1'b1;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] fetch_position;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fetch_position = 10'((10'(next_row) << log2w) | 10'(next_col));
  assign next_read = sd_start && sign_start && !last;
  assign same_word = (fetch_position[9:3] == position[9:3]);

  always_ff @(posedge clk) begin
    if (start) begin
      index <= '0;
      row <= '0;
      col <= '0;
      use_held <= 1'b0;
    end else if (move) begin
      index <= index + 11'd1;
      row <= next_row;
      col <= next_col;
      use_held <= (state != CHECK);
    end
    if (state == CHECK) begin
      word <= entry_word;
    end
    if (sign_done) begin
      held_word <= same_word ? (negative ? signed_word : word) : lm_rdata;
    end
    if (state == CHECK) begin
      zeros <= '0;
      value <= 20'd1;
    end
    if ((state == PREFIX) && update) begin
      if (!sd_bit) begin
        zeros <= zeros + 5'd1;
      end
      suffix_left <= zeros;
    end
    if ((state == SUFFIX) && update) begin
      value <= {value[18:0], sd_bit};
      suffix_left <= suffix_left - 5'd1;
    end
    if (state != COUNT && state != COUNT_ADD) begin
      count_word <= row_first_word;
      in_row <= '0;
    end else begin
      count_word <= count_word + 7'd1;
      if (state == COUNT) begin
        in_row <= 10'(before_in_word);
      end else begin
        in_row <= in_row + 10'(full_word);
      end
    end
  end

  // level map: fetches, the read-ahead, sign writes and the row count reads
  always_comb begin
    lm_req = 1'b0;
    lm_we = 1'b0;
    lm_addr = position[9:3];
    lm_wdata = signed_word;
    if (state == FETCH) begin
      lm_req = 1'b1;
    end
    if (((state == CHECK) && skip && !last) || next_read) begin
      lm_req = 1'b1;
      lm_addr = fetch_position[9:3];
    end
    if (sign_done && negative) begin
      lm_req = 1'b1;
      lm_we = 1'b1;
    end
    if ((state == COUNT || state == COUNT_ADD) && (count_word != 7'(position >> 3))) begin
      lm_req = 1'b1;
      lm_addr = count_word;
    end
  end

  // deferred word
  assign dw_req = store_done && !rank[9];
  assign dw_addr = rank[8:0];
  assign dw_data = 32'(value);

  assign done = move && last;
  assign err_overflow = store_done && rank[9];
  assign err_golomb = (state == PREFIX) && update && !sd_bit && (zeros == 5'd19);

endmodule
