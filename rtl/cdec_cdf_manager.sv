// Working CDFs, shared-context staging, class swap, load and save, and the
// arbitration of the CDF store. The current class sits in two register files
// (bits 63:0 and 127:64 of its words), and every CDF the decoder uses, staged
// ones included, is first copied into the prefetch register and goes back where
// it came from in the symbol's update cycle. A class swap writes the set back
// and reloads it in one pass, in parallel when the two classes use different
// banks. The 32x32 and 64x64 classes of a plane share their range words.
module cdec_cdf_manager
  import cdec_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  // working-CDF reads, data in the next cycle
  input  logic                read_low,
  input  logic [5:0]          read_low_addr,
  input  logic                read_high,
  input  logic [5:0]          read_high_addr,
  // range candidate, captured the cycle after its read
  input  logic                candidate_capture,
  input  logic [6:0]          candidate_half,
  // prefetch register load
  input  logic                prefetch_load,
  input  logic [1:0]          prefetch_source,
  input  logic [6:0]          prefetch_half,
  input  logic [3:0]          prefetch_nsym,
  // symbol decoder
  output logic [3:0]          nsym,
  output logic [CDF_BITS-1:0] cdf,
  output logic [5:0]          count,
  input  logic                adapt,
  input  logic [CDF_BITS-1:0] adapted_cdf,
  input  logic [5:0]          adapted_count,
  // shared contexts of a block
  input  logic                stage_load,
  input  logic                stage_plane,
  input  logic [2:0]          stage_multisize,
  input  logic                stage_eob_ctx,
  input  logic [1:0]          stage_dc_ctx,
  input  logic                stage_store,
  output logic                stage_busy,
  // class swap and working-set write-back
  input  logic                swap_start,
  input  logic                swap_reload,
  input  logic                swap_plane,
  input  logic [2:0]          swap_class,
  output logic                swap_busy,
  output logic                class_valid,
  output logic                class_plane,
  output logic [2:0]          class_size,
  // regions
  input  logic                region_empty,
  input  logic                region_swap,
  output logic                live_loaded,
  output logic                loading,
  output logic                saving,
  // CDF load stream
  input  logic                load_valid,
  input  logic [63:0]         load_data,
  output logic                load_ready,
  input  logic                load_port_take,
  output logic                load_accept,
  // CDF save stream
  output logic                save_valid,
  output logic [63:0]         save_data,
  input  logic                save_ready,
  // events
  output logic                ev_swap_start,
  output logic                ev_swap_done,
  output logic [7:0]          swap_cycles
);

  // working-set register files
  logic        file_read [2];
  logic [5:0]  file_raddr [2];
  logic [63:0] file_rdata [2];
  logic        file_write [2];
  logic [5:0]  file_waddr [2];
  logic [63:0] file_wdata [2];

  for (genvar f = 0; f < 2; f++) begin : file
    cdec_sram_regfile_64x64 ram (
      .clk   (clk),
      .test_enable (scan_en),
      .ren   (file_read[f]),
      .raddr (file_raddr[f]),
      .rdata (file_rdata[f]),
      .wen   (file_write[f]),
      .waddr (file_waddr[f]),
      .wdata (file_wdata[f])
    );
  end

  // store
  logic [3:0]        bank_req;
  logic [3:0]        bank_we;
  logic [3:0][1:0]   bank_wmask;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_wdata;
  logic [1:0]        read_en;
  logic [1:0][1:0]   read_bank;
  logic [1:0][127:0] read_data;

  cdec_cdf_store u_store (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bank_req   (bank_req),
    .bank_we    (bank_we),
    .bank_wmask (bank_wmask),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .read_en    (read_en),
    .read_bank  (read_bank),
    .read_data  (read_data)
  );

  // half-word packing
  function automatic logic [63:0] pack_half(input logic [44:0] values, input logic [5:0] counter);
    return {counter, 13'b0, values};
  endfunction

  logic live_region;

  // ---------------------------------------------------------------------------
  // decode reads with write bypass

  logic [63:0] adapted_half;
  logic        adapt_file;
  logic        last_valid;
  logic [6:0]  last_half;
  logic [63:0] last_data;
  logic [5:0]  read_addr_seen [2];
  logic [63:0] bypassed [2];
  logic [6:0]  current_half;

  logic [1:0]  target;

  assign adapted_half = pack_half(adapted_cdf[44:0], adapted_count);
  assign adapt_file = adapt && (target == PF_FILE);

  always_ff @(posedge clk) begin
    if (read_low) begin
      read_addr_seen[0] <= read_low_addr;
    end
    if (read_high) begin
      read_addr_seen[1] <= read_high_addr;
    end
  end

  // A read misses a write made in its own cycle or in the cycle after it, so
  // both are taken from the last-write register or the adapter output.
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic [6:0] half;
      half = {read_addr_seen[f], 1'(f)};
      bypassed[f] = file_rdata[f];
      if (last_valid && (last_half == half)) begin
        bypassed[f] = last_data;
      end
      if (adapt_file && (current_half == half)) begin
        bypassed[f] = adapted_half;
      end
    end
  end

  // range candidate
  logic [63:0] candidate;
  logic [63:0] candidate_next;
  logic [6:0]  candidate_held;
  logic        candidate_clock;

  always_comb begin
    candidate_next = bypassed[candidate_half[0]];
  end

  cdec_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_capture),
    .test_enable (scan_en),
    .gclk        (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    candidate <= candidate_next;
    candidate_held <= candidate_half;
  end

  // prefetch register, the only CDF source of the decoder
  // bits 57:45 of a half-word are never used by a CDF
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         half_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CDF_BITS-1:0] prefetch_cdf;
  logic [5:0]          prefetch_count;
  logic [CDF_BITS-1:0] prefetch_cdf_next;
  logic [5:0]          prefetch_count_next;
  logic                prefetch_clock;
  logic [127:0]        eob_word [2];
  logic [127:0]        dc_word;
  logic                stage_double;
  logic                stage_dc_half;

  always_comb begin
    if (prefetch_source == PF_CANDIDATE) begin
      half_next = candidate;
      if (adapt_file && (current_half == candidate_held)) begin
        half_next = adapted_half;
      end
    end else begin
      half_next = bypassed[prefetch_half[0]];
      if (adapt_file && (current_half == prefetch_half)) begin
        half_next = adapted_half;
      end
    end
    case (prefetch_source)
      PF_EOB: begin
        if (stage_double) begin
          prefetch_cdf_next = {eob_word[1][21:0], eob_word[0]};
          prefetch_count_next = eob_word[1][127:122];
        end else begin
          prefetch_cdf_next = CDF_BITS'(eob_word[0][119:0]);
          prefetch_count_next = eob_word[0][127:122];
        end
      end
      PF_DC: begin
        prefetch_cdf_next = CDF_BITS'(stage_dc_half ? dc_word[78:64] : dc_word[14:0]);
        prefetch_count_next = stage_dc_half ? dc_word[127:122] : dc_word[63:58];
      end
      default: begin
        prefetch_cdf_next = CDF_BITS'(half_next[44:0]);
        prefetch_count_next = half_next[63:58];
      end
    endcase
  end

  cdec_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (prefetch_load),
    .test_enable (scan_en),
    .gclk        (prefetch_clock)
  );

  always_ff @(posedge prefetch_clock) begin
    prefetch_cdf <= prefetch_cdf_next;
    prefetch_count <= prefetch_count_next;
    current_half <= (prefetch_source == PF_CANDIDATE) ? candidate_held : prefetch_half;
    target <= (prefetch_source == PF_CANDIDATE) ? PF_FILE : prefetch_source;
    nsym <= prefetch_nsym;
  end

  assign cdf = prefetch_cdf;
  assign count = prefetch_count;

  // last write to the register files
  logic swap_writes;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else if (swap_writes) begin
      last_valid <= 1'b0;
    end else if (adapt_file) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (adapt_file) begin
      last_half <= current_half;
      last_data <= adapted_half;
    end
  end

  // ---------------------------------------------------------------------------
  // staging register of the shared contexts

  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_READ,
    STAGE_WAIT,
    STAGE_WRITE
  } stage_state_t;

  stage_state_t stage_state;
  logic         stage_bank_plane;
  logic [4:0]   stage_eob_offset;
  logic         stage_dc_index;
  logic [7:0]   stage_eob_addr;
  logic [7:0]   stage_dc_addr;
  logic [1:0]   stage_step;
  logic [1:0]   stage_steps;
  logic [1:0]   stage_landing;
  logic         stage_land;
  logic         stage_request;
  logic         stage_grant;
  logic [7:0]   stage_addr;
  logic [127:0] stage_wdata;

  // Only the offsets are registered. The upper address bits never change, and
  // synthesis removes flops that hold a constant, so the netlist's registers
  // would no longer match these.
  assign stage_eob_addr = WORD_EOB_PT + 8'(stage_eob_offset);
  assign stage_dc_addr = WORD_DC_SIGN + 8'(stage_dc_index);

  assign stage_busy = (stage_state != STAGE_IDLE);
  assign stage_steps = stage_double ? 2'd2 : 2'd1;

  // step 0 and 1 are the end-of-block words, the last one the DC-sign word
  always_comb begin
    stage_addr = stage_dc_addr;
    stage_wdata = dc_word;
    if (stage_step < stage_steps) begin
      stage_addr = stage_eob_addr + 8'(stage_step);
      stage_wdata = eob_word[stage_step[0]];
    end
  end

  assign stage_request = (stage_state == STAGE_READ) || (stage_state == STAGE_WRITE);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_state <= STAGE_IDLE;
      stage_land <= 1'b0;
    end else begin
      stage_land <= (stage_state == STAGE_READ) && stage_grant;
      case (stage_state)
        STAGE_IDLE: begin
          if (stage_load) begin
            stage_state <= STAGE_READ;
          end else if (stage_store) begin
            stage_state <= STAGE_WRITE;
          end
        end
        STAGE_READ: begin
          if (stage_grant && (stage_step == stage_steps)) begin
            stage_state <= STAGE_WAIT;
          end
        end
        STAGE_WAIT: begin
          stage_state <= STAGE_IDLE;
        end
        default: begin
          if (stage_grant && (stage_step == stage_steps)) begin
            stage_state <= STAGE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((stage_state == STAGE_IDLE) && (stage_load || stage_store)) begin
      stage_step <= '0;
    end else if (stage_request && stage_grant) begin
      stage_step <= stage_step + 2'd1;
    end
    if (stage_request && stage_grant) begin
      stage_landing <= stage_step;
    end
    if (stage_load && (stage_state == STAGE_IDLE)) begin
      stage_bank_plane <= stage_plane;
      stage_double <= (stage_multisize > 3'd4);
      stage_eob_offset <= (stage_multisize > 3'd4) ? (5'd10 + {1'b0, 2'(stage_multisize - 3'd5), 2'b00} + {3'd0, stage_eob_ctx, 1'b0})
                                                   : ({1'b0, stage_multisize, 1'b0} + 5'(stage_eob_ctx));
      stage_dc_index <= stage_dc_ctx[1];
      stage_dc_half <= stage_dc_ctx[0];
    end
  end

  // staging data: store reads land here, the decoder adapts them in place
  logic        stage_clock;
  logic        adapt_eob;
  logic        adapt_dc;

  assign adapt_eob = adapt && (target == PF_EOB);
  assign adapt_dc = adapt && (target == PF_DC);

  cdec_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_land || adapt_eob || adapt_dc),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (stage_land) begin
      if (stage_landing < stage_steps) begin
        eob_word[stage_landing[0]] <= read_data[0];
      end else begin
        dc_word <= read_data[0];
      end
    end
    if (adapt_eob) begin
      if (stage_double) begin
        {eob_word[1][21:0], eob_word[0]} <= adapted_cdf;
        eob_word[1][127:122] <= adapted_count;
      end else begin
        eob_word[0][119:0] <= adapted_cdf[119:0];
        eob_word[0][127:122] <= adapted_count;
      end
    end
    if (adapt_dc) begin
      if (stage_dc_half) begin
        dc_word[78:64] <= adapted_cdf[14:0];
        dc_word[127:122] <= adapted_count;
      end else begin
        dc_word[14:0] <= adapted_cdf[14:0];
        dc_word[63:58] <= adapted_count;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // class swap

  logic       writeback_active;
  logic [5:0] writeback_index;
  logic       writeback_store;
  logic [5:0] writeback_stored;
  logic       writeback_bank_plane;
  logic [7:0] writeback_addr;
  logic [1:0] writeback_shared;
  logic       reload_active;
  logic [5:0] reload_index;
  logic       reload_land;
  logic [5:0] reload_landing;
  logic       reload_write;
  logic [5:0] reload_written;
  logic [127:0] reload_data;
  logic       reload_bank_plane;
  logic [7:0] reload_addr;
  logic [1:0] reload_shared;
  logic       reload_request;
  logic       reload_grant;
  logic       counting;
  logic [7:0] swap_counter;

  // store words of a size class
  function automatic logic [7:0] own_base(input logic [2:0] size);
    return 8'(OWN_WORDS) * 8'(size);
  endfunction

  // A swap registers the range set of a class rather than its first word,
  // whose top bit is always set.
  function automatic logic [1:0] range_set(input logic [2:0] size);
    return (size > 3'd3) ? 2'd3 : size[1:0];
  endfunction

  function automatic logic [7:0] range_base(input logic [1:0] shared);
    return WORD_RANGE + 8'(RANGE_WORDS) * 8'(shared);
  endfunction

  assign reload_request = reload_active;
  assign swap_busy = writeback_active || writeback_store || reload_active || reload_land || reload_write;
  assign swap_writes = reload_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_active <= 1'b0;
      writeback_store <= 1'b0;
      reload_active <= 1'b0;
      reload_land <= 1'b0;
      reload_write <= 1'b0;
      class_valid <= 1'b0;
      counting <= 1'b0;
    end else begin
      writeback_store <= writeback_active;
      reload_land <= reload_request && reload_grant;
      reload_write <= reload_land;
      if (swap_start) begin
        writeback_active <= class_valid;
        reload_active <= swap_reload;
        class_valid <= swap_reload;
        counting <= swap_reload;
      end else begin
        if (writeback_active && (writeback_index == 6'(CLASS_WORDS - 1))) begin
          writeback_active <= 1'b0;
        end
        if (reload_grant && (reload_index == 6'(CLASS_WORDS - 1))) begin
          reload_active <= 1'b0;
        end
        if (region_empty || region_swap) begin
          class_valid <= 1'b0;
        end
        if (reload_write && (reload_written == 6'(CLASS_WORDS - 1))) begin
          counting <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap_start) begin
      writeback_index <= '0;
      reload_index <= '0;
      writeback_bank_plane <= class_plane;
      writeback_addr <= own_base(class_size);
      writeback_shared <= range_set(class_size);
      reload_bank_plane <= swap_plane;
      reload_addr <= own_base(swap_class);
      reload_shared <= range_set(swap_class);
      class_plane <= swap_plane;
      class_size <= swap_class;
      swap_counter <= 8'd0;
    end else begin
      if (writeback_active) begin
        writeback_index <= writeback_index + 6'd1;
      end
      if (writeback_store) begin
        writeback_addr <= (writeback_stored == 6'(OWN_WORDS - 1)) ? range_base(writeback_shared) : writeback_addr + 8'd1;
      end
      if (reload_request && reload_grant) begin
        reload_index <= reload_index + 6'd1;
        reload_addr <= (reload_index == 6'(OWN_WORDS - 1)) ? range_base(reload_shared) : reload_addr + 8'd1;
      end
      if (counting) begin
        swap_counter <= swap_counter + 8'd1;
      end
    end
    writeback_stored <= writeback_index;
    reload_landing <= reload_index;
    reload_written <= reload_landing;
  end

  logic reload_clock;

  cdec_clock_gate u_reload_gate (
    .clk         (clk),
    .enable      (reload_land),
    .test_enable (scan_en),
    .gclk        (reload_clock)
  );

  always_ff @(posedge reload_clock) begin
    reload_data <= read_data[0];
  end

  assign ev_swap_start = swap_start && swap_reload;
  assign ev_swap_done = reload_write && (reload_written == 6'(CLASS_WORDS - 1));
  assign swap_cycles = swap_counter + 8'd1;

  // register file ports
  always_comb begin
    file_read[0] = writeback_active || read_low;
    file_read[1] = writeback_active || read_high;
    file_raddr[0] = writeback_active ? writeback_index : read_low_addr;
    file_raddr[1] = writeback_active ? writeback_index : read_high_addr;
    for (int f = 0; f < 2; f++) begin
      file_write[f] = reload_write || (adapt_file && (current_half[0] == 1'(f)));
      file_waddr[f] = reload_write ? reload_written : current_half[6:1];
      file_wdata[f] = reload_write ? reload_data[64*f +: 64] : adapted_half;
    end
  end

  // ---------------------------------------------------------------------------
  // regions, load and save

  logic        save_region;
  logic [9:0]  load_beat;
  logic [9:0]  load_port_left;
  logic        load_needed;
  logic        load_request;
  logic        load_grant;
  logic        load_done;

  assign load_needed = !live_loaded && !(saving && (save_region == live_region));
  assign load_request = load_needed && load_valid;
  assign load_ready = load_request && load_grant;
  assign load_done = load_ready && (load_beat == 10'(IMAGE_BEATS - 1));
  assign loading = (load_beat != 10'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      live_region <= 1'b0;
      live_loaded <= 1'b0;
      load_beat <= '0;
    end else begin
      if (load_ready) begin
        load_beat <= load_done ? 10'd0 : load_beat + 10'd1;
      end
      if (load_done) begin
        live_loaded <= 1'b1;
      end
      if (region_empty) begin
        live_loaded <= 1'b0;
      end
      if (region_swap) begin
        live_region <= !live_region;
        live_loaded <= 1'b0;
      end
    end
  end

  // load port credit, one cycle ahead of the port
  logic load_credit;

  assign load_credit = load_port_take ? (load_port_left > 10'd1) : (load_port_left != 10'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_port_left <= 10'(IMAGE_BEATS);
      load_accept <= 1'b0;
    end else begin
      if (load_done) begin
        load_port_left <= 10'(IMAGE_BEATS);
      end else if (load_port_take) begin
        load_port_left <= load_port_left - 10'd1;
      end
      load_accept <= !live_loaded && !load_done && !region_swap && load_credit;
    end
  end

  // load beat position in the live region
  logic       load_chroma;
  logic [8:0] load_offset;
  logic [7:0] load_word;
  logic       load_high;

  assign load_chroma = (load_beat >= 10'(IMAGE_BEATS / 2));
  assign load_offset = 9'(load_chroma ? load_beat - 10'(IMAGE_BEATS / 2) : load_beat);
  assign load_word = load_offset[8:1];
  assign load_high = load_offset[0];

  // save engine
  logic        save_read_pending;
  logic [8:0]  save_index;
  logic        save_issued_all;
  logic        save_word_valid;
  logic        save_high;
  logic [127:0] save_word;
  logic        save_request;
  logic        save_grant;
  logic        save_push;
  logic        save_last;

  assign save_push = save_valid && save_ready;
  assign save_request = saving && !save_issued_all && !save_read_pending && (!save_word_valid || (save_high && save_push));
  assign save_valid = save_word_valid;
  assign save_data = save_high ? save_word[127:64] : save_word[63:0];
  assign save_last = save_push && save_high && save_issued_all && !save_read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      saving <= 1'b0;
      save_region <= 1'b0;
      save_read_pending <= 1'b0;
      save_word_valid <= 1'b0;
      save_issued_all <= 1'b0;
      save_high <= 1'b0;
      save_index <= '0;
    end else begin
      save_read_pending <= save_request && save_grant;
      if (region_swap) begin
        saving <= 1'b1;
        save_region <= live_region;
        save_index <= '0;
        save_issued_all <= 1'b0;
        save_word_valid <= 1'b0;
        save_high <= 1'b0;
      end else begin
        if (save_request && save_grant) begin
          save_index <= save_index + 9'd1;
          if (save_index == 9'(2 * BANK_WORDS - 1)) begin
            save_issued_all <= 1'b1;
          end
        end
        if (save_push) begin
          save_high <= !save_high;
          if (save_high) begin
            save_word_valid <= 1'b0;
          end
        end
        if (save_read_pending) begin
          save_word_valid <= 1'b1;
        end
        if (save_last) begin
          saving <= 1'b0;
        end
      end
    end
  end

  logic save_clock;

  cdec_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (save_read_pending),
    .test_enable (scan_en),
    .gclk        (save_clock)
  );

  always_ff @(posedge save_clock) begin
    save_word <= read_data[1];
  end

  logic       save_chroma;
  logic [7:0] save_word_addr;

  assign save_chroma = (save_index >= 9'(BANK_WORDS));
  assign save_word_addr = 8'(save_chroma ? save_index - 9'(BANK_WORDS) : save_index);

  // ---------------------------------------------------------------------------
  // store arbitration, in priority order: swap write-back, swap reload, shared
  // staging, save, load

  logic [1:0] writeback_bank;
  logic [1:0] reload_bank;
  logic [1:0] stage_bank;
  logic [1:0] save_bank;
  logic [1:0] load_bank;
  logic [3:0] taken_by_writeback;
  logic [3:0] taken_by_reload;
  logic [3:0] taken_by_stage;
  logic [3:0] taken_by_save;
  logic       stage_reads;

  assign writeback_bank = {live_region, writeback_bank_plane};
  assign reload_bank = {live_region, reload_bank_plane};
  assign stage_bank = {live_region, stage_bank_plane};
  assign save_bank = {save_region, save_chroma};
  assign load_bank = {live_region, load_chroma};
  assign stage_reads = (stage_state == STAGE_READ);

  // In a swap within one bank the write-back holds the bank from its first
  // store to its last, so the reload reads its word 0 before and the rest
  // after. A swap between the 32x32 and 64x64 classes of a plane reads back
  // the range words it has just stored, so the write-back must keep priority.
  always_comb begin
    taken_by_writeback = '0;
    taken_by_writeback[writeback_bank] = writeback_store;
    reload_grant = !taken_by_writeback[reload_bank];
    taken_by_reload = taken_by_writeback;
    taken_by_reload[reload_bank] = taken_by_writeback[reload_bank] || (reload_request && reload_grant);
    stage_grant = !taken_by_reload[stage_bank] && !(stage_reads && reload_request && reload_grant);
    taken_by_stage = taken_by_reload;
    taken_by_stage[stage_bank] = taken_by_reload[stage_bank] || (stage_request && stage_grant);
    save_grant = !taken_by_stage[save_bank];
    taken_by_save = taken_by_stage;
    taken_by_save[save_bank] = taken_by_stage[save_bank] || (save_request && save_grant);
    load_grant = !taken_by_save[load_bank];
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_req[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_wmask[b] = 2'b11;
      bank_addr[b] = '0;
      bank_wdata[b] = {file_rdata[1], file_rdata[0]};
      if (writeback_store && (writeback_bank == 2'(b))) begin
        bank_req[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = writeback_addr;
      end else if (reload_request && reload_grant && (reload_bank == 2'(b))) begin
        bank_req[b] = 1'b1;
        bank_addr[b] = reload_addr;
      end else if (stage_request && stage_grant && (stage_bank == 2'(b))) begin
        bank_req[b] = 1'b1;
        bank_we[b] = !stage_reads;
        bank_addr[b] = stage_addr;
        bank_wdata[b] = stage_wdata;
      end else if (save_request && save_grant && (save_bank == 2'(b))) begin
        bank_req[b] = 1'b1;
        bank_addr[b] = save_word_addr;
      end else if (load_request && load_grant && (load_bank == 2'(b))) begin
        bank_req[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_wmask[b] = load_high ? 2'b10 : 2'b01;
        bank_addr[b] = load_word;
        bank_wdata[b] = {load_data, load_data};
      end
    end
  end

  assign read_en[0] = (reload_request && reload_grant) || (stage_reads && stage_request && stage_grant);
  assign read_bank[0] = (reload_request && reload_grant) ? reload_bank : stage_bank;
  assign read_en[1] = save_request && save_grant;
  assign read_bank[1] = save_bank;

  // no range word is reloaded before its write-back
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(reload_request && reload_grant && (reload_addr >= WORD_RANGE) && (writeback_active || writeback_store) && (writeback_bank == reload_bank)));
    end
  end

endmodule
