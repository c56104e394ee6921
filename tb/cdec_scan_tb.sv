// Scan shift through every chain of the final netlist
`timescale 1ns / 1ps

module cdec_scan_tb;

  localparam int CHAINS = 24;
  // specification, Clocks, resets and modes
  localparam int CHAIN_LIMIT = 215;
  localparam int PATTERN_BITS = 32;
  localparam logic [PATTERN_BITS-1:0] PATTERN = 32'hB38F_0A65;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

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

  // Both clocks at the shift rate, in phase
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  cdec dut (
    .clk(clk),
    .rst_n(1'b1),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data(48'h0),
    .cmd_res_valid(cmd_res_valid),
    .cmd_res_ready(1'b1),
    .cmd_res_data(cmd_res_data),
    .tile_valid(1'b0),
    .tile_ready(tile_ready),
    .tile_data(64'h0),
    .cdf_in_valid(1'b0),
    .cdf_in_ready(cdf_in_ready),
    .cdf_in_data(64'h0),
    .cdf_out_valid(cdf_out_valid),
    .cdf_out_ready(1'b1),
    .cdf_out_data(cdf_out_data),
    .coef_valid(coef_valid),
    .coef_ready(1'b1),
    .coef_data(coef_data),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(48'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift and watch
  // The flops start unknown, so the first known bit at scan_out is the
  // pattern's first bit, and the number of shifts to it is the chain's
  // length in cycles. Each chain gets its own pattern (its number in bits
  // 15:8) to catch crossed chains. Inverting stages are allowed, so the
  // pattern may come out inverted as a whole.
  //
  // The limit counts flops, which the shifts understate: a falling-edge flop
  // passes its bit on in the same cycle, so it adds no shift when a
  // rising-edge flop follows it, as on chains 22 and 23. The chain file
  // gives each chain's flops and such same-cycle links from a walk of the
  // netlist, and the shifts must equal their difference.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int length [CHAINS];
  logic inverted [CHAINS];
  int mismatches [CHAINS];
  int chain_flops [CHAINS];
  int same_cycle [CHAINS];
  string chain_path;
  int chain_file;
  int chain_index;
  int scan_flops;
  int shift_limit;
  int errors = 0;
  int flops_on_chains = 0;
  int complete;
  int bit_index;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("error: +scan_flops not given");
      $finish;
    end
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("error: +chains not given");
      $finish;
    end
    chain_file = $fopen(chain_path, "r");
    if (chain_file == 0) begin
      $display("error: cannot read the chain file %0s", chain_path);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(chain_file, "%d %d %d", chain_index, chain_flops[k], same_cycle[k]) != 3 || chain_index != k) begin
        $display("error: no line for chain %0d in %0s", k, chain_path);
        $finish;
      end
    end
    $fclose(chain_file);
    shift_limit = scan_flops + PATTERN_BITS;
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = PATTERN ^ (PATTERN_BITS'(k) << 8);
      length[k] = -1;
      mismatches[k] = 0;
    end

    // Chains 22 and 23 start on a falling-edge flop, which takes each bit at
    // the falling edge before the rising edge that shifts it, so the first
    // bit is driven just after a rising edge, like every other. The scan inputs
    // stay unknown until then, so that no known bit runs ahead of the
    // pattern.
    scan_in = 'x;
    @(posedge clk);
    #1;
    complete = 0;
    for (int shift = 0; shift < shift_limit && complete < CHAINS; shift++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = shift < PATTERN_BITS ? pattern[k][shift] : 1'b0;
      @(posedge clk);
      #1;
      complete = 0;
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] < 0 && (scan_out[k] === 1'b0 || scan_out[k] === 1'b1)) begin
          length[k] = shift + 1;
          inverted[k] = scan_out[k] ^ pattern[k][0];
        end
        if (length[k] >= 0) begin
          bit_index = shift + 1 - length[k];
          if (bit_index < PATTERN_BITS) begin
            if (scan_out[k] !== (pattern[k][bit_index] ^ inverted[k]))
              mismatches[k]++;
          end else begin
            complete++;
          end
        end
      end
    end

    // Chain report
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0) begin
        errors++;
        $display("error: chain %0d shows no known bit at scan_out after %0d shifts", k, shift_limit);
      end else if (mismatches[k] > 0) begin
        errors++;
        $display("error: chain %0d differs from its pattern in %0d of %0d bits", k, mismatches[k], PATTERN_BITS);
      end else if (length[k] != chain_flops[k] - same_cycle[k]) begin
        errors++;
        $display("error: chain %0d shifts in %0d cycles, but the netlist puts %0d flops on it with %0d same-cycle links",
                 k, length[k], chain_flops[k], same_cycle[k]);
      end else begin
        if (inverted[k])
          $display("chain %0d: %0d flops, %0d shifts, inverting", k, chain_flops[k], length[k]);
        else
          $display("chain %0d: %0d flops, %0d shifts", k, chain_flops[k], length[k]);
      end
      if (chain_flops[k] > CHAIN_LIMIT) begin
        errors++;
        $display("error: chain %0d holds %0d flops, more than %0d", k, chain_flops[k], CHAIN_LIMIT);
      end
      flops_on_chains += chain_flops[k];
    end
    if (flops_on_chains != scan_flops) begin
      errors++;
      $display("error: %0d flops on the chains, %0d scan flops in the netlist", flops_on_chains, scan_flops);
    end
    $display("result: %0d errors, %0d flops on %0d chains, %0d scan flops in the netlist",
             errors, flops_on_chains, CHAINS, scan_flops);
    $finish;
  end

endmodule
