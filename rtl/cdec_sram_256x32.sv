// Single-port SRAM on the fakeram7_256x32 macro

module cdec_sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // The macro's clock pulses only in the cycles that access it: the macro
  // charges its clock pin's energy on every edge, enabled or not. The test
  // enable opens the gate in scan shift, as at every other clock gate.
  logic macro_clock;

  cdec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (macro_clock)
  );

  // rd_out changes only at a clock pulse with ce, so it holds the last read
  // word through gated cycles. Users capture rdata in the cycle right after
  // the read all the same.
  fakeram7_256x32 u_macro (
    .clk     (macro_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
