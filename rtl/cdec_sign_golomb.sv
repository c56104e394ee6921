// Sign and Golomb pass, in forward scan order. A zero entry of the level map
// costs one cycle, and a nonzero one takes its sign (the DC sign adaptive, the
// others bypass bits) while the next word is read, followed by the Golomb code
// of a level of 15. We keep bits 15:0 of a Golomb value in the deferred-bit
// slot of its position and bits 19:16 in its level-map entry. The block result
// is summed as we go, and the pass holds at the end of the block until the
// result buffer takes it.
module cdec_sign_golomb
  import cdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // block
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
  output logic        dw_we,
  output logic [8:0]  dw_addr,
  output logic [31:0] dw_data,
  input  logic [31:0] dw_rdata,
  // block result
  output logic        result_valid,
  input  logic        result_ready,
  output logic [7:0]  result_data,
  // errors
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
    SLOT_READ,
    SLOT_MERGE,
    SLOT_WRITE,
    RESULT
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
  logic        sign;
  logic [19:0] magnitude;
  logic [31:0] slot_word;
  logic [5:0]  cul_level;
  logic [1:0]  dc_category;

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
  logic slot_read;
  logic move;

  // Positions 512 and up go to the other buffer, which may still be owned by
  // reconstruction of the previous block.
  assign update = pending && sd_update;
  assign negative = sd_bit;
  assign sign_done = (state == SIGN) && update;
  assign golomb = (level == 4'd15);
  assign slot_read = (state == SLOT_READ) && (!position[9] || spill_ok);
  assign move = ((state == CHECK) && skip) || (sign_done && !golomb) || (state == SLOT_WRITE);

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
              state <= SLOT_READ;
            end else if (sd_bit) begin
              state <= SUFFIX;
            end else if (zeros == 5'd19) begin
              state <= SLOT_READ;
            end
          end
        end
        SUFFIX: begin
          if (update && (suffix_left == 5'd1)) begin
            state <= SLOT_READ;
          end
        end
        SLOT_READ: begin
          if (slot_read) begin
            state <= SLOT_MERGE;
          end
        end
        SLOT_MERGE: begin
          state <= SLOT_WRITE;
        end
        RESULT: begin
          if (result_ready) begin
            state <= IDLE;
          end
        end
        default: ;
      endcase

      if (move && last) begin
        state <= RESULT;
      end else if (move) begin
        state <= CHECK;
      end
      if (slot_read && position[9]) begin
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

  // entry of a level 15: flag, sign and bits 19:16 of the Golomb value
  logic [63:0] golomb_word;

  // Written under a compare per lane, as in the base-range pass, because the
  // variable part-select becomes a select with a negative offset in the Yosys
  // netlist, which Verilator evaluates wrongly.
  always_comb begin
    golomb_word = word;
    for (int entry = 0; entry < 8; entry++) begin
      if (lane == 3'(entry)) begin
        golomb_word[8*entry +: 8] = {1'b1, 2'b00, sign, value[19:16]};
      end
    end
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
      sign <= negative;
    end
    if ((state == SLOT_WRITE) && same_word) begin
      held_word <= golomb_word;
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
  end

  // slot update, the read word is registered before the half is merged in
  always_ff @(posedge clk) begin
    if (state == SLOT_READ) begin
      magnitude <= value + 20'd14;
    end
    if (state == SLOT_MERGE) begin
      slot_word <= position[0] ? {value[15:0], dw_rdata[15:0]} : {dw_rdata[31:16], value[15:0]};
    end
  end

  // block result, taken from the held entry so the level-map read stays off
  // this path
  logic [3:0] held_level;
  logic [5:0] contribution;
  logic [6:0] cul_sum;

  assign held_level = word[8*lane +: 4];
  assign contribution = (held_level == 4'd15) ? ((magnitude[19:6] != '0) ? 6'd63 : magnitude[5:0]) : 6'(held_level);
  assign cul_sum = 7'(cul_level) + 7'(contribution);

  always_ff @(posedge clk) begin
    if (start) begin
      cul_level <= '0;
      dc_category <= '0;
    end else begin
      if (move && (state != CHECK)) begin
        cul_level <= cul_sum[6] ? 6'd63 : cul_sum[5:0];
      end
      if (sign_done && (index == 11'd0)) begin
        dc_category <= negative ? 2'd1 : 2'd2;
      end
    end
  end

  assign result_valid = (state == RESULT);
  assign result_data = {dc_category, cul_level};

  // level map: fetches, the read-ahead and entry writes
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
    if (state == SLOT_WRITE) begin
      lm_req = 1'b1;
      lm_we = 1'b1;
      lm_wdata = golomb_word;
    end
  end

  // deferred-bit slot, address bit 8 selects the borrowed buffer
  assign dw_req = slot_read || (state == SLOT_WRITE);
  assign dw_we = (state == SLOT_WRITE);
  assign dw_addr = position[9:1];
  assign dw_data = slot_word;

  assign done = (state == RESULT) && result_ready;
  assign err_golomb = (state == PREFIX) && update && !sd_bit && (zeros == 5'd19);

  // no clock gates in this unit
  logic unused;
  assign unused = scan_en;

endmodule
