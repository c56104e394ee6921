// Reset pin synchronizer, gives the domain's synchronous active-high reset

module cdec_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic released;

  // The flops themselves have no reset, so assertion also waits for two edges
  cdec_sync u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n_in),
    .q   (released)
  );

  assign rst = !released;

endmodule
