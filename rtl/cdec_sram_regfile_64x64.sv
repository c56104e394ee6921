// Two-port register file on the fakeregfile_64x64 macro

module cdec_sram_regfile_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // Each port's clock pulses only in the cycles that use the port: the macro
  // charges its clock pins' energy on every edge, enabled or not. The test
  // enable opens both gates in scan shift, as at every other clock gate.
  logic read_clock;
  logic write_clock;

  cdec_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (test_enable),
    .gclk        (read_clock)
  );

  cdec_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (test_enable),
    .gclk        (write_clock)
  );

  // A read in the same cycle as a write to its address returns the old word.
  // rdata_out changes only at a read clock pulse with ren, so it holds the
  // last read word through gated cycles.
  fakeregfile_64x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clock),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
