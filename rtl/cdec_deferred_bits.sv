// Ping-pong deferred-bit buffers holding bits 15:0 of the Golomb values of a
// block, one 16-bit slot per position. A block owns the buffer with its level
// map's index for positions 0 to 511 and may borrow the other buffer for
// positions 512 to 1023 once reconstruction has released the previous block.
// A borrowed buffer is returned when reconstruction releases the borrowing
// block, and the next block cannot be claimed before then.
module cdec_deferred_bits (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        dec_free,
  input  logic        dec_start,
  output logic        dw_spill_ok,
  input  logic        dw_req,
  input  logic        dw_we,
  input  logic [8:0]  dw_addr,
  input  logic [31:0] dw_data,
  output logic [31:0] dw_rdata,
  input  logic        dec_done,
  input  logic        dec_spilled,
  input  logic        rec_req,
  input  logic [8:0]  rec_addr,
  output logic [31:0] rec_rdata,
  input  logic        rec_done
);

  // buffer ownership
  logic       decode_index;
  logic       recon_index;
  logic       block_open;
  logic       spill_written;
  logic [1:0] owned;
  logic [1:0] borrowed;
  logic [1:0] spilled;
  logic       spill_access;
  logic       block_spilled;

  // The decode index moves on at dec_done, so dec_free stays low while a
  // block is open and a claim can never meet that block's borrowed accesses.
  assign dec_free = !owned[decode_index] && !borrowed[decode_index];
  assign dw_spill_ok = block_open && !owned[!decode_index];
  assign spill_access = dw_req && dw_addr[8];
  assign block_spilled = spill_written || spill_access || dec_spilled;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_index <= 1'b0;
      recon_index <= 1'b0;
      block_open <= 1'b0;
      spill_written <= 1'b0;
      owned <= '0;
      borrowed <= '0;
      spilled <= '0;
    end else begin
      if (dec_start) begin
        block_open <= 1'b1;
        owned[decode_index] <= 1'b1;
      end

      if (spill_access) begin
        spill_written <= 1'b1;
        borrowed[!decode_index] <= 1'b1;
      end

      if (dec_done) begin
        block_open <= 1'b0;
        spill_written <= 1'b0;
        spilled[decode_index] <= block_spilled;
        if (block_spilled) begin
          borrowed[!decode_index] <= 1'b1;
        end
        decode_index <= !decode_index;
      end

      if (rec_done) begin
        owned[recon_index] <= 1'b0;
        spilled[recon_index] <= 1'b0;
        if (spilled[recon_index]) begin
          borrowed[!recon_index] <= 1'b0;
        end
        recon_index <= !recon_index;
      end
    end
  end

  // SRAM pair
  logic       decode_bank;
  logic       recon_bank;
  logic [1:0][31:0] ram_rdata;

  assign decode_bank = decode_index ^ dw_addr[8];
  assign recon_bank = recon_index ^ rec_addr[8];

  for (genvar b = 0; b < 2; b++) begin : bank
    logic decode_hit;
    logic recon_hit;

    assign decode_hit = dw_req && (decode_bank == 1'(b));
    assign recon_hit = rec_req && (recon_bank == 1'(b));

    cdec_sram_256x32 ram (
      .clk   (clk),
      .test_enable (scan_en),
      .ce    (decode_hit || recon_hit),
      .we    (decode_hit && dw_we),
      .addr  (decode_hit ? dw_addr[7:0] : rec_addr[7:0]),
      .wdata (dw_data),
      .rdata (ram_rdata[b])
    );
  end

  // read data select
  logic decode_select;
  logic recon_select;

  always_ff @(posedge clk) begin
    decode_select <= decode_bank;
    recon_select <= recon_bank;
  end

  assign dw_rdata = ram_rdata[decode_select];
  assign rec_rdata = ram_rdata[recon_select];

  // access rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!dec_start || dec_free);
      assert (!dw_req || block_open || dec_start);
      assert (!(spill_access || (dec_done && dec_spilled)) || dw_spill_ok);
      assert (!(dw_req && rec_req && decode_bank == recon_bank));
    end
  end

endmodule
