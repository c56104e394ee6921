// The CDF store holds 1,024 words of 128 bits in four banks of two 256x64
// macros. Address bits 9:8 pick the bank (region and plane type), and each bank
// takes one access a cycle from the arbiter in the CDF manager. Two read ports
// register the bank they read and pass its data through a 4:1 mux in the next
// cycle, so every read has a latency of exactly one cycle.
module cdec_cdf_store (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  // bank accesses
  input  logic [3:0]        bank_req,
  input  logic [3:0]        bank_we,
  input  logic [3:0][1:0]   bank_wmask,
  input  logic [3:0][7:0]   bank_addr,
  input  logic [3:0][127:0] bank_wdata,
  // read ports, given with the read of their bank
  input  logic [1:0]        read_en,
  input  logic [1:0][1:0]   read_bank,
  output logic [1:0][127:0] read_data
);

  logic [3:0][127:0] bank_rdata;
  logic [1:0]        read_valid;
  logic [3:0]        bank_read;
  logic [3:0]        bank_read_seen;
  logic [1:0][1:0]   read_select;

  // macros, bits 127:64 in half 1
  for (genvar b = 0; b < 4; b++) begin : bank
    for (genvar h = 0; h < 2; h++) begin : half
      logic enable;

      assign enable = bank_req[b] && (!bank_we[b] || bank_wmask[b][h]);

      cdec_sram_256x64 ram (
        .clk   (clk),
        .test_enable (scan_en),
        .ce    (enable),
        .we    (bank_we[b]),
        .addr  (bank_addr[b]),
        .wdata (bank_wdata[b][64*h +: 64]),
        .rdata (bank_rdata[b][64*h +: 64])
      );
    end

    assign bank_read[b] = bank_req[b] && !bank_we[b];
  end

  // read mux
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      bank_read_seen <= '0;
    end else begin
      read_valid <= read_en;
      bank_read_seen <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (read_en[p]) begin
        read_select[p] <= read_bank[p];
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : port
    assign read_data[p] = bank_rdata[read_select[p]];
  end

  // One-cycle read latency: a port only takes a bank that is read in the same
  // cycle, and its data is taken from that bank in the very next cycle.
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < 2; p++) begin
        assert (!read_en[p] || bank_read[read_bank[p]]);
        assert (!read_valid[p] || bank_read_seen[read_select[p]]);
      end
      assert (!(read_en[0] && read_en[1] && (read_bank[0] == read_bank[1])));
    end
  end

endmodule
