// Two-entry valid/ready buffer with registered ready, valid and data.
// The output entry drives the port. A beat that arrives while the output
// entry is stalled goes into the skid entry, and in_ready drops for as long
// as the skid entry is full, so out_ready only steers the advance.

module cdec_stream_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             advance;
  logic             skid_valid_next;

  assign push = in_valid && in_ready;
  assign advance = out_ready || !out_valid;

  always_comb begin
    skid_valid_next = skid_valid;
    if (advance) begin
      skid_valid_next = 1'b0;
    end else if (push) begin
      skid_valid_next = 1'b1;
    end
  end

  // valid and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid || push;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (advance) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (push) begin
        out_data <= in_data;
      end
    end
    if (push && !advance) begin
      skid_data <= in_data;
    end
  end

endmodule
