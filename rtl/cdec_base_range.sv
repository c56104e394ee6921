// Command sequencing with the end-of-block and base-range passes. Commands run
// in order, and a block command goes through class swap, shared-context
// staging, the end-of-block symbols and then the base and range levels in
// reverse scan order. The level pass decodes one symbol every two cycles,
// because each update cycle picks the next CDF from candidates read the cycle
// before, so the pass never waits for its own levels.
module cdec_base_range
  import cdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  // commands
  input  logic                 q_valid,
  output logic                 q_ready,
  input  cmd_t                 q_cmd,
  // bit source
  output logic                 bits_open,
  output logic [23:0]          bits_length,
  output logic                 bits_discard,
  input  logic                 bits_active,
  input  logic                 bits_ready,
  // symbol decoder
  output logic                 sd_start,
  output logic                 sd_init,
  output logic                 sd_bypass,
  input  logic                 sd_update,
  input  logic [3:0]           sd_symbol,
  // CDF manager, decode side
  output logic                 adapt,
  output logic                 read_low,
  output logic [5:0]           read_low_addr,
  output logic                 read_high,
  output logic [5:0]           read_high_addr,
  output logic                 candidate_capture,
  output logic [6:0]           candidate_half,
  output logic                 prefetch_load,
  output logic [1:0]           prefetch_source,
  output logic [6:0]           prefetch_half,
  output logic [3:0]           prefetch_nsym,
  // CDF manager, staging, swap and regions
  output logic                 stage_load,
  output logic                 stage_plane,
  output logic [2:0]           stage_multisize,
  output logic                 stage_eob_ctx,
  output logic [1:0]           stage_dc_ctx,
  output logic                 stage_store,
  input  logic                 stage_busy,
  output logic                 swap_start,
  output logic                 swap_reload,
  output logic                 swap_plane,
  output logic [2:0]           swap_class,
  input  logic                 swap_busy,
  input  logic                 class_valid,
  input  logic                 class_plane,
  input  logic [2:0]           class_size,
  output logic                 region_empty,
  output logic                 region_swap,
  input  logic                 live_loaded,
  input  logic                 saving,
  // context unit
  output logic                 ctx_start,
  output logic [2:0]           ctx_log2w,
  output logic [2:0]           ctx_log2h,
  output logic [1:0]           ctx_class,
  output logic [9:0]           ctx_last,
  output logic                 ctx_last_final,
  input  logic                 ctx_placed,
  input  logic                 ctx_ready,
  input  logic [9:0]           cur_pos,
  input  logic                 cur_first,
  input  logic [1:0]           eob_ctx,
  input  logic [4:0]           cur_br_ctx,
  output logic                 ctx_advance,
  output logic [3:0]           ctx_level,
  input  logic [4:0]           next_br_ctx,
  output logic [1:0]           pair_from,
  input  logic [5:0]           pair_ctx,
  input  logic [3:0]           pair_upper,
  // level map and deferred bits, decode side
  input  logic                 lm_free,
  input  logic                 db_free,
  output logic                 dec_start,
  output logic                 lm_req,
  output logic                 lm_we,
  output logic [6:0]           lm_addr,
  output logic [63:0]          lm_wdata,
  input  logic [63:0]          lm_rdata,
  output logic                 dec_done,
  output logic [2:0]           dec_log2w,
  output logic [2:0]           dec_log2h,
  output logic                 dec_spilled,
  // sign and Golomb pass
  output logic                 sg_start,
  output logic [10:0]          sg_eob,
  input  logic                 sg_done,
  input  logic                 sg_spilled,
  input  logic                 sg_sd_start,
  input  logic                 sg_sd_dc,
  input  logic                 sg_load_dc,
  input  logic                 sg_lm_req,
  input  logic                 sg_lm_we,
  input  logic [6:0]           sg_lm_addr,
  input  logic [63:0]          sg_lm_wdata,
  // status and events
  input  logic                 ev_block_done,
  input  logic                 block_accept,
  output logic                 tile_open,
  output logic                 idle,
  output logic                 block_in_flight,
  output logic                 ev_br_cycle,
  output logic                 ev_br_symbol,
  output logic                 ev_data_wait,
  output logic                 ev_symbol,
  output logic [3:0]           err_set
);

  typedef enum logic [3:0] {
    IDLE,
    TILE_INIT,
    STAGE,
    EOB_LOAD,
    EOB_PT,
    EOB_EXTRA_LOAD,
    EOB_EXTRA,
    EOB_BITS,
    POSITION,
    PREPARE,
    WINDOW,
    SIGN,
    BLOCK_END,
    END_WRITEBACK,
    END_DISCARD
  } state_t;

  typedef enum logic [1:0] {
    SYM_BASE_EOB,
    SYM_BASE,
    SYM_BR
  } symbol_t;

  state_t      state;
  logic        pending;
  logic [1:0]  tile_qctx;

  // block parameters
  logic [2:0]  block_log2w;
  logic [2:0]  block_log2h;
  logic [1:0]  block_class;
  logic [2:0]  block_multisize;
  logic [3:0]  eob_group;
  logic [10:0] eob;
  logic [3:0]  eob_shift;

  // ---------------------------------------------------------------------------
  // command checks

  // the command's size and type codes are used in decoded form only
  /* verilator lint_off UNUSEDSIGNAL */
  cmd_t        head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_block;
  logic        head_class_match;
  logic        head_ready;
  logic        pop;

  assign head = q_cmd;
  assign head_block = q_valid && !head.bad_opcode && (head.opcode == OP_BLOCK) && tile_open && !head.bad_block;
  assign head_class_match = class_valid && (class_plane == head.plane) && (class_size == head.size_class);

  always_comb begin
    head_ready = 1'b0;
    err_set = '0;
    if (q_valid && (state == IDLE)) begin
      if (head.bad_opcode) begin
        head_ready = 1'b1;
        err_set[ERR_BAD_OPCODE] = 1'b1;
      end else begin
        case (head.opcode)
          OP_TILE_START: begin
            if (tile_open || (head.tile_length == 24'd0)) begin
              head_ready = 1'b1;
              err_set[ERR_BAD_SEQUENCE] = 1'b1;
            end else begin
              head_ready = live_loaded && !bits_active;
            end
          end
          OP_TILE_END: begin
            if (!tile_open) begin
              head_ready = 1'b1;
              err_set[ERR_BAD_SEQUENCE] = 1'b1;
            end else begin
              head_ready = !stage_busy && !swap_busy && !(head.save && saving);
            end
          end
          default: begin
            if (!tile_open) begin
              head_ready = 1'b1;
              err_set[ERR_BAD_SEQUENCE] = 1'b1;
            end else if (head.bad_block) begin
              head_ready = 1'b1;
              err_set[ERR_BAD_BLOCK] = 1'b1;
            end else begin
              head_ready = head_class_match && !swap_busy && !stage_busy && lm_free && db_free;
              err_set[ERR_QCTX_MISMATCH] = head_ready && (head.qctx != tile_qctx);
            end
          end
        endcase
      end
    end
  end

  assign pop = head_ready;
  assign q_ready = pop;

  // A block whose class is not in the register files starts its swap as soon
  // as the files are free, which is during the sign pass of the block before.
  logic files_free;

  assign files_free = (state == IDLE) || (state == SIGN) || (state == BLOCK_END);
  assign swap_start = (head_block && !head_class_match && !swap_busy && files_free)
                   || ((state == IDLE) && pop && (head.opcode == OP_TILE_END) && head.save && !head.bad_opcode);
  assign swap_reload = (head.opcode == OP_BLOCK);
  assign swap_plane = head.plane;
  assign swap_class = head.size_class;

  // ---------------------------------------------------------------------------
  // level pass state

  symbol_t     kind;
  logic [1:0]  br_count;
  logic [3:0]  level_sum;
  logic [6:0]  br_half;
  logic        capture_pending;
  logic [6:0]  capture_half;
  logic [63:0] lm_word;
  logic        lm_fresh;
  logic [1:0]  prepare_step;

  logic        slot_start;
  logic        slot_update;
  logic [3:0]  level_new;
  logic        more_br;
  logic [1:0]  level_clip;
  logic [6:0]  base_half;
  logic [6:0]  br_next_half;

  assign slot_start = (state == WINDOW) && !pending && bits_ready && ctx_ready;
  assign slot_update = (state == WINDOW) && pending && sd_update;

  always_comb begin
    case (kind)
      SYM_BASE_EOB: level_new = sd_symbol + 4'd1;
      SYM_BASE:     level_new = sd_symbol;
      default:      level_new = level_sum + sd_symbol;
    endcase
    if (kind == SYM_BR) begin
      more_br = (sd_symbol == 4'd3) && (br_count != 2'd3);
    end else begin
      more_br = (level_new >= 4'd3);
    end
    level_clip = (level_new > 4'd3) ? 2'd3 : level_new[1:0];
    base_half = 7'(pair_ctx) + 7'(pair_upper[level_clip]);
    br_next_half = HALF_BR + 7'(next_br_ctx);
  end

  assign pair_from = (kind == SYM_BR) ? 2'd3 : ((kind == SYM_BASE_EOB) ? 2'd1 : 2'd0);

  // ---------------------------------------------------------------------------
  // sequencing

  logic [6:0] eob_extra_half;
  logic [6:0] eob_extra_read;
  logic [6:0] base_eob_half;
  logic [6:0] first_br_half;
  logic       sign_phase;
  logic       eob_update;

  assign eob_extra_half = HALF_EOB_EXTRA + 7'(eob_group) - 7'd3;
  assign eob_extra_read = HALF_EOB_EXTRA + 7'(sd_symbol) - 7'd2;
  assign base_eob_half = HALF_BASE_EOB + 7'(eob_ctx);
  assign first_br_half = HALF_BR + 7'(cur_br_ctx);
  assign sign_phase = (state == SIGN);
  assign eob_update = pending && sd_update;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pending <= 1'b0;
      tile_open <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      capture_pending <= 1'b0;
      if (sd_start && !sign_phase) begin
        pending <= 1'b1;
      end else if (sd_update) begin
        pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (pop && !head.bad_opcode && tile_open == (head.opcode != OP_TILE_START)) begin
            if (head.opcode == OP_TILE_START) begin
              if (head.tile_length != 24'd0) begin
                state <= TILE_INIT;
              end
            end else if (head.opcode == OP_TILE_END) begin
              if (head.save) begin
                state <= END_WRITEBACK;
              end else begin
                state <= END_DISCARD;
              end
            end else if (!head.bad_block) begin
              state <= STAGE;
            end
          end
        end

        TILE_INIT: begin
          if (eob_update) begin
            tile_open <= 1'b1;
            state <= IDLE;
          end
        end

        STAGE: begin
          if (!stage_busy) begin
            state <= EOB_LOAD;
          end
        end

        EOB_LOAD: begin
          state <= EOB_PT;
        end

        EOB_PT: begin
          if (eob_update && (sd_symbol >= 4'd2)) begin
            state <= EOB_EXTRA_LOAD;
          end else if (eob_update) begin
            state <= POSITION;
          end
        end

        EOB_EXTRA_LOAD: begin
          state <= EOB_EXTRA;
        end

        EOB_EXTRA: begin
          if (eob_update && (eob_group >= 4'd4)) begin
            state <= EOB_BITS;
          end else if (eob_update) begin
            state <= POSITION;
          end
        end

        EOB_BITS: begin
          if (eob_update && (eob_shift == 4'd0)) begin
            state <= POSITION;
          end
        end

        POSITION: begin
          if (ctx_placed) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          if (prepare_step == 2'd1) begin
            state <= WINDOW;
            capture_pending <= 1'b1;
          end
        end

        WINDOW: begin
          if (slot_update) begin
            capture_pending <= !more_br && !cur_first;
            if (!more_br && cur_first) begin
              state <= SIGN;
            end
          end
        end

        SIGN: begin
          if (sg_done) begin
            state <= BLOCK_END;
          end
        end

        BLOCK_END: begin
          if (!stage_busy) begin
            state <= IDLE;
          end
        end

        END_WRITEBACK: begin
          if (!swap_busy) begin
            state <= END_DISCARD;
          end
        end

        default: begin
          if (!bits_active && !bits_discard) begin
            tile_open <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // block and symbol registers

  always_ff @(posedge clk) begin
    if ((state == IDLE) && pop && (head.opcode == OP_TILE_START)) begin
      tile_qctx <= head.qctx;
    end
    if ((state == IDLE) && pop && (head.opcode == OP_BLOCK)) begin
      block_log2w <= head.log2w;
      block_log2h <= head.log2h;
      block_class <= head.tx_class;
      block_multisize <= head.eob_multisize;
    end

    // end of block
    if ((state == EOB_PT) && eob_update) begin
      eob_group <= sd_symbol + 4'd1;
      eob <= (sd_symbol == 4'd0) ? 11'd1 : (11'd1 << (sd_symbol - 4'd1)) + 11'd1;
    end
    if ((state == EOB_EXTRA) && eob_update) begin
      if (sd_symbol[0]) begin
        eob <= eob + (11'd1 << (eob_group - 4'd3));
      end
      eob_shift <= eob_group - 4'd4;
    end
    if ((state == EOB_BITS) && eob_update) begin
      if (sd_symbol[0]) begin
        eob <= eob + (11'd1 << eob_shift);
      end
      eob_shift <= eob_shift - 4'd1;
    end

    if (state != PREPARE) begin
      prepare_step <= '0;
    end else begin
      prepare_step <= prepare_step + 2'd1;
    end

    // level pass
    if (state == PREPARE) begin
      kind <= SYM_BASE_EOB;
      br_half <= first_br_half;
      capture_half <= first_br_half;
    end
    if (slot_update) begin
      if (more_br) begin
        kind <= SYM_BR;
        br_count <= (kind == SYM_BR) ? br_count + 2'd1 : 2'd0;
        level_sum <= level_new;
      end else begin
        kind <= SYM_BASE;
        br_half <= br_next_half;
        capture_half <= br_next_half;
      end
    end

    // level-map word of the current position
    lm_fresh <= slot_start && (kind != SYM_BR);
    if (lm_fresh) begin
      lm_word <= lm_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // requests

  logic [63:0] lm_merged;

  // Write the lane under a compare per lane. A variable part-select here
  // becomes a select with a negative offset in the Yosys netlist, which
  // the netlist simulation in Verilator evaluates wrongly.
  always_comb begin
    lm_merged = lm_fresh ? lm_rdata : lm_word;
    for (int lane = 0; lane < 8; lane++) begin
      if (cur_pos[2:0] == 3'(lane)) begin
        lm_merged[8*lane +: 8] = {4'd0, level_new};
      end
    end
  end

  always_comb begin
    bits_open = (state == IDLE) && pop && (head.opcode == OP_TILE_START) && !tile_open && !head.bad_opcode && (head.tile_length != 24'd0);
    bits_length = head.tile_length;
    bits_discard = (state == IDLE) && pop && (head.opcode == OP_TILE_END) && tile_open && !head.bad_opcode;
    region_empty = bits_discard && !head.save;
    region_swap = (state == END_WRITEBACK) && !swap_busy;

    stage_load = (state == IDLE) && pop && head_block;
    stage_plane = head.plane;
    stage_multisize = head.eob_multisize;
    stage_eob_ctx = (head.tx_class != CLASS_2D);
    stage_dc_ctx = head.dc_ctx;
    stage_store = (state == BLOCK_END) && !stage_busy;
    dec_start = stage_load;
    dec_done = stage_store;
    dec_log2w = block_log2w;
    dec_log2h = block_log2h;
    dec_spilled = sg_spilled;

    ctx_start = (state == EOB_PT) && eob_update;
    ctx_log2w = block_log2w;
    ctx_log2h = block_log2h;
    ctx_class = block_class;
    ctx_last = 10'(eob - 11'd1);
    ctx_last_final = (state == POSITION);
    ctx_advance = slot_update && !more_br;
    ctx_level = level_new;

    sg_start = (state == WINDOW) && slot_update && !more_br && cur_first;
    sg_eob = eob;

    // symbol decoder
    sd_start = 1'b0;
    sd_init = 1'b0;
    sd_bypass = 1'b0;
    adapt = 1'b0;
    case (state)
      TILE_INIT: begin
        sd_start = !pending && bits_ready;
        sd_init = 1'b1;
      end
      EOB_PT: begin
        sd_start = !pending && bits_ready;
        adapt = sd_update;
      end
      EOB_EXTRA: begin
        sd_start = !pending && bits_ready;
        adapt = sd_update;
      end
      EOB_BITS: begin
        sd_start = !pending && bits_ready;
        sd_bypass = 1'b1;
      end
      WINDOW: begin
        sd_start = slot_start;
        adapt = slot_update;
      end
      SIGN: begin
        sd_start = sg_sd_start;
        sd_bypass = !sg_sd_dc;
        adapt = sd_update && sg_sd_dc;
      end
      default: ;
    endcase

    // working-CDF reads
    read_low = 1'b0;
    read_high = 1'b0;
    read_low_addr = 6'((7'(pair_ctx) + 7'd1) >> 1);
    read_high_addr = 6'(pair_ctx >> 1);
    prefetch_load = 1'b0;
    prefetch_source = PF_FILE;
    prefetch_half = base_half;
    prefetch_nsym = 4'd4;
    if (state == EOB_LOAD) begin
      prefetch_load = 1'b1;
      prefetch_source = PF_EOB;
      prefetch_nsym = 4'(block_multisize) + 4'd5;
    end
    if (sign_phase && sg_load_dc) begin
      prefetch_load = 1'b1;
      prefetch_source = PF_DC;
      prefetch_nsym = 4'd2;
    end
    if ((state == EOB_PT) && eob_update && (sd_symbol >= 4'd2)) begin
      read_low = !eob_extra_read[0];
      read_high = eob_extra_read[0];
      read_low_addr = eob_extra_read[6:1];
      read_high_addr = eob_extra_read[6:1];
    end
    if (state == EOB_EXTRA_LOAD) begin
      prefetch_load = 1'b1;
      prefetch_half = eob_extra_half;
      prefetch_nsym = 4'd2;
    end
    if ((state == PREPARE) && (prepare_step == 2'd0)) begin
      read_low = !base_eob_half[0];
      read_high = base_eob_half[0];
      read_low_addr = base_eob_half[6:1];
      read_high_addr = base_eob_half[6:1];
    end
    if ((state == PREPARE) && (prepare_step == 2'd1)) begin
      prefetch_load = 1'b1;
      prefetch_half = base_eob_half;
      prefetch_nsym = 4'd3;
      read_low = !first_br_half[0];
      read_high = first_br_half[0];
      read_low_addr = first_br_half[6:1];
      read_high_addr = first_br_half[6:1];
    end
    if (slot_start && !cur_first) begin
      read_low = 1'b1;
      read_high = 1'b1;
    end
    if (slot_update) begin
      prefetch_load = 1'b1;
      if (more_br) begin
        prefetch_source = (kind != SYM_BR) ? PF_CANDIDATE : PF_FILE;
        prefetch_half = br_half;
      end else if (!cur_first) begin
        read_low = !br_next_half[0];
        read_high = br_next_half[0];
        read_low_addr = br_next_half[6:1];
        read_high_addr = br_next_half[6:1];
      end else begin
        prefetch_load = 1'b0;
      end
    end
    candidate_capture = capture_pending;
    candidate_half = capture_half;

    // level map, shared with the sign pass
    if (sign_phase) begin
      lm_req = sg_lm_req;
      lm_we = sg_lm_we;
      lm_addr = sg_lm_addr;
      lm_wdata = sg_lm_wdata;
    end else begin
      lm_req = (slot_start && (kind != SYM_BR)) || ctx_advance;
      lm_we = ctx_advance;
      lm_addr = cur_pos[9:3];
      lm_wdata = lm_merged;
    end
  end

  // ---------------------------------------------------------------------------
  // status and events

  // Blocks in flight: a block counts from the cycle after its command is
  // accepted at the port (block_accept) to its last coefficient beat
  // (ev_block_done), or until its command is dropped at the head of the queue.
  // The queue holds four commands, and the two level maps and the two-entry
  // coefficient buffer bound the blocks past it, so four bits suffice.
  logic [3:0] in_flight;
  logic       block_drop;
  logic       window_open;

  assign block_drop = pop && (head.opcode == OP_BLOCK) && !head_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      window_open <= 1'b0;
    end else begin
      in_flight <= in_flight + 4'(block_accept) - 4'(block_drop) - 4'(ev_block_done);
      if (slot_start) begin
        window_open <= 1'b1;
      end else if (state != WINDOW) begin
        window_open <= 1'b0;
      end
    end
  end

  assign block_in_flight = (in_flight != 4'd0);
  assign idle = (state == IDLE) && !q_valid && !stage_busy && !swap_busy && !block_in_flight;

  assign ev_br_cycle = (state == WINDOW) && (pending || slot_start);
  assign ev_br_symbol = slot_start;
  assign ev_data_wait = (state == WINDOW) && window_open && !pending && !bits_ready;
  assign ev_symbol = sd_start && !sd_init;

endmodule
