// Ping-pong level maps for the decode passes and reconstruction. The passes
// fill one 128x64 buffer while reconstruction reads the other, and finished
// buffers reach reconstruction in the order they were claimed. Each buffer has
// a bitmap of the words written since its claim, so a word the passes never
// wrote reads as zero without clearing the SRAM.
module cdec_level_map (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        dec_free,
  input  logic        dec_start,
  input  logic        dec_req,
  input  logic        dec_we,
  input  logic [6:0]  dec_addr,
  input  logic [63:0] dec_wdata,
  output logic [63:0] dec_rdata,
  input  logic        dec_done,
  input  logic [2:0]  dec_log2w,
  input  logic [2:0]  dec_log2h,
  output logic        rec_valid,
  output logic [2:0]  rec_log2w,
  output logic [2:0]  rec_log2h,
  input  logic        rec_req,
  input  logic [6:0]  rec_addr,
  output logic [63:0] rec_rdata,
  input  logic        rec_done
);

  // buffer ownership
  logic       decode_index;
  logic       recon_index;
  logic [1:0] claimed;
  logic [1:0] finished;
  logic [2:0] width_log2 [2];
  logic [2:0] height_log2 [2];

  assign dec_free = !claimed[decode_index];
  assign rec_valid = finished[recon_index];
  assign rec_log2w = width_log2[recon_index];
  assign rec_log2h = height_log2[recon_index];

  // The decode index moves on at dec_done, not at dec_start, so an access in
  // the cycle of dec_start already goes to the buffer being claimed.
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_index <= 1'b0;
      recon_index <= 1'b0;
      claimed <= '0;
      finished <= '0;
      width_log2[0] <= '0;
      width_log2[1] <= '0;
      height_log2[0] <= '0;
      height_log2[1] <= '0;
    end else begin
      if (dec_start) begin
        claimed[decode_index] <= 1'b1;
      end

      if (dec_done) begin
        finished[decode_index] <= 1'b1;
        width_log2[decode_index] <= dec_log2w;
        height_log2[decode_index] <= dec_log2h;
        decode_index <= !decode_index;
      end

      if (rec_done) begin
        claimed[recon_index] <= 1'b0;
        finished[recon_index] <= 1'b0;
        recon_index <= !recon_index;
      end
    end
  end

  // SRAM pair and written-word bitmaps
  logic [1:0][63:0] ram_rdata;
  logic [1:0]       decode_written;
  logic [1:0]       recon_written;

  for (genvar b = 0; b < 2; b++) begin : bank
    logic         decode_hit;
    logic         recon_hit;
    logic [127:0] written;

    assign decode_hit = dec_req && (decode_index == 1'(b));
    assign recon_hit = rec_req && (recon_index == 1'(b));

    cdec_sram_128x64 ram (
      .clk   (clk),
      .test_enable (scan_en),
      .ce    (decode_hit || recon_hit),
      .we    (decode_hit && dec_we),
      .addr  (decode_hit ? dec_addr : rec_addr),
      .wdata (dec_wdata),
      .rdata (ram_rdata[b])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        written <= '0;
      end else begin
        if (dec_start && decode_index == 1'(b)) begin
          written <= '0;
        end

        if (decode_hit && dec_we) begin
          written[dec_addr] <= 1'b1;
        end
      end
    end

    assign decode_written[b] = written[dec_addr];
    assign recon_written[b] = written[rec_addr];
  end

  // read data masks
  logic decode_select;
  logic decode_mask;
  logic recon_select;
  logic recon_mask;

  always_ff @(posedge clk) begin
    decode_select <= decode_index;
    decode_mask <= decode_written[decode_index] && !dec_start;
    recon_select <= recon_index;
    recon_mask <= recon_written[recon_index];
  end

  assign dec_rdata = decode_mask ? ram_rdata[decode_select] : '0;
  assign rec_rdata = recon_mask ? ram_rdata[recon_select] : '0;

  // access rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!dec_start || dec_free);
      assert (!dec_req || dec_start || claimed[decode_index]);
      assert (!(rec_req || rec_done) || rec_valid);
      assert (!(dec_req && rec_req && decode_index == recon_index));
    end
  end

endmodule
