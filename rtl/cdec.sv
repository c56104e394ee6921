// Soure-CDEC top level, the AV1 transform-coefficient decoder
module cdec
  import cdec_pkg::*;
#(
  parameter int LOOKAHEAD = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [47:0] cmd_data,
  output logic        cmd_res_valid,
  input  logic        cmd_res_ready,
  output logic [7:0]  cmd_res_data,
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [63:0] tile_data,
  input  logic        cdf_in_valid,
  output logic        cdf_in_ready,
  input  logic [63:0] cdf_in_data,
  output logic        cdf_out_valid,
  input  logic        cdf_out_ready,
  output logic [63:0] cdf_out_data,
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [95:0] coef_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0] scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic rst;
  logic ring_rst;

  cdec_reset_sync u_main_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  cdec_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst)
  );

  // commands
  logic       q_valid;
  logic       q_ready;
  cmd_t       q_cmd;
  logic [2:0] queue_occupancy;

  // A block command accepted at the port, for the in-flight count
  logic       block_accept;
  assign block_accept = cmd_valid && cmd_ready && (cmd_data[47:45] == OP_BLOCK);

  cdec_cmd_queue u_cmd_queue (
    .clk       (clk),
    .rst       (rst),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .q_valid   (q_valid),
    .q_ready   (q_ready),
    .q_cmd     (q_cmd),
    .occupancy (queue_occupancy)
  );

  // tile data
  logic        tile_accept;
  logic        tile_buffer_ready;
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;

  // The buffer takes tile words only within the tile's length, so its ready is
  // qualified by the registered credit of the bit source.
  assign tile_ready = tile_buffer_ready && tile_accept;

  cdec_stream_buffer #(.WIDTH(64)) u_tile_buffer (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (tile_valid && tile_accept),
    .in_ready  (tile_buffer_ready),
    .in_data   (tile_data),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word_data)
  );

  logic        bits_open;
  logic [23:0] bits_length;
  logic        bits_discard;
  logic        bits_active;
  logic        bits_ready;
  logic [15:0] window;
  logic        consume;
  logic [4:0]  consume_bits;

  cdec_bitstream u_bitstream (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .port_take    (tile_valid && tile_ready),
    .port_accept  (tile_accept),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_ready   (word_ready),
    .open         (bits_open),
    .open_length  (bits_length),
    .discard      (bits_discard),
    .active       (bits_active),
    .window       (window),
    .ready        (bits_ready),
    .consume      (consume),
    .consume_bits (consume_bits)
  );

  // symbol decoder
  logic                sd_start;
  logic                sd_init;
  logic                sd_bypass;
  logic [3:0]          sd_nsym;
  logic [3:0]          prefetch_nsym;
  logic [CDF_BITS-1:0] sd_cdf;
  logic [5:0]          sd_count;
  logic                sd_update;
  logic [3:0]          sd_symbol;
  logic [CDF_BITS-1:0] adapted_cdf;
  logic [5:0]          adapted_count;

  cdec_symbol_decoder u_symbol_decoder (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (sd_start),
    .init          (sd_init),
    .bypass        (sd_bypass),
    .nsym          (sd_nsym),
    .cdf           (sd_cdf),
    .count         (sd_count),
    .window        (window),
    .consume       (consume),
    .consume_bits  (consume_bits),
    .update        (sd_update),
    .symbol        (sd_symbol),
    .adapted_cdf   (adapted_cdf),
    .adapted_count (adapted_count)
  );

  // CDF manager and store
  logic        adapt;
  logic        read_low;
  logic [5:0]  read_low_addr;
  logic        read_high;
  logic [5:0]  read_high_addr;
  logic        candidate_capture;
  logic [6:0]  candidate_half;
  logic        prefetch_load;
  logic [1:0]  prefetch_source;
  logic [6:0]  prefetch_half;
  logic        stage_load;
  logic        stage_plane;
  logic [2:0]  stage_multisize;
  logic        stage_eob_ctx;
  logic [1:0]  stage_dc_ctx;
  logic        stage_store;
  logic        stage_busy;
  logic        swap_start;
  logic        swap_reload;
  logic        swap_plane;
  logic [2:0]  swap_class;
  logic        swap_busy;
  logic        class_valid;
  logic        class_plane;
  logic [2:0]  class_size;
  logic        region_empty;
  logic        region_swap;
  logic        live_loaded;
  logic        loading;
  logic        saving;
  logic        load_valid;
  logic        load_ready;
  logic [63:0] load_data;
  logic        load_accept;
  logic        load_buffer_ready;
  logic        save_valid;
  logic        save_ready;
  logic [63:0] save_data;
  logic        ev_swap_start;
  logic        ev_swap_done;
  logic [7:0]  swap_cycles;

  assign cdf_in_ready = load_buffer_ready && load_accept;

  cdec_stream_buffer #(.WIDTH(64)) u_load_buffer (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (cdf_in_valid && load_accept),
    .in_ready  (load_buffer_ready),
    .in_data   (cdf_in_data),
    .out_valid (load_valid),
    .out_ready (load_ready),
    .out_data  (load_data)
  );

  cdec_stream_buffer #(.WIDTH(64)) u_save_buffer (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (save_valid),
    .in_ready  (save_ready),
    .in_data   (save_data),
    .out_valid (cdf_out_valid),
    .out_ready (cdf_out_ready),
    .out_data  (cdf_out_data)
  );

  cdec_cdf_manager u_cdf_manager (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .read_low                (read_low),
    .read_low_addr           (read_low_addr),
    .read_high               (read_high),
    .read_high_addr          (read_high_addr),
    .candidate_capture       (candidate_capture),
    .candidate_half          (candidate_half),
    .prefetch_load           (prefetch_load),
    .prefetch_source         (prefetch_source),
    .prefetch_half           (prefetch_half),
    .prefetch_nsym           (prefetch_nsym),
    .nsym                    (sd_nsym),
    .cdf                     (sd_cdf),
    .count                   (sd_count),
    .adapt                   (adapt),
    .adapted_cdf             (adapted_cdf),
    .adapted_count           (adapted_count),
    .stage_load              (stage_load),
    .stage_plane             (stage_plane),
    .stage_multisize         (stage_multisize),
    .stage_eob_ctx           (stage_eob_ctx),
    .stage_dc_ctx            (stage_dc_ctx),
    .stage_store             (stage_store),
    .stage_busy              (stage_busy),
    .swap_start              (swap_start),
    .swap_reload             (swap_reload),
    .swap_plane              (swap_plane),
    .swap_class              (swap_class),
    .swap_busy               (swap_busy),
    .class_valid             (class_valid),
    .class_plane             (class_plane),
    .class_size              (class_size),
    .region_empty            (region_empty),
    .region_swap             (region_swap),
    .live_loaded             (live_loaded),
    .loading                 (loading),
    .saving                  (saving),
    .load_valid              (load_valid),
    .load_data               (load_data),
    .load_ready              (load_ready),
    .load_port_take          (cdf_in_valid && cdf_in_ready),
    .load_accept             (load_accept),
    .save_valid              (save_valid),
    .save_data               (save_data),
    .save_ready              (save_ready),
    .ev_swap_start           (ev_swap_start),
    .ev_swap_done            (ev_swap_done),
    .swap_cycles             (swap_cycles)
  );

  // context unit
  logic       ctx_start;
  logic [2:0] ctx_log2w;
  logic [2:0] ctx_log2h;
  logic [1:0] ctx_class;
  logic [9:0] ctx_last;
  logic       ctx_last_final;
  logic       ctx_placed;
  logic       ctx_ready;
  logic [9:0] cur_pos;
  // row of the current position, not needed at this level
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] cur_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       cur_first;
  logic [1:0] eob_ctx;
  logic [4:0] cur_br_ctx;
  logic       ctx_advance;
  logic [3:0] ctx_level;
  logic [4:0] next_br_ctx;
  logic [1:0] pair_from;
  logic [5:0] pair_ctx;
  logic [3:0] pair_upper;

  cdec_context #(.LOOKAHEAD(LOOKAHEAD)) u_context (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (ctx_start),
    .log2w       (ctx_log2w),
    .log2h       (ctx_log2h),
    .tx_class    (ctx_class),
    .last        (ctx_last),
    .last_final  (ctx_last_final),
    .placed      (ctx_placed),
    .ready       (ctx_ready),
    .cur_pos     (cur_pos),
    .cur_row     (cur_row),
    .cur_first   (cur_first),
    .eob_ctx     (eob_ctx),
    .cur_br_ctx  (cur_br_ctx),
    .advance     (ctx_advance),
    .level       (ctx_level),
    .next_br_ctx (next_br_ctx),
    .pair_from   (pair_from),
    .pair_ctx    (pair_ctx),
    .pair_upper  (pair_upper)
  );

  // level map and deferred bits
  logic        lm_free;
  logic        db_free;
  logic        dec_start;
  logic        lm_req;
  logic        lm_we;
  logic [6:0]  lm_addr;
  logic [63:0] lm_wdata;
  logic [63:0] lm_rdata;
  logic        dec_done;
  logic [2:0]  dec_log2w;
  logic [2:0]  dec_log2h;
  logic        dec_spilled;
  logic        spill_ok;
  logic        dw_req;
  logic        dw_we;
  logic [8:0]  dw_addr;
  logic [31:0] dw_data;
  logic [31:0] dw_rdata;
  logic        rec_valid;
  logic [2:0]  rec_log2w;
  logic [2:0]  rec_log2h;
  logic        rec_lm_req;
  logic [6:0]  rec_lm_addr;
  logic [63:0] rec_lm_rdata;
  logic        rec_db_req;
  logic [8:0]  rec_db_addr;
  logic [31:0] rec_db_rdata;
  logic        rec_done;
  logic        ev_block_done;

  cdec_level_map u_level_map (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .dec_free  (lm_free),
    .dec_start (dec_start),
    .dec_req   (lm_req),
    .dec_we    (lm_we),
    .dec_addr  (lm_addr),
    .dec_wdata (lm_wdata),
    .dec_rdata (lm_rdata),
    .dec_done  (dec_done),
    .dec_log2w (dec_log2w),
    .dec_log2h (dec_log2h),
    .rec_valid (rec_valid),
    .rec_log2w (rec_log2w),
    .rec_log2h (rec_log2h),
    .rec_req   (rec_lm_req),
    .rec_addr  (rec_lm_addr),
    .rec_rdata (rec_lm_rdata),
    .rec_done  (rec_done)
  );

  cdec_deferred_bits u_deferred_bits (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .dec_free    (db_free),
    .dec_start   (dec_start),
    .dw_spill_ok (spill_ok),
    .dw_req      (dw_req),
    .dw_we       (dw_we),
    .dw_addr     (dw_addr),
    .dw_data     (dw_data),
    .dw_rdata    (dw_rdata),
    .dec_done    (dec_done),
    .dec_spilled (dec_spilled),
    .rec_req     (rec_db_req),
    .rec_addr    (rec_db_addr),
    .rec_rdata   (rec_db_rdata),
    .rec_done    (rec_done)
  );

  cdec_recon u_recon (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lm_valid      (rec_valid),
    .lm_log2w      (rec_log2w),
    .lm_log2h      (rec_log2h),
    .lm_req        (rec_lm_req),
    .lm_addr       (rec_lm_addr),
    .lm_rdata      (rec_lm_rdata),
    .db_req        (rec_db_req),
    .db_addr       (rec_db_addr),
    .db_rdata      (rec_db_rdata),
    .rec_done      (rec_done),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_data     (coef_data),
    .ev_block_done (ev_block_done)
  );

  // base-range pass and command sequencing
  logic                 sg_start;
  logic [10:0]          sg_eob;
  logic                 sg_done;
  logic                 sg_spilled;
  logic                 sg_sd_start;
  logic                 sg_sd_dc;
  logic                 sg_load_dc;
  logic                 sg_lm_req;
  logic                 sg_lm_we;
  logic [6:0]           sg_lm_addr;
  logic [63:0]          sg_lm_wdata;
  logic                 sg_err_golomb;
  logic                 tile_open;
  logic                 decoder_idle;
  logic                 block_in_flight;
  logic                 ev_br_cycle;
  logic                 ev_br_symbol;
  logic                 ev_data_wait;
  logic                 ev_symbol;
  logic [3:0]           command_errors;

  cdec_base_range u_base_range (
    .clk                     (clk),
    .rst                     (rst),
    .q_valid                 (q_valid),
    .q_ready                 (q_ready),
    .q_cmd                   (q_cmd),
    .bits_open               (bits_open),
    .bits_length             (bits_length),
    .bits_discard            (bits_discard),
    .bits_active             (bits_active),
    .bits_ready              (bits_ready),
    .sd_start                (sd_start),
    .sd_init                 (sd_init),
    .sd_bypass               (sd_bypass),
    .sd_update               (sd_update),
    .sd_symbol               (sd_symbol),
    .adapt                   (adapt),
    .read_low                (read_low),
    .read_low_addr           (read_low_addr),
    .read_high               (read_high),
    .read_high_addr          (read_high_addr),
    .candidate_capture       (candidate_capture),
    .candidate_half          (candidate_half),
    .prefetch_load           (prefetch_load),
    .prefetch_source         (prefetch_source),
    .prefetch_half           (prefetch_half),
    .prefetch_nsym           (prefetch_nsym),
    .stage_load              (stage_load),
    .stage_plane             (stage_plane),
    .stage_multisize         (stage_multisize),
    .stage_eob_ctx           (stage_eob_ctx),
    .stage_dc_ctx            (stage_dc_ctx),
    .stage_store             (stage_store),
    .stage_busy              (stage_busy),
    .swap_start              (swap_start),
    .swap_reload             (swap_reload),
    .swap_plane              (swap_plane),
    .swap_class              (swap_class),
    .swap_busy               (swap_busy),
    .class_valid             (class_valid),
    .class_plane             (class_plane),
    .class_size              (class_size),
    .region_empty            (region_empty),
    .region_swap             (region_swap),
    .live_loaded             (live_loaded),
    .saving                  (saving),
    .ctx_start               (ctx_start),
    .ctx_log2w               (ctx_log2w),
    .ctx_log2h               (ctx_log2h),
    .ctx_class               (ctx_class),
    .ctx_last                (ctx_last),
    .ctx_last_final          (ctx_last_final),
    .ctx_placed              (ctx_placed),
    .ctx_ready               (ctx_ready),
    .cur_pos                 (cur_pos),
    .cur_first               (cur_first),
    .eob_ctx                 (eob_ctx),
    .cur_br_ctx              (cur_br_ctx),
    .ctx_advance             (ctx_advance),
    .ctx_level               (ctx_level),
    .next_br_ctx             (next_br_ctx),
    .pair_from               (pair_from),
    .pair_ctx                (pair_ctx),
    .pair_upper              (pair_upper),
    .lm_free                 (lm_free),
    .db_free                 (db_free),
    .dec_start               (dec_start),
    .lm_req                  (lm_req),
    .lm_we                   (lm_we),
    .lm_addr                 (lm_addr),
    .lm_wdata                (lm_wdata),
    .lm_rdata                (lm_rdata),
    .dec_done                (dec_done),
    .dec_log2w               (dec_log2w),
    .dec_log2h               (dec_log2h),
    .dec_spilled             (dec_spilled),
    .sg_start                (sg_start),
    .sg_eob                  (sg_eob),
    .sg_done                 (sg_done),
    .sg_spilled              (sg_spilled),
    .sg_sd_start             (sg_sd_start),
    .sg_sd_dc                (sg_sd_dc),
    .sg_load_dc              (sg_load_dc),
    .sg_lm_req               (sg_lm_req),
    .sg_lm_we                (sg_lm_we),
    .sg_lm_addr              (sg_lm_addr),
    .sg_lm_wdata             (sg_lm_wdata),
    .ev_block_done           (ev_block_done),
    .block_accept            (block_accept),
    .tile_open               (tile_open),
    .idle                    (decoder_idle),
    .block_in_flight         (block_in_flight),
    .ev_br_cycle             (ev_br_cycle),
    .ev_br_symbol            (ev_br_symbol),
    .ev_data_wait            (ev_data_wait),
    .ev_symbol               (ev_symbol),
    .err_set                 (command_errors)
  );

  // block results
  logic       result_valid;
  logic       result_ready;
  logic [7:0] result_data;

  cdec_stream_buffer #(.WIDTH(8)) u_result_buffer (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (result_valid),
    .in_ready  (result_ready),
    .in_data   (result_data),
    .out_valid (cmd_res_valid),
    .out_ready (cmd_res_ready),
    .out_data  (cmd_res_data)
  );

  // sign and Golomb pass
  cdec_sign_golomb u_sign_golomb (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (sg_start),
    .log2w        (ctx_log2w),
    .log2h        (ctx_log2h),
    .tx_class     (ctx_class),
    .eob          (sg_eob),
    .done         (sg_done),
    .spilled      (sg_spilled),
    .bits_ready   (bits_ready),
    .sd_start     (sg_sd_start),
    .sd_dc        (sg_sd_dc),
    .load_dc      (sg_load_dc),
    .sd_update    (sd_update),
    .sd_bit       (sd_symbol[0]),
    .lm_req       (sg_lm_req),
    .lm_we        (sg_lm_we),
    .lm_addr      (sg_lm_addr),
    .lm_wdata     (sg_lm_wdata),
    .lm_rdata     (lm_rdata),
    .spill_ok     (spill_ok),
    .dw_req       (dw_req),
    .dw_we        (dw_we),
    .dw_addr      (dw_addr),
    .dw_data      (dw_data),
    .dw_rdata     (dw_rdata),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .err_golomb   (sg_err_golomb)
  );

  // registers and ring
  logic        ring_req;
  logic        ring_req_write;
  logic [7:0]  ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        main_ack;
  logic [31:0] main_rdata;
  logic        main_err;
  logic [ERR_COUNT-1:0] err_set;
  logic [4:0]  status;

  always_comb begin
    err_set = ERR_COUNT'(command_errors);
    err_set[ERR_GOLOMB_LENGTH] = sg_err_golomb;
  end
  assign status = {loading, decoder_idle && !saving && !loading && !cmd_res_valid, saving, tile_open, live_loaded};

  cdec_registers u_registers (
    .clk             (clk),
    .rst             (rst),
    .ring_req        (ring_req),
    .ring_req_write  (ring_req_write),
    .ring_req_addr   (ring_req_addr),
    .ring_req_wdata  (ring_req_wdata),
    .main_ack        (main_ack),
    .main_rdata      (main_rdata),
    .main_err        (main_err),
    .ev_br_cycle     (ev_br_cycle),
    .ev_br_symbol    (ev_br_symbol),
    .ev_fwd_stall    (1'b0),
    .ev_data_wait    (ev_data_wait),
    .ev_symbol       (ev_symbol),
    .ev_swap_done    (ev_swap_done),
    .swap_cycles     (swap_cycles),
    .ev_swap_start   (ev_swap_start),
    .ev_block_done   (ev_block_done),
    .block_in_flight (block_in_flight),
    .err_set         (err_set),
    .status          (status),
    .queue_occupancy (queue_occupancy)
  );

  cdec_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_req       (ring_req),
    .ring_req_write (ring_req_write),
    .ring_req_addr  (ring_req_addr),
    .ring_req_wdata (ring_req_wdata),
    .main_ack       (main_ack),
    .main_rdata     (main_rdata),
    .main_err       (main_err),
    .main_rst       (rst)
  );

endmodule
