// Four-state check of the control outputs through and after both resets
`timescale 1ns / 1ps

module cdec_xprop_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        cmd_valid = 1'b0;
  logic [47:0] cmd_data = '0;
  logic        cmd_res_ready = 1'b1;
  logic        tile_valid = 1'b0;
  logic [63:0] tile_data = '0;
  logic        cdf_in_valid = 1'b0;
  logic [63:0] cdf_in_data = '0;
  logic        cdf_out_ready = 1'b1;
  logic        coef_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;

  logic        cmd_ready;
  logic        cmd_res_valid;
  logic [7:0]  cmd_res_data;
  logic        tile_ready;
  logic        cdf_in_ready;
  logic        cdf_out_valid;
  logic [63:0] cdf_out_data;
  logic        coef_valid;
  logic [95:0] coef_data;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [23:0] scan_out;

  always #0.625 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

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

  // Reset timing
  // Both resets are held for eight ring cycles. The two-stage synchronizers
  // and the first register stage have acted after four ring cycles (and
  // after four main cycles), so checking starts there.
  localparam real RESET_ACTED_NS = 40.0;
  localparam real RESET_END_NS = 80.0;
  localparam real END_NS = 400.0;

  int samples = 0;
  int errors = 0;
  logic in_reset = 1'b0;

  task automatic check_output(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      errors++;
      if (errors <= 20)
        $display("error: %0.3f ns %s is %b", $realtime, name, value);
    end else if (in_reset && value !== 1'b0) begin
      errors++;
      if (errors <= 20)
        $display("error: %0.3f ns %s is high in reset", $realtime, name);
    end
  endtask

  initial begin
    #(RESET_END_NS) rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  initial begin
    #(RESET_ACTED_NS);
    in_reset = 1'b1;
    while ($realtime < END_NS) begin
      @(negedge clk);
      if ($realtime >= RESET_END_NS)
        in_reset = 1'b0;
      samples++;
      check_output("cmd_ready", cmd_ready);
      check_output("tile_ready", tile_ready);
      check_output("cdf_in_ready", cdf_in_ready);
      check_output("cdf_out_valid", cdf_out_valid);
      check_output("coef_valid", coef_valid);
      check_output("cmd_res_valid", cmd_res_valid);
      check_output("ring_in_ready", ring_in_ready);
      check_output("ring_out_valid", ring_out_valid);
    end
    $display("result: %0d errors in %0d samples", errors, samples);
    $finish;
  end

endmodule
