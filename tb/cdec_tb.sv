// Soure-CDEC top-level testbench
`timescale 1ns/1ps

module cdec_tb;

  // case limits
  localparam int COMMAND_LIMIT = 16384;
  localparam int TILE_LIMIT = 131072;
  localparam int IMAGE_BEATS = 848;
  localparam int IMAGE_LIMIT = IMAGE_BEATS * 16;
  localparam int COEF_LIMIT = 262144;

  // registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ERROR = 8'h03;
  localparam logic [7:0] ADDR_BR_CYCLES = 8'h10;
  localparam logic [7:0] ADDR_BR_SYMBOLS = 8'h11;
  localparam logic [7:0] ADDR_FWD_STALLS = 8'h12;
  localparam logic [7:0] ADDR_SWAP_MAX = 8'h13;
  localparam logic [7:0] ADDR_SWAPS = 8'h14;
  localparam logic [7:0] ADDR_BLOCKS = 8'h15;
  localparam logic [7:0] ADDR_ACTIVE = 8'h16;
  localparam logic [7:0] ADDR_DATA_WAIT = 8'h17;
  localparam logic [7:0] ADDR_SYMBOLS = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h43444543;
  localparam logic [31:0] ERROR_FLAGS = 32'h0000002f;
  localparam logic [31:0] ERROR_RESERVED = 32'h0000_0010;

  // ring packet kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_WRITE_RESPONSE = 2'd3;

  // A reset pin passes two synchronizer stages and then resets the port
  // registers, so outputs are judged from the fifth edge of a reset on.
  localparam int RESET_GRACE = 4;
  localparam int QUIET_LIMIT = 20000;
  localparam int RING_TIMEOUT = 400;
  localparam int SWEEP_TRIALS = 60;
  localparam int SWEEP_LEAST = 3;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;

  // ports
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [47:0] cmd_data = '0;
  logic cmd_res_valid;
  logic cmd_res_ready = 1'b0;
  logic [7:0] cmd_res_data;
  logic tile_valid = 1'b0;
  logic tile_ready;
  logic [63:0] tile_data = '0;
  logic cdf_in_valid = 1'b0;
  logic cdf_in_ready;
  logic [63:0] cdf_in_data = '0;
  logic cdf_out_valid;
  logic cdf_out_ready = 1'b0;
  logic [63:0] cdf_out_data;
  logic coef_valid;
  logic coef_ready = 1'b0;
  logic [95:0] coef_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
  logic [47:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  cdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_res_valid(cmd_res_valid),
    .cmd_res_ready(cmd_res_ready),
    .cmd_res_data(cmd_res_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .cdf_in_valid(cdf_in_valid),
    .cdf_in_ready(cdf_in_ready),
    .cdf_in_data(cdf_in_data),
    .cdf_out_valid(cdf_out_valid),
    .cdf_out_ready(cdf_out_ready),
    .cdf_out_data(cdf_out_data),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real clk_period = 1.25;
  real ring_period = 10.0;
  real ring_phase = 3.37;
  real watchdog_us = 500.0;
  int error_count = 0;
  int shown_count = 0;
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    error_count++;
    shown_count++;
    if (shown_count <= 60)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    else if (shown_count == 61)
      $display("ERROR at %0.3f ns: further errors not shown", $realtime);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_run();
`ifdef CDEC_STORE_PROBES
    check(run_reads > 0 && run_reload_words > 0 && run_swaps > 0,
          $sformatf("the macro checks saw %0d store reads, %0d reload words and %0d class swaps in this run", run_reads,
                    run_reload_words, run_swaps));
    $display("run %s: %0d store reads, %0d reload words and %0d write-backs checked at the macros, %0d class swaps, longest %0d cycles",
             test_name, run_reads, run_reload_words, run_writebacks, run_swaps, run_swap_longest);
`endif
    $display("run %s: %0d errors, %0.1f us simulated", test_name, error_count, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
    // the caller must not run on to the end of the time step
    #1;
  endtask

  // case data
  logic [47:0] command_words [COMMAND_LIMIT];
  logic [63:0] tile_words [TILE_LIMIT];
  logic [63:0] load_beats [IMAGE_LIMIT];
  logic [95:0] coef_beats [COEF_LIMIT];
  logic [7:0] result_beats [COMMAND_LIMIT];
  logic [63:0] save_beats [IMAGE_LIMIT];
  logic [31:0] info [16];
  int block_first_beat [COMMAND_LIMIT];
  bit command_decodes [COMMAND_LIMIT];
  int word_allowance [COMMAND_LIMIT + 1];
  int load_allowance [COMMAND_LIMIT + 1];
  int block_count = 0;
  bit tile_open_at_end = 1'b0;
  bit shared_bank_swap = 1'b0;
  string case_name = "";

  // stream state, changed by the test only at a falling edge
  bit stream_on = 1'b0;
  bit monitor_on = 1'b0;
  bit save_stall = 1'b0;
  bit result_stall = 1'b0;
  int result_ready_percent = 100;
  int gap_percent = 0;
  int pause_percent = 0;
  int command_pause = 0;
  int command_hold = 0;
  int tile_pause = 0;
  int load_pause = 0;
  int ready_percent = 100;
  bit load_steady = 1'b0;
  bit commands_after_load = 1'b0;
  int hold_percent = 0;
  int coef_hold = 0;

  // Blocks in flight by the port trace: a block counts from the cycle its
  // command is accepted to the cycle its last coefficient beat is taken.
  int flight_blocks = 0;
  int flight_done = 0;
  longint flight_cycles = 0;
  int command_total = 0;
  int tile_total = 0;
  int load_total = 0;
  int coef_total = 0;
  int save_total = 0;
  int result_total = 0;
  int command_count = 0;
  int tile_count = 0;
  int load_count = 0;
  int coef_count = 0;
  int save_count = 0;
  int result_count = 0;
  int quiet_cycles = 0;
  int coef_mismatches = 0;
  int save_mismatches = 0;
  int result_mismatches = 0;
  int bad_blocks = 0;
  int last_bad_block = -1;
  longint cycle = 0;
  longint case_start_cycle = 0;

  // reset requests, applied at the next edge of their own clock
  bit main_reset_request = 1'b1;
  bit ring_reset_request = 1'b1;

  // The sweep drives rst_n itself, between clk edges, while this is set.
  bit reset_off_edge = 1'b0;

  // reset observation
  int main_reset_edges = 0;
  int main_reset_checked = 0;
  int ring_reset_edges = 0;
  int ring_reset_checked = 0;

  // ring master state
  logic [47:0] ring_queue [$];
  logic [47:0] ring_responses [$];
  bit ring_on = 1'b0;
  bit ring_listen = 1'b0;
  int ring_ready_percent = 100;
  int ring_taken = 0;
  int ring_answered = 0;
  realtime ring_taken_time = 0.0;
  bit reset_at_handshake = 1'b0;

  // counters read at the end of a case
  logic [31:0] perf [9];

  // The inverse transform counts beats from the start of each case, and a
  // main reset restarts it, so the first beat after a reset must be beat 0
  // of the first block commanded after it.
  bit expect_restart = 1'b0;
  int cut_first = 0;
  int cut_length = 0;
  int cut_sent = 0;
  logic [95:0] cut_beats [256];
  bit brought_up = 1'b0;

  // transform sizes, log2 of width and height
  function automatic int size_width_log2(int code);
    int table_width [19] = '{2, 3, 4, 5, 6, 2, 3, 3, 4, 4, 5, 5, 6, 2, 4, 3, 5, 4, 6};
    return table_width[code];
  endfunction

  function automatic int size_height_log2(int code);
    int table_height [19] = '{2, 3, 4, 5, 6, 3, 2, 4, 3, 5, 4, 6, 5, 4, 2, 5, 3, 6, 4};
    return table_height[code];
  endfunction

  function automatic int size_class(int code);
    int small_side;
    int large_side;
    small_side = size_width_log2(code) < size_height_log2(code) ? size_width_log2(code) : size_height_log2(code);
    large_side = size_width_log2(code) < size_height_log2(code) ? size_height_log2(code) : size_width_log2(code);
    return (small_side - 2 + large_side - 2 + 1) >> 1;
  endfunction

  function automatic int coded_beats(int code);
    int width_log2;
    int height_log2;
    width_log2 = size_width_log2(code) > 5 ? 5 : size_width_log2(code);
    height_log2 = size_height_log2(code) > 5 ? 5 : size_height_log2(code);
    return (1 << (width_log2 + height_log2)) / 4;
  endfunction

  // Walk the commands as the block must take them, to find each block's
  // first coefficient beat and to hold the case's counts to the rules.
  task automatic survey_case();
    bit open;
    int beats;
    int words;
    int tiles;
    int swaps;
    int current_class;
    int next_class;
    logic [47:0] word;
    open = 1'b0;
    beats = 0;
    words = 0;
    tiles = 0;
    swaps = 0;
    current_class = -1;
    shared_bank_swap = 1'b0;
    block_count = 0;
    word_allowance[0] = 0;
    load_allowance[0] = IMAGE_BEATS;
    for (int i = 0; i < command_total; i++) begin
      word = command_words[i];
      command_decodes[i] = 1'b0;
      word_allowance[i + 1] = word_allowance[i];
      load_allowance[i + 1] = load_allowance[i];
      case (word[47:45])
        3'd0: begin
          if (open && word[44:40] <= 5'd18 && word[32:31] != 2'd3) begin
            next_class = size_class(int'(word[44:40])) * 2 + int'(word[35]);
            if (next_class != current_class) begin
              swaps++;
              if (current_class >= 0 && current_class % 2 == next_class % 2)
                shared_bank_swap = 1'b1;
              current_class = next_class;
            end
            block_first_beat[block_count] = beats;
            command_decodes[i] = 1'b1;
            block_count++;
            beats += coded_beats(int'(word[44:40]));
          end
        end
        3'd1: begin
          if (!open && word[23:0] != 24'd0) begin
            open = 1'b1;
            tiles++;
            words += (int'(word[23:0]) + 7) / 8;
            word_allowance[i + 1] += (int'(word[23:0]) + 7) / 8;
            current_class = -1;
          end
        end
        3'd2: begin
          if (open) begin
            open = 1'b0;
            load_allowance[i + 1] += IMAGE_BEATS;
          end
        end
        default: ;
      endcase
    end
    tile_open_at_end = open;
    check(beats == coef_total, $sformatf("case %s: its commands give %0d coefficient beats, coef.hex has %0d", case_name, beats, coef_total));
    check(block_count == int'(info[6]), $sformatf("case %s: its commands give %0d blocks, info has %0d", case_name, block_count, info[6]));
    check(swaps == int'(info[8]), $sformatf("case %s: its commands give %0d class swaps, info has %0d", case_name, swaps, info[8]));
    if (words != tile_total || tiles != int'(info[10]))
      $display("note: case %s: tile starts give %0d words in %0d tiles, info has %0d in %0d", case_name, words, tiles, tile_total, info[10]);
  endtask

  function automatic int block_of_beat(int beat);
    int low;
    low = 0;
    for (int i = 0; i < block_count; i++)
      if (block_first_beat[i] <= beat)
        low = i;
    return low;
  endfunction

  // Load a case while its streams are stopped.
  task automatic load_case(string name);
    string folder;
    int handle;
    folder = {"tests/cases/", name, "/"};
    handle = $fopen({folder, "info.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s is missing (%sinfo.hex)", name, folder));
      finish_run();
    end
    $fclose(handle);
    for (int i = 0; i < 16; i++)
      info[i] = '0;
    $readmemh({folder, "info.hex"}, info);
    $readmemh({folder, "cmd.hex"}, command_words);
    $readmemh({folder, "tile.hex"}, tile_words);
    $readmemh({folder, "cdf_in.hex"}, load_beats);
    $readmemh({folder, "coef.hex"}, coef_beats);
    $readmemh({folder, "res.hex"}, result_beats);
    $readmemh({folder, "cdf_out.hex"}, save_beats);
    if (info[0] == 0 || info[0] > COMMAND_LIMIT || info[1] > TILE_LIMIT || info[2] > IMAGE_LIMIT
        || info[3] > COEF_LIMIT || info[4] > IMAGE_LIMIT) begin
      fail($sformatf("case %s: counts in info.hex are empty or beyond the bench's limits", name));
      finish_run();
    end
    @(negedge clk);
    case_name = name;
    command_total = int'(info[0]);
    tile_total = int'(info[1]);
    load_total = int'(info[2]);
    coef_total = int'(info[3]);
    save_total = int'(info[4]);
    result_total = int'(info[6]);
    command_count = 0;
    tile_count = 0;
    load_count = 0;
    coef_count = 0;
    save_count = 0;
    result_count = 0;
    quiet_cycles = 0;
    coef_mismatches = 0;
    save_mismatches = 0;
    result_mismatches = 0;
    bad_blocks = 0;
    last_bad_block = -1;
    case_start_cycle = cycle;
    flight_blocks = 0;
    flight_done = 0;
    flight_cycles = 0;
`ifdef CDEC_STORE_PROBES
    swaps_measured = 0;
    swap_longest = 0;
`endif
    check(load_total % IMAGE_BEATS == 0 && save_total % IMAGE_BEATS == 0,
          $sformatf("case %s: CDF streams are not whole images", name));
    survey_case();
  endtask

  // main clock domain: stream drivers, monitors and reset checks
  logic coef_waiting = 1'b0;
  logic [95:0] coef_waiting_data = '0;
  logic save_waiting = 1'b0;
  logic [63:0] save_waiting_data = '0;
  logic result_waiting = 1'b0;
  logic [7:0] result_waiting_data = '0;
  logic rst_n_last = 1'b0;

  always @(posedge clk) begin : main_domain
    bit moved;
    int block;
    int block_end;
    moved = 1'b0;
    cycle++;

    // commands
    if (cmd_valid && cmd_ready) begin
      if (command_count < COMMAND_LIMIT && command_decodes[command_count])
        flight_blocks++;
      command_count++;
      moved = 1'b1;
    end
    if (!stream_on)
      cmd_valid <= 1'b0;
    else if (!cmd_valid || cmd_ready) begin
      if (command_hold > 0)
        command_hold--;
      if (command_pause > 0)
        command_pause--;
      else if (chance(pause_percent))
        command_pause = 20 + int'(next_random() % 200);
      if (command_count < command_total && command_hold == 0 && command_pause == 0 && !chance(gap_percent)
          && (!commands_after_load || load_count >= load_allowance[command_count] || load_count >= load_total)) begin
        cmd_valid <= 1'b1;
        cmd_data <= command_words[command_count];
      end else
        cmd_valid <= 1'b0;
    end

    // tile words
    if (tile_valid && tile_ready) begin
      tile_count++;
      moved = 1'b1;
      if (tile_count > word_allowance[command_count])
        fail($sformatf("case %s: tile word %0d taken with only %0d words opened by the commands taken", case_name,
                       tile_count - 1, word_allowance[command_count]));
    end
    if (!stream_on)
      tile_valid <= 1'b0;
    else if (!tile_valid || tile_ready) begin
      if (tile_pause > 0)
        tile_pause--;
      else if (chance(pause_percent))
        tile_pause = 20 + int'(next_random() % 200);
      if (tile_count < tile_total && tile_pause == 0 && !chance(gap_percent)) begin
        tile_valid <= 1'b1;
        tile_data <= tile_words[tile_count];
      end else
        tile_valid <= 1'b0;
    end

    // CDF load
    if (cdf_in_valid && cdf_in_ready) begin
      load_count++;
      moved = 1'b1;
      if (load_count > load_allowance[command_count])
        fail($sformatf("case %s: load beat %0d taken before a tile end emptied the live region", case_name, load_count - 1));
    end
    if (!stream_on)
      cdf_in_valid <= 1'b0;
    else if (!cdf_in_valid || cdf_in_ready) begin
      if (load_pause > 0)
        load_pause--;
      else if (!load_steady && chance(pause_percent))
        load_pause = 20 + int'(next_random() % 200);
      if (load_count < load_total && load_pause == 0 && (load_steady || !chance(gap_percent))) begin
        cdf_in_valid <= 1'b1;
        cdf_in_data <= load_beats[load_count];
      end else
        cdf_in_valid <= 1'b0;
    end

    if (flight_blocks > 0)
      flight_cycles++;

    // coefficients
    if (monitor_on && rst_n && rst_n_last) begin
      if (coef_waiting && (!coef_valid || coef_data != coef_waiting_data))
        fail("coef_valid or coef_data changed before the beat was taken");
      if (coef_valid && coef_ready) begin
        moved = 1'b1;
        if (expect_restart) begin
          expect_restart = 1'b0;
          for (int i = cut_sent; i < cut_length; i++)
            if (coef_data == cut_beats[i] && coef_data != coef_beats[0]) begin
              fail($sformatf("case %s: the first beat after the main reset is beat %0d of the block cut off by it", case_name, i));
              break;
            end
        end
        if (coef_count >= coef_total)
          fail($sformatf("case %s: coefficient beat %0d beyond the expected %0d", case_name, coef_count, coef_total));
        else if (coef_data != coef_beats[coef_count]) begin
          block = block_of_beat(coef_count);
          coef_mismatches++;
          if (block != last_bad_block)
            bad_blocks++;
          last_bad_block = block;
          if (coef_mismatches <= 6)
            fail($sformatf("case %s: coefficient beat %0d (block %0d, beat %0d) is %h, expected %h", case_name,
                           coef_count, block, coef_count - block_first_beat[block], coef_data, coef_beats[coef_count]));
          else
            error_count++;
        end
        block_end = flight_done + 1 < block_count ? block_first_beat[flight_done + 1] : coef_total;
        if (flight_done < block_count && coef_count + 1 == block_end) begin
          flight_done++;
          if (flight_blocks > 0)
            flight_blocks--;
        end
        coef_count++;
      end
      coef_waiting <= coef_valid && !coef_ready;
      coef_waiting_data <= coef_data;
    end else
      coef_waiting <= 1'b0;
    if (coef_hold > 0)
      coef_hold--;
    else if (hold_percent > 0 && chance(hold_percent))
      coef_hold = 1 + int'(next_random() % 40);
    coef_ready <= monitor_on && coef_hold == 0 && chance(ready_percent);

    // block results
    if (monitor_on && rst_n && rst_n_last) begin
      if (result_waiting && (!cmd_res_valid || cmd_res_data != result_waiting_data))
        fail("cmd_res_valid or cmd_res_data changed before the result was taken");
      if (cmd_res_valid && cmd_res_ready) begin
        moved = 1'b1;
        if (result_count >= result_total)
          fail($sformatf("case %s: result %h beyond the expected %0d", case_name, cmd_res_data, result_total));
        else if (cmd_res_data != result_beats[result_count]) begin
          result_mismatches++;
          if (result_mismatches <= 6)
            fail($sformatf("case %s: result of block %0d is {%0d, %0d}, expected {%0d, %0d}", case_name, result_count,
                           cmd_res_data[7:6], cmd_res_data[5:0], result_beats[result_count][7:6], result_beats[result_count][5:0]));
          else
            error_count++;
        end
        result_count++;
      end
      result_waiting <= cmd_res_valid && !cmd_res_ready;
      result_waiting_data <= cmd_res_data;
    end else
      result_waiting <= 1'b0;
    cmd_res_ready <= monitor_on && !result_stall && chance(result_ready_percent);

    // CDF save
    if (monitor_on && rst_n && rst_n_last) begin
      if (save_waiting && (!cdf_out_valid || cdf_out_data != save_waiting_data))
        fail("cdf_out_valid or cdf_out_data changed before the beat was taken");
      if (cdf_out_valid && cdf_out_ready) begin
        moved = 1'b1;
        if (save_count >= save_total)
          fail($sformatf("case %s: save beat %0d beyond the expected %0d", case_name, save_count, save_total));
        else if (cdf_out_data != save_beats[save_count]) begin
          save_mismatches++;
          if (save_mismatches <= 4)
            fail($sformatf("case %s: save beat %0d (image %0d, beat %0d) is %h, expected %h", case_name, save_count,
                           save_count / IMAGE_BEATS, save_count % IMAGE_BEATS, cdf_out_data, save_beats[save_count]));
          else
            error_count++;
        end
        save_count++;
      end
      save_waiting <= cdf_out_valid && !cdf_out_ready;
      save_waiting_data <= cdf_out_data;
    end else
      save_waiting <= 1'b0;
    cdf_out_ready <= monitor_on && !save_stall && chance(ready_percent);

    quiet_cycles = moved ? 0 : quiet_cycles + 1;

    // ports held in main reset
    if (!rst_n) begin
      flight_blocks = 0;
      if (main_reset_edges >= RESET_GRACE) begin
        main_reset_checked++;
        if (cmd_ready || tile_ready || cdf_in_ready || coef_valid || cdf_out_valid || cmd_res_valid)
          fail($sformatf("in main reset: cmd_ready %b tile_ready %b cdf_in_ready %b coef_valid %b cdf_out_valid %b cmd_res_valid %b",
                         cmd_ready, tile_ready, cdf_in_ready, coef_valid, cdf_out_valid, cmd_res_valid));
      end
      main_reset_edges++;
    end else
      main_reset_edges = 0;
    rst_n_last <= rst_n;
    if (!reset_off_edge)
      rst_n <= !main_reset_request;
  end

  // ring clock domain: ring master and reset checks
  logic ring_waiting = 1'b0;
  logic [47:0] ring_waiting_data = '0;
  logic ring_rst_n_last = 1'b0;

  always @(posedge ring_clk) begin : ring_domain
    if (ring_in_valid && ring_in_ready) begin
      ring_taken++;
      ring_taken_time = $realtime;
      if (reset_at_handshake) begin
        main_reset_request = 1'b1;
        reset_at_handshake = 1'b0;
      end
    end
    if (!ring_on)
      ring_in_valid <= 1'b0;
    else if (!ring_in_valid || ring_in_ready) begin
      if (ring_queue.size() > 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_queue.pop_front();
      end else
        ring_in_valid <= 1'b0;
    end

    if (ring_listen && ring_rst_n && ring_rst_n_last) begin
      if (ring_waiting && (!ring_out_valid || ring_out_data != ring_waiting_data))
        fail("ring_out_valid or ring_out_data changed before the packet was taken");
      if (ring_out_valid && ring_out_ready) begin
        ring_responses.push_back(ring_out_data);
        ring_answered++;
      end
      ring_waiting <= ring_out_valid && !ring_out_ready;
      ring_waiting_data <= ring_out_data;
    end else
      ring_waiting <= 1'b0;
    ring_out_ready <= ring_listen && chance(ring_ready_percent);

    if (!ring_rst_n) begin
      if (ring_reset_edges >= RESET_GRACE) begin
        ring_reset_checked++;
        if (ring_in_ready || ring_out_valid)
          fail($sformatf("in ring reset: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
      end
      ring_reset_edges++;
    end else
      ring_reset_edges = 0;
    ring_rst_n_last <= ring_rst_n;
    ring_rst_n <= !ring_reset_request;
  end

  // CDF store and working CDFs, checked at the macro pins
  // The macro probes reach inside the design, so they are kept out of the
  // sign-off bench and compiled in only with CDEC_STORE_PROBES.
`ifdef CDEC_STORE_PROBES

  localparam int SWAP_LIMIT = 136;
  localparam int CLASS_WORDS = 39;
  localparam int OWN_WORDS = 28;
  localparam int RANGE_WORD = 140;
  localparam int RANGE_WORDS = 11;
  localparam int SHARED_WORD = 184;
  localparam int MACRO_QUIET = 8;

  logic [63:0] store_shadow [4][2][256];
  bit store_known [4][2][256];
  bit word_read [4][256];
  logic [63:0] file_shadow [2][64];
  bit file_known [2][64];

  // store reads of the last edge, and of the edge before with their data
  bit last_read [4];
  logic [7:0] last_address [4];
  logic [127:0] last_expected [4];
  bit [1:0] last_known [4];
  logic [127:0] last_data [4];
  bit early_read [4];
  logic [7:0] early_address [4];
  logic [127:0] early_data [4];
  bit file_last_read [2];
  logic [5:0] file_last_address [2];
  logic [63:0] file_last_expected [2];
  bit file_last_known [2];

  bit probes_checked = 1'b0;
  bit probes_good = 1'b0;
  longint macro_edge = 0;
  int macro_quiet = 0;

  // class swaps as the macros show them
  bit writeback_open = 1'b0;
  longint writeback_start = 0;
  int writeback_class = 0;
  int writeback_next = -1;
  int reload_next = -1;
  int reload_bank = 0;
  int reload_class = 0;
  longint reload_start = 0;
  int swaps_measured = 0;
  int swap_longest = 0;
  int run_swaps = 0;
  int run_swap_longest = 0;
  int run_reads = 0;
  int run_reload_words = 0;
  int run_writebacks = 0;

  // Nothing is known of the macros' contents before the bench sees a write.
  initial begin
    for (int b = 0; b < 4; b++) begin
      last_read[b] = 1'b0;
      early_read[b] = 1'b0;
      for (int w = 0; w < 256; w++) begin
        word_read[b][w] = 1'b0;
        store_known[b][0][w] = 1'b0;
        store_known[b][1][w] = 1'b0;
      end
    end
    for (int f = 0; f < 2; f++) begin
      file_last_read[f] = 1'b0;
      for (int w = 0; w < 64; w++)
        file_known[f][w] = 1'b0;
    end
  end

  function automatic int class_word(int size_class, int word);
    if (word < OWN_WORDS)
      return OWN_WORDS * size_class + word;
    return RANGE_WORD + RANGE_WORDS * (size_class > 3 ? 3 : size_class) + word - OWN_WORDS;
  endfunction

  // A working word goes from both register files to the store one cycle after
  // the files read it. Word 0 of a write-back may start a class swap.
  function automatic void writeback_word(int bank, int address, logic [127:0] data);
    int word;
    check(data == {cdec_tb_macros::file_rdata[1], cdec_tb_macros::file_rdata[0]},
          $sformatf("store write-back of bank %0d word %0d is %h, the register files give %h", bank, address, data,
                    {cdec_tb_macros::file_rdata[1], cdec_tb_macros::file_rdata[0]}));
    if (!(file_last_read[0] && file_last_read[1] && file_last_address[0] == file_last_address[1])) begin
      fail($sformatf("store write-back of bank %0d word %0d without a read of both register files the cycle before", bank, address));
      return;
    end
    word = int'(file_last_address[0]);
    if (word == 0) begin
      check(address % OWN_WORDS == 0 && address < RANGE_WORD,
            $sformatf("write-back of bank %0d starts at word %0d, not at the first word of a size class", bank, address));
      writeback_class = address / OWN_WORDS;
      writeback_start = macro_edge - 1;
      writeback_open = 1'b1;
      writeback_next = 1;
      run_writebacks++;
    end else begin
      check(word == writeback_next && address == class_word(writeback_class, word),
            $sformatf("write-back puts working word %0d at bank %0d word %0d, expected working word %0d at word %0d", word, bank,
                      address, writeback_next, class_word(writeback_class, writeback_next)));
      writeback_next = word + 1;
    end
  endfunction

  // A reload word reaches both register files two cycles after its store
  // read: the store returns it one cycle after the address, into the
  // manager's reload register, which writes the files in the next cycle.
  function automatic void reload_word(int word, logic [127:0] data);
    int found;
    int cycles;
    longint start;
    run_reload_words++;
    if (word == 0) begin
      found = -1;
      for (int b = 0; b < 4; b++)
        if (found < 0 && early_read[b] && early_address[b] < RANGE_WORD && early_address[b] % OWN_WORDS == 0 && early_data[b] == data)
          found = b;
      if (found < 0) begin
        fail($sformatf("register files take reload word 0 (%h) with no store read of a size class's first word two cycles before", data));
        reload_next = -1;
        return;
      end
      reload_bank = found;
      reload_class = int'(early_address[found]) / OWN_WORDS;
      reload_start = macro_edge - 2;
      reload_next = 1;
      return;
    end
    if (reload_next < 0) begin
      fail($sformatf("register files take reload word %0d outside a reload that began with word 0", word));
      return;
    end
    if (word != reload_next) begin
      fail($sformatf("register files take reload word %0d, expected word %0d", word, reload_next));
      reload_next = -1;
      return;
    end
    check(early_read[reload_bank] && int'(early_address[reload_bank]) == class_word(reload_class, word) && early_data[reload_bank] == data,
          $sformatf("reload word %0d is %h, but two cycles before bank %0d read word %0d (read %b) and returned %h", word, data,
                    reload_bank, early_address[reload_bank], early_read[reload_bank], early_data[reload_bank]));
    reload_next = word + 1;
    if (word < CLASS_WORDS - 1)
      return;

    // The swap runs from its first write-back or reload request to its last
    // register-file write, both counted.
    start = reload_start;
    if (writeback_open && writeback_start < start)
      start = writeback_start;
    writeback_open = 1'b0;
    reload_next = -1;
    cycles = int'(macro_edge - start) + 1;
    swaps_measured++;
    run_swaps++;
    if (cycles > swap_longest)
      swap_longest = cycles;
    if (cycles > run_swap_longest)
      run_swap_longest = cycles;
    check(cycles <= SWAP_LIMIT, $sformatf("case %s: class swap of %0d cycles, from cycle %0d, above the specification's %0d", case_name,
                                          cycles, start, SWAP_LIMIT));
  endfunction

  always @(negedge clk) begin : macro_checks
    bit enable [2];
    bit write;
    bit good;
    int half;
    logic [7:0] address;
    logic [127:0] data;
    bit now_read [4];
    logic [7:0] now_address [4];
    logic [127:0] now_expected [4];
    bit [1:0] now_known [4];
    macro_edge++;

    // one probe on each macro, sampling every edge
    if (!probes_checked) begin
      probes_checked = 1'b1;
      good = cdec_tb_macros::stray_probes == 0;
      for (int b = 0; b < 4; b++)
        for (int h = 0; h < 2; h++)
          good = good && cdec_tb_macros::store_probes[b][h] == 1;
      for (int f = 0; f < 2; f++)
        good = good && cdec_tb_macros::file_probes[f] == 1;
      check(good, "the bench does not find exactly one probe on each of the 8 CDF store macros and the 2 working-CDF register files");
      probes_good = good;
    end
    if (probes_good) begin
      good = 1'b1;
      for (int b = 0; b < 4; b++)
        for (int h = 0; h < 2; h++)
          good = good && cdec_tb_macros::store_edges[b][h] == macro_edge;
      for (int f = 0; f < 2; f++)
        good = good && cdec_tb_macros::file_edges[f] == macro_edge;
      check(good, $sformatf("a macro probe missed clk edge %0d", macro_edge));
      probes_good = good;
    end

    if (probes_good) begin
      // Before the first reset acts the design may make any access, and a
      // reset cuts a swap short, so neither is followed.
      if (!rst_n)
        macro_quiet = MACRO_QUIET;
      else if (macro_quiet > 0)
        macro_quiet--;
      if (macro_quiet > 0) begin
        writeback_open = 1'b0;
        writeback_next = -1;
        reload_next = -1;
      end

      // data of the last edge's reads, one cycle after their address
      for (int b = 0; b < 4; b++) begin
        data = {cdec_tb_macros::store_rdata[b][1], cdec_tb_macros::store_rdata[b][0]};
        if (last_read[b]) begin
          run_reads++;
          for (int h = 0; h < 2; h++)
            if (last_known[b][h] && data[64*h +: 64] != last_expected[b][64*h +: 64])
              fail($sformatf("store bank %0d half %0d returns %h for word %0d one cycle after the read, the word holds %h", b, h,
                             data[64*h +: 64], last_address[b], last_expected[b][64*h +: 64]));
        end
        last_data[b] = data;
      end
      for (int f = 0; f < 2; f++)
        if (file_last_read[f] && file_last_known[f] && cdec_tb_macros::file_rdata[f] != file_last_expected[f])
          fail($sformatf("register file %0d returns %h for word %0d one cycle after the read, the word holds %h", f,
                         cdec_tb_macros::file_rdata[f], file_last_address[f], file_last_expected[f]));

      // reload words into both register files
      if (macro_quiet == 0 && cdec_tb_macros::file_write[0] && cdec_tb_macros::file_write[1]
          && cdec_tb_macros::file_waddr[0] == cdec_tb_macros::file_waddr[1])
        reload_word(int'(cdec_tb_macros::file_waddr[0]), {cdec_tb_macros::file_wdata[1], cdec_tb_macros::file_wdata[0]});

      // store accesses of this edge
      for (int b = 0; b < 4; b++) begin
        now_read[b] = 1'b0;
        now_address[b] = '0;
        now_expected[b] = '0;
        now_known[b] = '0;
        enable[0] = cdec_tb_macros::store_enable[b][0];
        enable[1] = cdec_tb_macros::store_enable[b][1];
        if (enable[0] || enable[1]) begin
          half = enable[0] ? 0 : 1;
          write = cdec_tb_macros::store_write[b][half];
          address = cdec_tb_macros::store_address[b][half];
          data = {cdec_tb_macros::store_wdata[b][1], cdec_tb_macros::store_wdata[b][0]};
          if (enable[0] && enable[1] && macro_quiet == 0)
            check(cdec_tb_macros::store_write[b][0] == cdec_tb_macros::store_write[b][1]
                  && cdec_tb_macros::store_address[b][0] == cdec_tb_macros::store_address[b][1],
                  $sformatf("the two macros of store bank %0d take different accesses in one cycle", b));
          if (!write) begin
            check(enable[0] && enable[1] || macro_quiet > 0, $sformatf("a read of store bank %0d word %0d enables one macro only", b, address));
            now_read[b] = 1'b1;
            now_address[b] = address;
            for (int h = 0; h < 2; h++) begin
              now_expected[b][64*h +: 64] = store_shadow[b][h][address];
              now_known[b][h] = store_known[b][h][address];
            end
            word_read[b][address] = 1'b1;
          end else if (enable[0] && enable[1]) begin
            // Every whole-word write puts back a working or staged word that
            // was read since the word was last written.
            check(word_read[b][address] || macro_quiet > 0,
                  $sformatf("store bank %0d word %0d is written back without a read since its last write", b, address));
            word_read[b][address] = 1'b0;
            if (address < SHARED_WORD && macro_quiet == 0)
              writeback_word(b, int'(address), data);
            for (int h = 0; h < 2; h++) begin
              store_shadow[b][h][address] = data[64*h +: 64];
              store_known[b][h][address] = 1'b1;
            end
          end else begin
            // a load beat, one half of a word, and only into an empty region
            word_read[b][address] = 1'b0;
            writeback_open = 1'b0;
            store_shadow[b][half][address] = data[64*half +: 64];
            store_known[b][half][address] = 1'b1;
          end
        end
      end

      // register files, where a read sees the word before a write at its edge
      for (int f = 0; f < 2; f++) begin
        file_last_read[f] = cdec_tb_macros::file_read[f];
        file_last_address[f] = cdec_tb_macros::file_raddr[f];
        file_last_expected[f] = file_shadow[f][cdec_tb_macros::file_raddr[f]];
        file_last_known[f] = file_known[f][cdec_tb_macros::file_raddr[f]];
        if (cdec_tb_macros::file_write[f]) begin
          file_shadow[f][cdec_tb_macros::file_waddr[f]] = (file_shadow[f][cdec_tb_macros::file_waddr[f]] & ~cdec_tb_macros::file_wmask[f])
                                                          | (cdec_tb_macros::file_wdata[f] & cdec_tb_macros::file_wmask[f]);
          if (cdec_tb_macros::file_wmask[f] == '1)
            file_known[f][cdec_tb_macros::file_waddr[f]] = 1'b1;
        end
      end

      for (int b = 0; b < 4; b++) begin
        early_read[b] = last_read[b];
        early_address[b] = last_address[b];
        early_data[b] = last_data[b];
        last_read[b] = now_read[b];
        last_address[b] = now_address[b];
        last_expected[b] = now_expected[b];
        last_known[b] = now_known[b];
      end
    end
  end
`endif

  // ring accesses
  function automatic logic [47:0] packet(logic [1:0] kind, logic [4:0] hops, logic [7:0] address, logic [31:0] data);
    return {kind, 1'b0, hops, address, data};
  endfunction

  task automatic ring_receive(output logic [47:0] received, output bit arrived);
    int waited;
    waited = 0;
    while (ring_responses.size() == 0 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    arrived = ring_responses.size() > 0;
    received = arrived ? ring_responses.pop_front() : '0;
  endtask

  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] result, output bit error);
    logic [47:0] received;
    bit arrived;
    string access;
    access = kind == KIND_READ ? "read" : "write";
    ring_queue.push_back(packet(kind, 5'd0, address, data));
    ring_receive(received, arrived);
    if (!arrived) begin
      fail($sformatf("no ring response to a %s of address %h", access, address));
      finish_run();
    end
    check(received[47:46] == (kind | 2'd2) && received[44:40] == 5'd0 && received[39:32] == address,
          $sformatf("ring response %h does not answer a %s of address %h", received, access, address));
    result = received[31:0];
    error = received[45];
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    bit error;
    ring_access(KIND_READ, address, '0, value, error);
    check(!error, $sformatf("read of register %h answered with an error", address));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] result;
    bit error;
    ring_access(KIND_WRITE, address, value, result, error);
    check(!error, $sformatf("write of register %h answered with an error", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    read_register(address, value);
    check((value & mask) == (expected & mask), $sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic expect_refused(input logic [1:0] kind, input logic [7:0] address, input string what);
    logic [31:0] result;
    bit error;
    ring_access(kind, address, 32'h5a5a_a5a5, result, error);
    check(error && result == '0, $sformatf("%s at address %h: error %b data %h, expected an error with data 0", what, address, error, result));
  endtask

  // Packets for other nodes pass with one hop less, and responses pass unchanged.
  task automatic check_pass_through();
    logic [47:0] sent [3];
    logic [47:0] expected [3];
    logic [47:0] received;
    bit arrived;
    bit found [3];
    sent[0] = packet(KIND_READ, 5'd0, ADDR_ID, '0);
    sent[1] = packet(KIND_WRITE, 5'd3, 8'h21, 32'hdead_beef);
    sent[2] = {KIND_READ_RESPONSE, 1'b1, 5'd0, 8'h42, 32'h0123_4567};
    expected[0] = {KIND_READ_RESPONSE, 1'b0, 5'd0, ADDR_ID, ID_VALUE};
    expected[1] = packet(KIND_WRITE, 5'd2, 8'h21, 32'hdead_beef);
    expected[2] = sent[2];
    for (int i = 0; i < 3; i++) begin
      found[i] = 1'b0;
      ring_queue.push_back(sent[i]);
    end
    for (int n = 0; n < 3; n++) begin
      ring_receive(received, arrived);
      if (!arrived) begin
        fail("ring pass-through: a packet did not come out");
        break;
      end
      for (int i = 0; i < 3; i++)
        if (!found[i] && received == expected[i]) begin
          found[i] = 1'b1;
          break;
        end
    end
    check(found[0] && found[1] && found[2], $sformatf("ring pass-through: packets found %b%b%b", found[0], found[1], found[2]));
  endtask

  // Bring both domains out of reset. The first command, tile word and load
  // beat are presented in the first clk cycle after rst_n rises, and an ID
  // read in the first ring_clk cycle after ring_rst_n rises.
  task automatic bring_up(input bit start_streams);
    main_reset_request = 1'b1;
    ring_reset_request = 1'b1;
    fork
      begin
        repeat (16) @(negedge clk);
        stream_on = start_streams;
        monitor_on = 1'b1;
        main_reset_request = 1'b0;
      end
      begin
        logic [31:0] value;
        repeat (5) @(negedge ring_clk);
        ring_on = 1'b1;
        ring_listen = 1'b1;
        ring_reset_request = 1'b0;
        read_register(ADDR_ID, value);
        check(value == ID_VALUE, $sformatf("ID reads %h after reset", value));
      end
    join
    brought_up = 1'b1;
  endtask

  task automatic clear_flags_and_counters();
    write_register(ADDR_CONTROL, 32'h3);
    write_register(ADDR_ERROR, ERROR_FLAGS);
  endtask

  task automatic start_case(input string name, input bit clear);
    if (clear)
      clear_flags_and_counters();
    load_case(name);
    stream_on = 1'b1;
    monitor_on = 1'b1;
  endtask

  function automatic bit streams_done();
    return command_count >= command_total && tile_count >= tile_total && load_count >= load_total
           && coef_count >= coef_total && save_count >= save_total && result_count >= result_total;
  endfunction

  task automatic report_streams(string why);
    $display("%s: case %s commands %0d/%0d tile %0d/%0d load %0d/%0d coef %0d/%0d save %0d/%0d results %0d/%0d",
             why, case_name, command_count, command_total, tile_count, tile_total, load_count, load_total,
             coef_count, coef_total, save_count, save_total, result_count, result_total);
  endtask

  task automatic stop_quiet_case();
    logic [31:0] status;
    logic [31:0] flags;
    report_streams("no beat moved");
    fail($sformatf("case %s: no beat moved for %0d cycles, since cycle %0d", case_name, QUIET_LIMIT, cycle - quiet_cycles));
    read_register(ADDR_STATUS, status);
    read_register(ADDR_ERROR, flags);
    $display("STATUS %h ERROR %h", status, flags);
    finish_run();
  endtask

  task automatic wait_streams();
    while (!streams_done()) begin
      @(negedge clk);
      if (quiet_cycles > QUIET_LIMIT)
        stop_quiet_case();
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    read_register(ADDR_STATUS, status);
    while (!status[3] && polls < 100) begin
      repeat (10) @(negedge ring_clk);
      read_register(ADDR_STATUS, status);
      polls++;
    end
    check(status[3], $sformatf("case %s: STATUS %h does not show idle after its last beat", case_name, status));
    check(status[2:0] == {1'b0, tile_open_at_end, 1'b0} && status[10:8] == 3'd0,
          $sformatf("case %s: STATUS %h at the end, expected no live region, tile open %b, no save, empty queue",
                    case_name, status, tile_open_at_end));
  endtask

  task automatic read_counters();
    read_register(ADDR_BR_CYCLES, perf[0]);
    read_register(ADDR_BR_SYMBOLS, perf[1]);
    read_register(ADDR_FWD_STALLS, perf[2]);
    read_register(ADDR_SWAP_MAX, perf[3]);
    read_register(ADDR_SWAPS, perf[4]);
    read_register(ADDR_BLOCKS, perf[5]);
    read_register(ADDR_ACTIVE, perf[6]);
    read_register(ADDR_DATA_WAIT, perf[7]);
    read_register(ADDR_SYMBOLS, perf[8]);
  endtask

  // With the probes in, the swap counters must agree with the swaps measured
  // at the macros. Without them, a swap makes 39 reload requests, one a
  // cycle, and 39 write-back requests as well on the same bank when the
  // plane type stays. The last reload word reaches the manager's register a
  // cycle after its request and is written into the register files in the
  // cycle after that.
  task automatic check_counters();
    logic [31:0] flags;
    int swap_floor;
    swap_floor = (shared_bank_swap ? 78 : 39) + 2;
    read_counters();
    read_register(ADDR_ERROR, flags);
    check(perf[1] == info[5], $sformatf("case %s: PERF_BR_SYMBOLS %0d, expected %0d", case_name, perf[1], info[5]));
    check(perf[5] == info[6], $sformatf("case %s: PERF_BLOCKS %0d, expected %0d", case_name, perf[5], info[6]));
    check(flags == info[7], $sformatf("case %s: ERROR %h, expected %h", case_name, flags, info[7]));
    check(perf[4] == info[8], $sformatf("case %s: PERF_SWAPS %0d, expected %0d", case_name, perf[4], info[8]));
    check(perf[8] == info[9], $sformatf("case %s: PERF_SYMBOLS %0d, expected %0d", case_name, perf[8], info[9]));
    check(perf[0] == 2 * perf[1] + perf[2],
          $sformatf("case %s: PERF_BR_CYCLES %0d, expected two cycles for each of %0d symbols and %0d forwarding stalls",
                    case_name, perf[0], perf[1], perf[2]));
    check(perf[2] <= perf[0], $sformatf("case %s: PERF_FWD_STALLS %0d above PERF_BR_CYCLES", case_name, perf[2]));
`ifdef CDEC_STORE_PROBES
    check(perf[4] == swaps_measured && perf[3] == swap_longest,
          $sformatf("case %s: PERF_SWAPS %0d and PERF_SWAP_MAX %0d, the bench measured %0d swaps and %0d cycles at the macros",
                    case_name, perf[4], perf[3], swaps_measured, swap_longest));
`else
    check(perf[4] == 0 ? perf[3] == 0 : perf[3] >= swap_floor,
          $sformatf("case %s: PERF_SWAP_MAX %0d with %0d swaps, expected at least %0d", case_name, perf[3], perf[4], swap_floor));
`endif
    check(perf[6] >= coef_total, $sformatf("case %s: PERF_ACTIVE %0d below the %0d coefficient beats", case_name, perf[6], coef_total));
  endtask

  task automatic finish_case(input bit counted);
    longint cycles;
    wait_streams();
    cycles = cycle - case_start_cycle;
    @(negedge clk);
    stream_on = 1'b0;
    wait_idle();
    repeat (64) @(negedge clk);
    if (counted) begin
      check_counters();
      $display("case %s: counters 0x10 to 0x18 read %0d %0d %0d %0d %0d %0d %0d %0d %0d", case_name, perf[0], perf[1], perf[2], perf[3],
               perf[4], perf[5], perf[6], perf[7], perf[8]);
    end
    $display("case %s: %0d commands, %0d tile words, %0d coefficient beats, %0d save beats in %0d cycles",
             case_name, command_total, tile_total, coef_total, save_total, cycles);
    if (coef_mismatches != 0 || save_mismatches != 0 || result_mismatches != 0)
      $display("case %s: %0d coefficient beats wrong in %0d of %0d blocks, %0d save beats wrong, %0d results wrong",
               case_name, coef_mismatches, bad_blocks, block_count, save_mismatches, result_mismatches);
  endtask

  task automatic wait_beats(input bit saves, input int target);
    while ((saves ? save_count : coef_count) < target) begin
      @(negedge clk);
      if (quiet_cycles > QUIET_LIMIT)
        stop_quiet_case();
    end
  endtask

  function automatic string ratio(logic [31:0] numerator, logic [31:0] denominator);
    return denominator == 0 ? "0.000" : $sformatf("%0.3f", real'(numerator) / real'(denominator));
  endfunction

  // longest swap of the case, measured at the macros when the probes are in
  function automatic int longest_swap();
`ifdef CDEC_STORE_PROBES
    return swap_longest;
`else
    return int'(perf[3]);
`endif
  endfunction

  // sustained workload at full rate
  task automatic test_workload();
    load_case("workload");
    bring_up(1'b1);
    finish_case(1'b1);
    check(perf[1] != 0, "workload decoded no base or range symbol");
    $display("FIGURE cycles_per_symbol %s", ratio(perf[0], perf[1]));
    $display("FIGURE class_swap_cycles %0d", longest_swap());
    $display("FIGURE fwd_stalls %0d", perf[2]);
    $display("FIGURE cycles_per_block %s", ratio(perf[6], perf[5]));
    // Each block may leave out one end of its interval.
    check(longint'(perf[6]) <= flight_cycles && longint'(perf[6]) + longint'(block_count) >= flight_cycles,
          $sformatf("workload: PERF_ACTIVE %0d, but blocks were in flight %0d cycles from the acceptance of their commands to their last beats",
                    perf[6], flight_cycles));
    $display("workload: PERF_BR_CYCLES %0d PERF_BR_SYMBOLS %0d PERF_DATA_WAIT %0d PERF_SWAPS %0d PERF_ACTIVE %0d PERF_BLOCKS %0d",
             perf[0], perf[1], perf[7], perf[4], perf[6], perf[5]);
  endtask

  // alternating luma and chroma classes
  task automatic test_swap_alternate();
    load_case("swap_alternate");
    bring_up(1'b1);
    finish_case(1'b1);
    $display("FIGURE class_swap_cycles %0d", longest_swap());
    $display("FIGURE cycles_per_block %s", ratio(perf[6], perf[5]));
    $display("swap_alternate: %0d swaps, longest %0d cycles, %s cycles per block", perf[4], longest_swap(), ratio(perf[6], perf[5]));
  endtask

  // Golomb values on both sides of position 512, Golomb length error
  task automatic test_large_levels();
    load_case("large_levels");
    bring_up(1'b1);
    finish_case(1'b1);
    $display("large_levels: ERROR %h", info[7]);
  endtask

  // Tile words are held back for 1,500 cycles at a time, so the passes run
  // out of data inside and outside the base-range window. The waits must go
  // to PERF_DATA_WAIT and leave PERF_BR_CYCLES at two cycles a symbol.
  task automatic test_tile_starve();
    gap_percent = 0;
    pause_percent = 0;
    start_case("large_levels", 1'b1);
    while (tile_count < tile_total) begin
      repeat (300) @(negedge clk);
      tile_pause = 1500;
      while (tile_pause > 0)
        @(negedge clk);
    end
    finish_case(1'b1);
    check(perf[7] != 0, "tile_starve: PERF_DATA_WAIT did not count while tile words were held back");
    $display("tile_starve: PERF_DATA_WAIT %0d, PERF_BR_CYCLES %0d for %0d symbols", perf[7], perf[0], perf[1]);
  endtask

  // a case from the first reset or after the last one
  task automatic play_case(input string name);
    if (brought_up)
      start_case(name, 1'b1);
    else begin
      load_case(name);
      bring_up(1'b1);
    end
    finish_case(1'b1);
  endtask

  // The second block's result is {1, 12}. With cmd_res_ready low the decoder
  // must stop, but not before the first two blocks are out.
  task automatic test_block_results();
    logic [31:0] status;
    load_case("block_results");
    check(block_count > 4 && result_beats[1] == {2'd1, 6'd12},
          $sformatf("block_results: the case expects %h for its second block, not {1, 12}", result_beats[1]));
    result_stall = 1'b1;
    bring_up(1'b1);
    while (quiet_cycles < 2000 && coef_count < coef_total)
      @(negedge clk);
    read_register(ADDR_STATUS, status);
    check(coef_count >= block_first_beat[2] && coef_count < coef_total,
          $sformatf("block_results: %0d of %0d coefficient beats with no result taken, expected at least the %0d of two blocks and not all",
                    coef_count, coef_total, block_first_beat[2]));
    check(!status[3], $sformatf("block_results: STATUS %h shows idle with results waiting", status));
    $display("block_results: held at coefficient beat %0d of %0d while cmd_res_ready was low", coef_count, coef_total);
    result_stall = 1'b0;
    result_ready_percent = 25;
    finish_case(1'b1);
    $display("block_results: %0d results checked, the second {%0d, %0d}", result_count, result_beats[1][7:6], result_beats[1][5:0]);
  endtask

  // 32x32 and 64x64 blocks of each plane on one range set
  task automatic test_range_sets();
    play_case("range_sets");
    $display("range_sets: %0d blocks, longest swap %0d cycles", block_count, longest_swap());
  endtask

  // Golomb values at most positions of diagonal-scan blocks
  task automatic test_raster_bits();
    play_case("raster_bits");
    $display("raster_bits: %0d blocks, %0d coefficient beats", block_count, coef_total);
  endtask

  // 1,024 Golomb values of 17 bits, and codes of length 20 past the mask
  task automatic test_golomb_limits();
    logic [31:0] flags;
    play_case("golomb_limits");
    read_register(ADDR_ERROR, flags);
    check((flags & ERROR_RESERVED) == 0, $sformatf("golomb_limits: ERROR %h has its reserved bit 4 set", flags));
    $display("golomb_limits: ERROR %h", flags);
  endtask

  // The first save is held back while the second tile loads and decodes, so
  // the second load must go elsewhere and the second tile end must wait.
  task automatic test_save_twice();
    logic [31:0] status;
    load_case("save_twice");
    save_stall = 1'b1;
    bring_up(1'b1);
    while (coef_count < coef_total && quiet_cycles < 5000)
      @(negedge clk);
    check(coef_count == coef_total, $sformatf("save_twice: %0d of %0d coefficient beats while the save was held",
                                              coef_count, coef_total));
    repeat (500) @(negedge clk);
    read_register(ADDR_STATUS, status);
    check(status[2], $sformatf("save_twice: STATUS %h shows no save draining while cdf_out_ready is low", status));
    check(!status[3], $sformatf("save_twice: STATUS %h shows idle while save beats wait at cdf_out", status));
    check(save_count == 0, "save_twice: a save beat moved while cdf_out_ready was low");
    $display("save_twice: coefficients done with the save held, %0d of %0d load beats taken", load_count, load_total);
    save_stall = 1'b0;

    // Hold the second save once every command has gone, so that the save is
    // the only work left in flight.
    wait_beats(1'b1, IMAGE_BEATS + 16);
    save_stall = 1'b1;
    while (command_count < command_total && quiet_cycles < 5000)
      @(negedge clk);
    repeat (500) @(negedge clk);
    read_register(ADDR_STATUS, status);
    check(save_count < save_total, "save_twice: the second save ended while cdf_out_ready was low");
    check(status[2] && !status[3] && !status[1] && status[10:8] == 3'd0,
          $sformatf("save_twice: STATUS %h with only the second save left, expected save draining and not idle", status));
    save_stall = 1'b0;
    finish_case(1'b1);
  endtask

  // error flags and their clearing
  task automatic test_errors();
    logic [31:0] expected;
    load_case("errors");
    bring_up(1'b1);
    finish_case(1'b1);
    expected = info[7];
    check(expected != 0, "errors: the case expects no error flag");
    write_register(ADDR_ERROR, 32'h0);
    expect_register(ADDR_ERROR, expected, '1, "ERROR after a write of 0");
    for (int bit_index = 0; bit_index < 6; bit_index++)
      if (expected[bit_index]) begin
        write_register(ADDR_ERROR, 32'h1 << bit_index);
        expected[bit_index] = 1'b0;
        expect_register(ADDR_ERROR, expected, '1, $sformatf("ERROR after clearing bit %0d", bit_index));
      end
    $display("errors: ERROR %h raised and cleared bit by bit", info[7]);
  endtask

  // hold the main reset, with the ring and the streams as a reset leaves them
  task automatic halt_streams();
    @(negedge clk);
    stream_on = 1'b0;
    monitor_on = 1'b0;
  endtask

  task automatic release_main_reset();
    @(negedge clk);
    stream_on = 1'b1;
    monitor_on = 1'b1;
    main_reset_request = 1'b0;
    @(negedge clk);
  endtask

  // main reset alone in mid-tile and in mid-save
  task automatic test_main_reset();
    logic [31:0] result;
    logic [47:0] received;
    bit arrived;
    bit error;
    int checked;
    int reset_beat;

    // mid-tile, with a CONTROL write in flight
    load_case("short_a");
    bring_up(1'b1);
    wait_beats(1'b0, coef_total / 2);
    check(coef_count < coef_total, "main_reset: short_a has too few coefficient beats");
    checked = main_reset_checked;
    reset_at_handshake = 1'b1;
    ring_queue.push_back(packet(KIND_WRITE, 5'd0, ADDR_CONTROL, 32'h0));
    wait (rst_n == 1'b0);
    reset_beat = coef_count;
    halt_streams();
    ring_receive(received, arrived);
    check(arrived && received[47:46] == KIND_WRITE_RESPONSE && received[45] && received[39:32] == ADDR_CONTROL,
          $sformatf("main_reset: write in flight at the reset ended with %h, expected an error response", received));
    ring_access(KIND_READ, ADDR_ID, '0, result, error);
    check(error, "main_reset: a read during the main reset was answered without an error");
    check(rst_n == 1'b0, "main_reset: the reset ended before the ring accesses");

    // Tile words wait at the port ahead of the tile start, which must not take them.
    load_case("short_b");
    command_hold = 40;
    release_main_reset();
    check(main_reset_checked - checked > 10, "main_reset: ports were not observed in reset");
    $display("main_reset: mid-tile reset at coefficient beat %0d of short_a, ports low for %0d cycles, write in flight refused",
             reset_beat, main_reset_checked - checked);
    // the node answers with an error until its synchronized view of the reset has cleared
    repeat (6) @(negedge ring_clk);
    expect_register(ADDR_CONTROL, 32'h1, '1, "CONTROL after the main reset");
    finish_case(1'b1);

    // Mid-save, a reset of about ten cycles with a CONTROL write in flight.
    // The node may miss so short a reset, so the main side must refuse the
    // request that is still raised when the reset ends.
    start_case("short_a", 1'b1);
    if (save_total == 0) begin
      fail("main_reset: short_a has no save");
      finish_run();
    end
    wait_beats(1'b1, save_total / 2);
    checked = main_reset_checked;
    reset_at_handshake = 1'b1;
    ring_queue.push_back(packet(KIND_WRITE, 5'd0, ADDR_CONTROL, 32'h0));
    wait (rst_n == 1'b0);
    reset_beat = save_count;
    check(save_count < save_total, "main_reset: the save of short_a ended before the reset");
    halt_streams();
    repeat (8) @(negedge clk);
    load_case("short_b");
    release_main_reset();
    ring_receive(received, arrived);
    check(arrived && received[47:46] == KIND_WRITE_RESPONSE && received[45] && received[39:32] == ADDR_CONTROL,
          $sformatf("main_reset: write in flight at a short reset ended with %h, expected an error response", received));
    $display("main_reset: mid-save reset at save beat %0d of short_a, ports low for %0d cycles, write in flight refused",
             reset_beat, main_reset_checked - checked);
    repeat (6) @(negedge ring_clk);
    expect_register(ADDR_CONTROL, 32'h1, '1, "CONTROL after a short reset with a write in flight");
    finish_case(1'b1);
  endtask

  // Main reset after about 100 beats of a 32x32 block, then the same case
  // again. Its first beat must be beat 0 of its first block.
  task automatic test_reset_mid_block();
    int checked;
    if (brought_up)
      start_case("mid_block", 1'b1);
    else begin
      load_case("mid_block");
      bring_up(1'b1);
    end
    cut_first = block_first_beat[1];
    cut_length = block_first_beat[2] - cut_first;
    check(cut_length == 256, $sformatf("reset_mid_block: block 1 of mid_block has %0d beats, not 256", cut_length));
    for (int i = 0; i < cut_length && i < 256; i++)
      cut_beats[i] = coef_beats[cut_first + i];
    wait_beats(1'b0, cut_first + 100);
    main_reset_request = 1'b1;
    wait (rst_n == 1'b0);
    halt_streams();
    cut_sent = coef_count - cut_first;
    check(cut_sent >= 100 && cut_sent < cut_length,
          $sformatf("reset_mid_block: the reset came after beat %0d of the 32x32 block", cut_sent));
    checked = main_reset_checked;
    repeat (16) @(negedge clk);
    load_case("mid_block");
    expect_restart = 1'b1;
    release_main_reset();
    finish_case(1'b1);
    check(!expect_restart, "reset_mid_block: no coefficient beat after the reset");
    $display("reset_mid_block: reset after beat %0d of 256 of the 32x32 block, ports low for %0d cycles, %0d beats after it in step",
             cut_sent, main_reset_checked - checked, coef_count);
  endtask

  // Main resets of four cycles and of one, while the node waits for the
  // acknowledge of a CONTROL write. Each lies between two ring_clk edges, so
  // the node may never see it, and the main side must still end the access
  // with an error once its reset is over.
  task automatic test_reset_short();
    logic [47:0] received;
    logic [31:0] value;
    bit arrived;
    int taken;
    realtime edge_time;
    realtime low_time;
    realtime high_time;
    int cycles;
    for (int round = 0; round < 2; round++) begin
      cycles = round == 0 ? 4 : 1;
      if (brought_up)
        start_case("short_a", 1'b1);
      else begin
        load_case("short_a");
        bring_up(1'b1);
      end
      wait_beats(1'b0, coef_total / 2);
      @(negedge ring_clk);
      taken = ring_taken;
      ring_queue.push_back(packet(KIND_WRITE, 5'd0, ADDR_CONTROL, 32'h0));
      while (ring_taken == taken)
        @(negedge ring_clk);
      edge_time = ring_taken_time;

      // from just after the next ring_clk edge, clear of the one after it
      #(edge_time + ring_period + 1.0 - $realtime);
      @(negedge clk);
      main_reset_request = 1'b1;
      stream_on = 1'b0;
      monitor_on = 1'b0;
      @(posedge clk);
      low_time = $realtime;
      repeat (cycles - 1) @(negedge clk);
      @(negedge clk);
      main_reset_request = 1'b0;
      @(posedge clk);
      high_time = $realtime;
      check(high_time < edge_time + 2.0 * ring_period, "reset_short: the reset pulse reaches a second ring_clk edge");

      // A beat offered before the synchronized reset acts is lost with it.
      repeat (RESET_GRACE) @(negedge clk);
      load_case("short_b");
      release_main_reset();
      ring_receive(received, arrived);
      check(arrived && received[47:46] == KIND_WRITE_RESPONSE && received[45] && received[39:32] == ADDR_CONTROL,
            $sformatf("reset_short: write in flight at a %0d-cycle reset ended with %h (arrived %b), expected an error response",
                      cycles, received, arrived));
      if (!arrived)
        finish_run();
      read_register(ADDR_CONTROL, value);
      check(value == 32'h1, $sformatf("reset_short: CONTROL reads %h after a %0d-cycle reset, the refused write changed it", value, cycles));
      expect_register(ADDR_ID, ID_VALUE, '1, "ID after a short reset");
      write_register(ADDR_CONTROL, 32'h0);
      expect_register(ADDR_CONTROL, 32'h0, '1, "CONTROL written after a short reset");
      write_register(ADDR_CONTROL, 32'h1);
      check(ring_responses.size() == 0, "reset_short: a response came that no request asked for");
      $display("reset_short: %0d-cycle reset from %0.3f to %0.3f ns, ring_clk edges at %0.3f and %0.3f ns, write refused",
               cycles, low_time, high_time, edge_time + ring_period, edge_time + 2.0 * ring_period);
      finish_case(1'b1);
    end
  endtask

  // A time clear of every clk edge by at least 50 ps.
  function automatic realtime clear_of_clk(realtime moment);
    realtime half;
    realtime offset;
    half = clk_period / 2.0;
    offset = moment - $floor(moment / half) * half;
    if (offset < 0.05)
      return moment + 0.05;
    if (offset > half - 0.05)
      return moment - 0.05;
    return moment;
  endfunction

  // Main resets of 3 to 5 clk cycles, off the clk edges, at random moments of
  // a register read. Every read must return the right value or be refused
  // with data 0, and exactly one response must come for it. Two thirds of
  // the resets fall anywhere from the request entering ring_in to two
  // ring_clk periods after its response. The rest fall between 3.5 and 1.5
  // periods before the response, where the node takes the acknowledge and
  // then the read data, because a reset there once let a read pass with
  // data 0.
  task automatic test_reset_sweep();
    logic [47:0] received;
    logic [7:0] address;
    logic [31:0] expected;
    logic [31:0] value;
    bit arrived;
    bit error;
    realtime start_time;
    realtime access_time;
    realtime reset_time;
    realtime reset_length;
    realtime response_time;
    int correct;
    int refused;
    int after_response;
    int taken;
    int answered;

    if (brought_up) begin
      @(negedge clk);
      stream_on = 1'b0;
    end else
      bring_up(1'b0);
    write_register(ADDR_CONTROL, 32'h1);

    // length of an undisturbed read
    @(negedge ring_clk);
    ring_queue.push_back(packet(KIND_READ, 5'd0, ADDR_ID, '0));
    start_time = $realtime + ring_period / 2.0;
    ring_receive(received, arrived);
    access_time = $realtime - ring_period / 2.0 - start_time;
    check(arrived && received == {KIND_READ_RESPONSE, 1'b0, 5'd0, ADDR_ID, ID_VALUE},
          $sformatf("reset_sweep: undisturbed ID read ended with %h (arrived %b)", received, arrived));

    correct = 0;
    refused = 0;
    after_response = 0;
    taken = ring_taken;
    answered = ring_answered;
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      address = trial % 2 == 0 ? ADDR_ID : ADDR_CONTROL;
      expected = trial % 2 == 0 ? ID_VALUE : 32'h1;
      @(negedge ring_clk);
      check(ring_responses.size() == 0, $sformatf("reset_sweep: trial %0d, a response came that no request asked for", trial));
      ring_responses.delete();
      ring_queue.push_back(packet(KIND_READ, 5'd0, address, '0));
      start_time = $realtime + ring_period / 2.0;
      if (trial % 3 < 2)
        reset_time = start_time + (access_time + 2.0 * ring_period) * real'(next_random() % 10000) / 10000.0;
      else
        reset_time = start_time + access_time - 3.5 * ring_period + 2.0 * ring_period * real'(next_random() % 10000) / 10000.0;
      reset_time = clear_of_clk(reset_time);
      reset_length = clear_of_clk(reset_time + clk_period * (3.0 + real'(next_random() % 2001) / 1000.0)) - reset_time;
      fork
        begin
          ring_receive(received, arrived);
          response_time = $realtime - ring_period / 2.0;
        end
        begin
          #(reset_time - $realtime);
          reset_off_edge = 1'b1;
          rst_n = 1'b0;
          #(reset_length);
          rst_n = 1'b1;
          reset_off_edge = 1'b0;
        end
      join
      if (!arrived) begin
        fail($sformatf("reset_sweep: trial %0d, no response to a read of %h with a %0.3f ns reset %0.3f ns after the request",
                       trial, address, reset_length, reset_time - start_time));
        finish_run();
      end
      if (response_time < reset_time)
        after_response++;
      error = received[45];
      value = received[31:0];
      check(received[47:46] == KIND_READ_RESPONSE && received[44:40] == 5'd0 && received[39:32] == address
            && (error ? value == '0 : value == expected),
            $sformatf("reset_sweep: trial %0d, read of %h with a %0.3f ns reset %0.3f ns after the request ended with %h, expected data %h or an error with data 0",
                      trial, address, reset_length, reset_time - start_time, received, expected));
      if (error)
        refused++;
      else if (value == expected)
        correct++;

      // 32 clk cycles of wait on the main side, then the node's view of the reset
      repeat (8) @(negedge ring_clk);
      check(ring_responses.size() == 0, $sformatf("reset_sweep: trial %0d, a second response came to one read", trial));
      ring_responses.delete();
      ring_access(KIND_READ, address, '0, value, error);
      check(!error && value == expected,
            $sformatf("reset_sweep: trial %0d, read of %h after the reset returned %h with error %b", trial, address, value, error));
    end

    repeat (20) @(negedge ring_clk);
    taken = ring_taken - taken;
    answered = ring_answered - answered;
    check(ring_responses.size() == 0 && taken == answered,
          $sformatf("reset_sweep: %0d responses to %0d requests", answered, taken));
    check(correct >= SWEEP_LEAST && refused >= SWEEP_LEAST,
          $sformatf("reset_sweep: %0d reads correct and %0d refused, at least %0d of each needed", correct, refused, SWEEP_LEAST));
    $display("reset_sweep: %0d reads with a reset, %0d correct and %0d refused, %0d resets after the response, %0d responses to %0d requests, read %0.3f ns",
             SWEEP_TRIALS, correct, refused, after_response, answered, taken, access_time);
  endtask

  // ring reset alone in mid-traffic, with a read crossing
  task automatic test_ring_reset();
    logic [47:0] received;
    bit arrived;
    int taken;
    int beats;
    int checked;
    load_case("short_a");
    bring_up(1'b1);
    wait_beats(1'b0, coef_total / 3);
    @(negedge ring_clk);
    taken = ring_taken;
    ring_queue.push_back(packet(KIND_READ, 5'd0, ADDR_SYMBOLS, '0));
    while (ring_taken == taken)
      @(negedge ring_clk);
    ring_reset_request = 1'b1;
    @(negedge ring_clk);
    ring_on = 1'b0;
    ring_listen = 1'b0;
    ring_responses.delete();
    beats = coef_count;
    checked = ring_reset_checked;
    repeat (8) @(negedge ring_clk);
    check(coef_count > beats || coef_count == coef_total, "ring_reset: decoding stopped during the ring reset");
    ring_on = 1'b1;
    ring_listen = 1'b1;
    ring_queue.push_back(packet(KIND_READ, 5'd0, ADDR_ID, '0));
    ring_reset_request = 1'b0;
    ring_receive(received, arrived);
    check(arrived && received == {KIND_READ_RESPONSE, 1'b0, 5'd0, ADDR_ID, ID_VALUE},
          $sformatf("ring_reset: first packet after the ring reset is %h, expected the ID response", received));
    $display("ring_reset: %0d coefficient beats moved in the ring reset, ring ports low for %0d cycles",
             coef_count - beats, ring_reset_checked - checked);
    finish_case(1'b1);
    check_pass_through();
  endtask

  // register map and counter control
  task automatic test_registers();
    bring_up(1'b0);
    expect_register(ADDR_STATUS, 32'h0000_0008, 32'h0000_070f, "STATUS after reset");
    expect_register(ADDR_CONTROL, 32'h1, '1, "CONTROL after reset");
    expect_register(ADDR_ERROR, 32'h0, '1, "ERROR after reset");
    write_register(ADDR_ERROR, ERROR_RESERVED);
    expect_register(ADDR_ERROR, 32'h0, '1, "ERROR after a write to its reserved bit");
    for (int address = 'h10; address <= 'h18; address++)
      expect_register(8'(address), 32'h0, '1, "counter after reset");

    // unmapped and read-only
    expect_refused(KIND_READ, 8'h04, "read of an unmapped address");
    expect_refused(KIND_READ, 8'h0f, "read of an unmapped address");
    expect_refused(KIND_READ, 8'h19, "read of an unmapped address");
    expect_refused(KIND_READ, 8'hff, "read of an unmapped address");
    expect_refused(KIND_WRITE, 8'h04, "write of an unmapped address");
    expect_refused(KIND_WRITE, 8'h80, "write of an unmapped address");
    expect_refused(KIND_WRITE, ADDR_ID, "write of ID");
    expect_refused(KIND_WRITE, ADDR_STATUS, "write of STATUS");
    for (int address = 'h10; address <= 'h18; address++)
      expect_refused(KIND_WRITE, 8'(address), "write of a counter");
    expect_register(ADDR_ID, ID_VALUE, '1, "ID after a write");

    // counting off
    write_register(ADDR_CONTROL, 32'h2);
    expect_register(ADDR_CONTROL, 32'h0, '1, "CONTROL after a write of 2");
    start_case("eob_sizes", 1'b0);
    finish_case(1'b0);
    for (int address = 'h10; address <= 'h18; address++)
      expect_register(8'(address), 32'h0, '1, "counter with count_enable clear");
    expect_register(ADDR_ERROR, info[7], '1, "ERROR after eob_sizes");

    // counting on
    write_register(ADDR_CONTROL, 32'h1);
    write_register(ADDR_ERROR, ERROR_FLAGS);
    start_case("eob_sizes", 1'b0);
    finish_case(1'b1);
    check(perf[0] != 0 && perf[6] != 0, "registers: PERF_BR_CYCLES or PERF_ACTIVE did not count");

    // clear
    write_register(ADDR_CONTROL, 32'h3);
    expect_register(ADDR_CONTROL, 32'h1, '1, "CONTROL after a write of 3");
    for (int address = 'h10; address <= 'h18; address++)
      expect_register(8'(address), 32'h0, '1, "counter after count_clear");

    check_pass_through();
    $display("registers: map, refusals, count_enable, count_clear and pass-through checked");
  endtask

  // random gaps on the inputs and random ready on the outputs
  task automatic test_stress();
    string names [2];
    if (seed % 2 == 1) begin
      names[0] = "short_a";
      names[1] = "save_twice";
    end else begin
      names[0] = "swap_alternate";
      names[1] = "short_b";
    end
    gap_percent = 20 + int'(next_random() % 40);
    pause_percent = 1;
    ready_percent = 50;
    result_ready_percent = 50;
    ring_ready_percent = 60;
    $display("stress: seed %0d, %0d%% valid gaps and pauses of 20 to 219 cycles, ready at random in half the cycles", seed, gap_percent);
    load_case(names[0]);
    bring_up(1'b1);
    finish_case(1'b1);
    gap_percent = 20 + int'(next_random() % 40);
    start_case(names[1], 1'b1);
    finish_case(1'b1);
    gap_percent = 20 + int'(next_random() % 40);
    start_case("staging_pairs", 1'b1);
    finish_case(1'b1);
  endtask

  // Crowded CDFs, then shared words and dropped blocks in saved tiles,
  // DC-sign context pairs and images that are not well formed. Load beats
  // come at full rate, and the commands of a tile wait for its load. The
  // other streams gap, and coef_ready drops for runs of up to 40 cycles.
  task automatic test_corners();
    gap_percent = 30;
    pause_percent = 1;
    ready_percent = 70;
    result_ready_percent = 70;
    hold_percent = 3;
    load_steady = 1'b1;
    commands_after_load = 1'b1;
    load_case("crowded_cdfs");
    bring_up(1'b1);
    finish_case(1'b1);
    start_case("shared_words", 1'b1);
    finish_case(1'b1);
    start_case("large_levels", 1'b1);
    finish_case(1'b1);
    start_case("staging_pairs", 1'b1);
    finish_case(1'b1);
    start_case("irregular_cdfs", 1'b1);
    finish_case(1'b1);
  endtask

  // The images of the next tiles follow each other with cdf_in_valid held
  // high, so the first beats of an image wait at cdf_in while the tile before
  // it still runs. Blocks come back to back on every pair of DC-sign contexts.
  task automatic test_back_to_back();
    gap_percent = 0;
    pause_percent = 0;
    ready_percent = 100;
    result_ready_percent = 100;
    load_steady = 1'b1;
    commands_after_load = 1'b0;
    play_case("staging_pairs");
    $display("back_to_back: %0d blocks in %0d tiles, %0d load beats at full rate", block_count, info[10], load_total);
    load_steady = 1'b0;
  endtask

  // one case from reset, with the stream settings from plusargs
  task automatic test_play();
    string name;
    int steady;
    int after_load;
    name = "workload";
    steady = 0;
    after_load = 0;
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("steady=%d", steady));
    void'($value$plusargs("after_load=%d", after_load));
    load_steady = steady != 0;
    commands_after_load = after_load != 0;
    play_case(name);
  endtask

  initial begin : main_sequence
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;
    $display("run %s: clk %0.3f ns, ring_clk %0.3f ns", test_name, clk_period, ring_period);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        report_streams("watchdog");
        fail($sformatf("watchdog: run not finished after %0.1f us", watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "swap_alternate": begin
        test_swap_alternate();
        test_range_sets();
      end
      "large_levels": begin
        test_large_levels();
        test_raster_bits();
        test_golomb_limits();
        test_tile_starve();
      end
      "save_twice": begin
        test_save_twice();
        test_back_to_back();
      end
      "errors": test_errors();
      "main_reset": begin
        test_main_reset();
        test_reset_mid_block();
        test_reset_short();
        test_reset_sweep();
      end
      "block_results": test_block_results();
      "range_sets": test_range_sets();
      "irregular_cdfs": play_case("irregular_cdfs");
      "raster_bits": test_raster_bits();
      "golomb_limits": test_golomb_limits();
      "reset_mid_block": test_reset_mid_block();
      "reset_short": test_reset_short();
      "reset_sweep": test_reset_sweep();
      "ring_reset": test_ring_reset();
      "registers": test_registers();
      "stress": test_stress();
      "corners": test_corners();
      "back_to_back": test_back_to_back();
      "tile_starve": begin
        bring_up(1'b0);
        test_tile_starve();
      end
      "play": test_play();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
