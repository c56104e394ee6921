// Symbol rate over every symbol of one case, every port at full rate
`timescale 1ns / 1ps

module cdec_rate_tb;

  // case limits
  localparam int COMMAND_LIMIT = 16384;
  localparam int TILE_LIMIT = 131072;
  localparam int IMAGE_LIMIT = 848 * 16;
  localparam int COEF_LIMIT = 262144;

  // registers
  localparam logic [7:0] ADDR_ERROR = 8'h03;
  localparam logic [7:0] ADDR_BR_CYCLES = 8'h10;
  localparam logic [7:0] ADDR_BR_SYMBOLS = 8'h11;
  localparam logic [7:0] ADDR_BLOCKS = 8'h15;
  localparam logic [7:0] ADDR_SYMBOLS = 8'h18;

  localparam int QUIET_LIMIT = 20000;
  localparam int RING_TIMEOUT = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [47:0] cmd_data = '0;
  logic        cmd_res_valid;
  logic        cmd_res_ready = 1'b1;
  logic [7:0]  cmd_res_data;
  logic        tile_valid = 1'b0;
  logic        tile_ready;
  logic [63:0] tile_data = '0;
  logic        cdf_in_valid = 1'b0;
  logic        cdf_in_ready;
  logic [63:0] cdf_in_data = '0;
  logic        cdf_out_valid;
  logic        cdf_out_ready = 1'b1;
  logic [63:0] cdf_out_data;
  logic        coef_valid;
  logic        coef_ready = 1'b1;
  logic [95:0] coef_data;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b1;
  logic [47:0] ring_out_data;
  logic        scan_en = 1'b0;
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

  // clocks
  real clk_period = 1.25;
  real ring_period = 10.0;
  real watchdog_us = 400.0;

  // case data
  string folder = "tests/cases/workload";
  logic [47:0] command_words [COMMAND_LIMIT];
  logic [63:0] tile_words [TILE_LIMIT];
  logic [63:0] load_beats [IMAGE_LIMIT];
  logic [95:0] coef_beats [COEF_LIMIT];
  logic [7:0] result_beats [COMMAND_LIMIT];
  logic [31:0] info [16];
  int command_total = 0;
  int tile_total = 0;
  int load_total = 0;
  int coef_total = 0;
  int save_total = 0;
  int result_total = 0;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("error: %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("result: %0d errors", errors);
    $finish;
    #1;
  endtask

  task automatic load_case();
    int handle;
    handle = $fopen({folder, "/info.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s/info.hex", folder));
      finish_run();
    end
    $fclose(handle);
    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/cmd.hex"}, command_words);
    $readmemh({folder, "/tile.hex"}, tile_words);
    $readmemh({folder, "/cdf_in.hex"}, load_beats);
    $readmemh({folder, "/coef.hex"}, coef_beats);
    $readmemh({folder, "/res.hex"}, result_beats);
    command_total = int'(info[0]);
    tile_total = int'(info[1]);
    load_total = int'(info[2]);
    coef_total = int'(info[3]);
    save_total = int'(info[4]);
    result_total = int'(info[6]);
    if (command_total == 0 || coef_total == 0 || command_total > COMMAND_LIMIT || tile_total > TILE_LIMIT
        || load_total > IMAGE_LIMIT || coef_total > COEF_LIMIT || result_total > COMMAND_LIMIT) begin
      fail($sformatf("%s: counts in info.hex are empty or beyond the bench's limits", folder));
      finish_run();
    end
  endtask

  // stream counts and the measured window
  bit streams_on = 1'b0;
  int command_count = 0;
  int tile_count = 0;
  int load_count = 0;
  int coef_count = 0;
  int save_count = 0;
  int result_count = 0;
  int quiet_cycles = 0;
  longint cycle = 0;
  longint first_command = -1;
  longint last_result = -1;
  longint window_loads = 0;
  longint result_loads = 0;

  always @(posedge clk) begin : main_domain
    bit moved;
    moved = 1'b0;
    cycle++;

    // commands
    if (cmd_valid && cmd_ready) begin
      if (first_command < 0)
        first_command = cycle;
      command_count++;
      moved = 1'b1;
    end
    if (!cmd_valid || cmd_ready) begin
      cmd_valid <= streams_on && command_count < command_total;
      cmd_data <= command_words[command_count];
    end

    // tile words
    if (tile_valid && tile_ready) begin
      tile_count++;
      moved = 1'b1;
    end
    if (!tile_valid || tile_ready) begin
      tile_valid <= streams_on && tile_count < tile_total;
      tile_data <= tile_words[tile_count];
    end

    // CDF images
    // Image beats between the first command and the last result are left
    // out of the window, because the rate counts decode cycles.
    if (cdf_in_valid && cdf_in_ready) begin
      load_count++;
      moved = 1'b1;
      if (first_command >= 0)
        window_loads++;
    end
    if (!cdf_in_valid || cdf_in_ready) begin
      cdf_in_valid <= streams_on && load_count < load_total;
      cdf_in_data <= load_beats[load_count];
    end

    // coefficients and results
    if (coef_valid && coef_ready) begin
      if (coef_count >= coef_total)
        fail($sformatf("coefficient beat %0d beyond the expected %0d", coef_count, coef_total));
      else if (coef_data != coef_beats[coef_count])
        fail($sformatf("coefficient beat %0d is %h, expected %h", coef_count, coef_data, coef_beats[coef_count]));
      coef_count++;
      last_result = cycle;
      result_loads = window_loads;
      moved = 1'b1;
    end
    if (cmd_res_valid && cmd_res_ready) begin
      if (result_count >= result_total)
        fail($sformatf("result %h beyond the expected %0d", cmd_res_data, result_total));
      else if (cmd_res_data != result_beats[result_count])
        fail($sformatf("result %0d is %h, expected %h", result_count, cmd_res_data, result_beats[result_count]));
      result_count++;
      last_result = cycle;
      result_loads = window_loads;
      moved = 1'b1;
    end

    // saves
    if (cdf_out_valid && cdf_out_ready) begin
      save_count++;
      moved = 1'b1;
    end

    quiet_cycles = moved ? 0 : quiet_cycles + 1;
  end

  function automatic bit streams_done();
    return command_count >= command_total && tile_count >= tile_total && load_count >= load_total
           && coef_count >= coef_total && result_count >= result_total && save_count >= save_total;
  endfunction

  // ring master
  logic [47:0] ring_requests [$];
  logic [47:0] ring_responses [$];

  always @(posedge ring_clk) begin : ring_domain
    if (ring_out_valid && ring_out_ready)
      ring_responses.push_back(ring_out_data);
    if (!ring_in_valid || ring_in_ready) begin
      if (ring_requests.size() > 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_requests.pop_front();
      end else
        ring_in_valid <= 1'b0;
    end
  end

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [47:0] response;
    int waited;
    ring_requests.push_back({2'd0, 1'b0, 5'd0, address, 32'd0});
    waited = 0;
    while (ring_responses.size() == 0 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_responses.size() == 0) begin
      fail($sformatf("no ring response to a read of %h", address));
      finish_run();
    end
    response = ring_responses.pop_front();
    if (response[47:46] != 2'd2 || response[45] || response[39:32] != address)
      fail($sformatf("ring response %h does not answer a read of %h", response, address));
    value = response[31:0];
  endtask

  // main sequence
  logic [31:0] br_cycles;
  logic [31:0] br_symbols;
  logic [31:0] blocks;
  logic [31:0] symbols;
  logic [31:0] flags;
  longint window;

  initial begin
    void'($value$plusargs("case=%s", folder));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    load_case();
    $display("rate: case %s, %0d commands, %0d tile words, %0d load beats, %0d coefficient beats, %0d results",
             folder, command_total, tile_total, load_total, coef_total, result_total);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #3.37;
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: not finished after %0.1f us, %0d of %0d coefficient beats", watchdog_us, coef_count,
                       coef_total));
        finish_run();
      end
    join_none

    // Both resets are held for eight ring cycles, longer than the three that
    // each synchronizer needs.
    #80;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    streams_on = 1'b1;

    while (!streams_done()) begin
      @(negedge clk);
      if (quiet_cycles > QUIET_LIMIT) begin
        fail($sformatf("no beat moved for %0d cycles: commands %0d/%0d, tile %0d/%0d, load %0d/%0d, coef %0d/%0d, results %0d/%0d",
                       QUIET_LIMIT, command_count, command_total, tile_count, tile_total, load_count, load_total,
                       coef_count, coef_total, result_count, result_total));
        finish_run();
      end
    end
    streams_on = 1'b0;
    repeat (200) @(negedge clk);

    read_register(ADDR_BR_CYCLES, br_cycles);
    read_register(ADDR_BR_SYMBOLS, br_symbols);
    read_register(ADDR_BLOCKS, blocks);
    read_register(ADDR_SYMBOLS, symbols);
    read_register(ADDR_ERROR, flags);
    if (symbols != info[9])
      fail($sformatf("PERF_SYMBOLS %0d, the case gives %0d", symbols, info[9]));
    if (br_symbols != info[5])
      fail($sformatf("PERF_BR_SYMBOLS %0d, the case gives %0d", br_symbols, info[5]));
    if (blocks != info[6])
      fail($sformatf("PERF_BLOCKS %0d, the case gives %0d", blocks, info[6]));
    if (flags != info[7])
      fail($sformatf("ERROR %h, the case gives %h", flags, info[7]));

    window = last_result - first_command + 1;
    $display("rate: first command taken in cycle %0d, last result in cycle %0d, %0d image beats between",
             first_command, last_result, result_loads);
    $display("counts: window %0d loads %0d symbols %0d br_cycles %0d br_symbols %0d", window, result_loads, symbols,
             br_cycles, br_symbols);
    finish_run();
  end

endmodule
