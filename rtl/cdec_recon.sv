// Reconstruction of signed levels from finished level maps, in raster order,
// four levels a beat. Level-map words are fetched into a two-word queue and
// split into beats. A beat stays in the read stage while it reads the slot of
// each entry with bit 7 set (a level of 15) from the deferred buffers, one a
// cycle, and the emit stage then forms the 24-bit levels for the two-entry
// output buffer.
module cdec_recon (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lm_valid,
  input  logic [2:0]  lm_log2w,
  input  logic [2:0]  lm_log2h,
  output logic        lm_req,
  output logic [6:0]  lm_addr,
  input  logic [63:0] lm_rdata,
  output logic        db_req,
  output logic [8:0]  db_addr,
  input  logic [31:0] db_rdata,
  output logic        rec_done,
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [95:0] coef_data,
  output logic        ev_block_done
);

  function automatic logic holds_max(input logic [31:0] entries);
    logic found;
    found = 1'b0;
    for (int j = 0; j < 4; j++) begin
      found = found || entries[8*j + 7];
    end
    return found;
  endfunction

  // level of a Golomb entry, (x + 14) & 0xFFFFF
  function automatic logic [19:0] golomb_level(input logic [3:0] high, input logic [15:0] low);
    return {high, low} + 20'd14;
  endfunction

  // word fetch
  logic       fetch_active;
  logic       fetch_complete;
  logic [6:0] fetch_addr;
  logic [6:0] fetch_last;
  logic [3:0] area_log2;
  logic       fetch_start;
  logic       fetch_room;
  logic       word_request;
  logic       word_pending;
  logic       word_pending_last;

  assign fetch_start = lm_valid && !fetch_active;
  assign word_request = fetch_room && (fetch_start || (fetch_active && !fetch_complete));
  assign area_log2 = 4'(lm_log2w) + 4'(lm_log2h);
  assign lm_req = word_request;
  assign lm_addr = fetch_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_complete <= 1'b0;
      fetch_addr <= '0;
      fetch_last <= '0;
      word_pending <= 1'b0;
      word_pending_last <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_last <= 7'((8'd1 << (area_log2 - 4'd3)) - 8'd1);
      end

      if (word_request) begin
        fetch_addr <= fetch_addr + 7'd1;
        if (fetch_active && fetch_addr == fetch_last) begin
          fetch_complete <= 1'b1;
        end
      end

      if (rec_done) begin
        fetch_active <= 1'b0;
        fetch_complete <= 1'b0;
        fetch_addr <= '0;
      end

      word_pending <= word_request;
      word_pending_last <= fetch_active && fetch_addr == fetch_last;
    end
  end

  // word queue
  logic [1:0]  word_valid;
  logic [1:0]  word_upper;
  logic [1:0]  word_last;
  logic [63:0] word_data [2];
  logic        word_write_index;
  logic        word_read_index;
  logic        head_valid;
  logic        head_upper;
  logic        head_last;
  logic [31:0] head_entries;
  logic [1:0]  word_holds_max;
  logic        words_hold_max;
  logic        beat_load;
  logic [1:0]  word_count;
  logic        word_freed;

  // A read is made only when its word is sure to find a free slot, because
  // the SRAM data is valid for one cycle only. Counting the slot freed in this
  // cycle keeps the queue far enough ahead to hide the fetch restart at a
  // block boundary.
  assign word_count = 2'(word_valid[0]) + 2'(word_valid[1]) + 2'(word_pending);
  assign word_freed = beat_load && head_upper;
  assign fetch_room = word_count < 2'd2 || (word_count == 2'd2 && word_freed);

  assign head_valid = word_valid[word_read_index];
  assign head_upper = word_upper[word_read_index];
  assign head_last = word_last[word_read_index] && head_upper;
  assign head_entries = head_upper ? word_data[word_read_index][63:32] : word_data[word_read_index][31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= '0;
      word_upper <= '0;
      word_last <= '0;
      word_write_index <= 1'b0;
      word_read_index <= 1'b0;
    end else begin
      if (word_pending) begin
        word_valid[word_write_index] <= 1'b1;
        word_upper[word_write_index] <= 1'b0;
        word_last[word_write_index] <= word_pending_last;
        word_write_index <= !word_write_index;
      end

      if (beat_load) begin
        if (head_upper) begin
          word_valid[word_read_index] <= 1'b0;
          word_read_index <= !word_read_index;
        end else begin
          word_upper[word_read_index] <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : word_slot
    logic        word_clock;
    logic [63:0] data;

    cdec_clock_gate gate (
      .clk         (clk),
      .enable      (word_pending && word_write_index == 1'(i)),
      .test_enable (scan_en),
      .gclk        (word_clock)
    );

    always_ff @(posedge word_clock) begin
      data <= lm_rdata;
    end

    assign word_data[i] = data;

    assign word_holds_max[i] = word_valid[i] && (holds_max(word_data[i][63:32]) || (!word_upper[i] && holds_max(word_data[i][31:0])));
  end

  assign words_hold_max = |word_holds_max;

  // read stage
  logic             beat_valid;
  logic             beat_last;
  logic [3:0]       beat_pending;
  logic [3:0]       beat_golomb;
  logic [3:0]       beat_sign;
  logic [3:0][3:0]  beat_level;
  logic [15:0]      beat_remainder [4];
  logic [7:0]       beat_number;
  logic [7:0]       load_number;
  logic [3:0]       pick;
  logic [1:0]       pick_index;
  logic [3:0]       pending_after;
  logic             deferred_read;
  logic             read_returning;
  logic [1:0]       read_slot;
  logic [15:0]      read_half;
  logic             beat_leave;
  logic             emit_room;

  // The slot of position 4 * beat_number + j is half j[0] of word
  // {beat_number, j[1]}, and address bit 8 selects the borrowed buffer.
  assign pick = beat_pending & (~beat_pending + 4'd1);
  assign pick_index = {pick[3] || pick[2], pick[3] || pick[1]};
  assign deferred_read = (beat_pending != '0);
  assign pending_after = beat_pending & ~pick;
  assign db_req = deferred_read;
  assign db_addr = {beat_number, pick_index[1]};
  assign read_half = read_slot[0] ? db_rdata[31:16] : db_rdata[15:0];

  assign beat_leave = beat_valid && beat_pending == '0 && emit_room;
  assign beat_load = head_valid && (!beat_valid || beat_leave);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_pending <= '0;
      beat_golomb <= '0;
      load_number <= '0;
      read_returning <= 1'b0;
      read_slot <= '0;
    end else begin
      read_returning <= deferred_read;
      read_slot <= pick_index;

      if (beat_load) begin
        beat_valid <= 1'b1;
        beat_last <= head_last;
        beat_golomb <= '0;
        for (int j = 0; j < 4; j++) begin
          beat_pending[j] <= head_entries[8*j + 7];
        end
      end else begin
        beat_pending <= pending_after;
        if (beat_leave) begin
          beat_valid <= 1'b0;
        end
        if (deferred_read) begin
          beat_golomb <= beat_golomb | pick;
        end
      end

      if (beat_load) begin
        load_number <= head_last ? '0 : load_number + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_number <= load_number;
      for (int j = 0; j < 4; j++) begin
        beat_level[j] <= head_entries[8*j +: 4];
        beat_sign[j] <= head_entries[8*j + 4];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : remainder_slot
    logic        remainder_clock;
    logic [15:0] remainder;

    cdec_clock_gate gate (
      .clk         (clk),
      .enable      (read_returning && read_slot == 2'(j)),
      .test_enable (scan_en),
      .gclk        (remainder_clock)
    );

    always_ff @(posedge remainder_clock) begin
      remainder <= read_half;
    end

    assign beat_remainder[j] = remainder;
  end

  // Release the block once every level-map word is queued and every Golomb
  // entry has had its read, so the next block's fetch overlaps this block's drain.
  assign rec_done = fetch_active && fetch_complete && !word_pending && !words_hold_max && pending_after == '0;

  // emit stage
  logic             emit_valid;
  logic             emit_last;
  logic [3:0]       emit_sign;
  logic [3:0][19:0] emit_magnitude;
  logic             emit_clock;
  logic             buffer_ready;
  logic [95:0]      emit_levels;

  assign emit_room = !emit_valid || buffer_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
    end else if (beat_leave) begin
      emit_valid <= 1'b1;
    end else if (buffer_ready) begin
      emit_valid <= 1'b0;
    end
  end

  cdec_clock_gate emit_gate (
    .clk         (clk),
    .enable      (beat_leave),
    .test_enable (scan_en),
    .gclk        (emit_clock)
  );

  // The value read back in the cycle a beat leaves goes straight to the emit
  // stage, because the read stage has no cycle left to capture it. The add of
  // 14 is made here and the negation after the register, so neither path
  // holds two carry chains.
  always_ff @(posedge emit_clock) begin
    emit_last <= beat_last;
    emit_sign <= beat_sign;
    for (int j = 0; j < 4; j++) begin
      if (!beat_golomb[j]) begin
        emit_magnitude[j] <= 20'(beat_level[j]);
      end else if (read_returning && read_slot == 2'(j)) begin
        emit_magnitude[j] <= golomb_level(beat_level[j], read_half);
      end else begin
        emit_magnitude[j] <= golomb_level(beat_level[j], beat_remainder[j]);
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : signed_level
    logic [23:0] magnitude;

    assign magnitude = 24'(emit_magnitude[j]);
    assign emit_levels[24*j +: 24] = emit_sign[j] ? ~magnitude + 24'd1 : magnitude;
  end

  // coefficient port
  logic [96:0] buffer_out;

  cdec_stream_buffer #(
    .WIDTH (97)
  ) coef_buffer (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (emit_valid),
    .in_ready  (buffer_ready),
    .in_data   ({emit_last, emit_levels}),
    .out_valid (coef_valid),
    .out_ready (coef_ready),
    .out_data  (buffer_out)
  );

  assign coef_data = buffer_out[95:0];
  assign ev_block_done = coef_valid && coef_ready && buffer_out[96];

endmodule
