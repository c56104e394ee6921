// Patched RTL and metal revision in lockstep behind the ports of cdec
`timescale 1ns/1ps

module cdec (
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
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // The netlist has no delays, so every output has settled a short time
  // after a clock edge. The bench changes inputs only at clock edges, and
  // with its clocks (1.25 ns, and 10 ns from 3.37 ns) no edge falls on a
  // sampling point.
  localparam realtime SAMPLE_DELAY = 0.1;

  // outputs of the metal revision
  logic        cmd_ready_metal;
  logic        cmd_res_valid_metal;
  logic [7:0]  cmd_res_data_metal;
  logic        tile_ready_metal;
  logic        cdf_in_ready_metal;
  logic        cdf_out_valid_metal;
  logic [63:0] cdf_out_data_metal;
  logic        coef_valid_metal;
  logic [95:0] coef_data_metal;
  logic        ring_in_ready_metal;
  logic        ring_out_valid_metal;
  logic [47:0] ring_out_data_metal;
  logic [23:0] scan_out_metal;

  // patched RTL
  cdec_reference u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cmd_res_valid (cmd_res_valid),
    .cmd_res_ready (cmd_res_ready),
    .cmd_res_data  (cmd_res_data),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_data     (tile_data),
    .cdf_in_valid  (cdf_in_valid),
    .cdf_in_ready  (cdf_in_ready),
    .cdf_in_data   (cdf_in_data),
    .cdf_out_valid (cdf_out_valid),
    .cdf_out_ready (cdf_out_ready),
    .cdf_out_data  (cdf_out_data),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_data     (coef_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // metal revision
  cdec_metal u_metal (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready_metal),
    .cmd_data      (cmd_data),
    .cmd_res_valid (cmd_res_valid_metal),
    .cmd_res_ready (cmd_res_ready),
    .cmd_res_data  (cmd_res_data_metal),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready_metal),
    .tile_data     (tile_data),
    .cdf_in_valid  (cdf_in_valid),
    .cdf_in_ready  (cdf_in_ready_metal),
    .cdf_in_data   (cdf_in_data),
    .cdf_out_valid (cdf_out_valid_metal),
    .cdf_out_ready (cdf_out_ready),
    .cdf_out_data  (cdf_out_data_metal),
    .coef_valid    (coef_valid_metal),
    .coef_ready    (coef_ready),
    .coef_data     (coef_data_metal),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready_metal),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid_metal),
    .ring_out_ready(ring_out_ready),
    .ring_out_data (ring_out_data_metal),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out_metal)
  );

  // comparison
  int mismatches = 0;
  int flag_rises = 0;
  int clk_cycles = 0;
  logic flag_last = 1'b0;

  // A bit that the reference leaves unknown is not compared, because the
  // netlist resolves it to some value of its own.
  task automatic compare(input string port, input int width, input logic [95:0] reference, input logic [95:0] metal);
    bit differs;
    differs = 1'b0;
    if (reference !== metal)
      for (int i = 0; i < width; i++)
        if ((reference[i] === 1'b0 || reference[i] === 1'b1) && metal[i] !== reference[i])
          differs = 1'b1;
    if (differs) begin
      mismatches++;
      if (mismatches <= 10)
        $display("lockstep: mismatch at %0.3f ns on %s, reference %0h, metal %0h", $realtime, port, reference, metal);
    end
  endtask

  task automatic compare_outputs();
    compare("cmd_ready", 1, cmd_ready, cmd_ready_metal);
    compare("cmd_res_valid", 1, cmd_res_valid, cmd_res_valid_metal);
    compare("cmd_res_data", 8, cmd_res_data, cmd_res_data_metal);
    compare("tile_ready", 1, tile_ready, tile_ready_metal);
    compare("cdf_in_ready", 1, cdf_in_ready, cdf_in_ready_metal);
    compare("cdf_out_valid", 1, cdf_out_valid, cdf_out_valid_metal);
    compare("cdf_out_data", 64, cdf_out_data, cdf_out_data_metal);
    compare("coef_valid", 1, coef_valid, coef_valid_metal);
    compare("coef_data", 96, coef_data, coef_data_metal);
    compare("ring_in_ready", 1, ring_in_ready, ring_in_ready_metal);
    compare("ring_out_valid", 1, ring_out_valid, ring_out_valid_metal);
    compare("ring_out_data", 48, ring_out_data, ring_out_data_metal);
  endtask

  always @(posedge clk) begin
    #(SAMPLE_DELAY);
    compare_outputs();
    clk_cycles++;
    if (flag_last === 1'b0 && u_reference.u_registers.error_flags[4] === 1'b1)
      flag_rises++;
    flag_last = u_reference.u_registers.error_flags[4];
  end

  always @(negedge clk) begin
    #(SAMPLE_DELAY);
    compare_outputs();
  end

  always @(posedge ring_clk) begin
    #(SAMPLE_DELAY);
    compare_outputs();
  end

  always @(negedge ring_clk) begin
    #(SAMPLE_DELAY);
    compare_outputs();
  end

  final
    $display("lockstep: %0d mismatches, %0d rises of ERROR[4], %0d clk cycles compared", mismatches, flag_rises, clk_cycles);

endmodule
