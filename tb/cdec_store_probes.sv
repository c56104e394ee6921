// CDF store and working-CDF macro probes, compiled in by scripts/sim_store_probes.sh
`timescale 1ns/1ps

// Pins of the CDF store and working-CDF macros, sampled at every clk edge by
// the probes bound into the macro models at the end of this file. Samples
// are the values that the macro takes at the edge, and rdata is the data
// of the access at the edge before.
package cdec_tb_macros;

  int stray_probes = 0;

  int store_probes [4][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};
  int store_edges [4][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};
  bit store_enable [4][2];
  bit store_write [4][2];
  logic [7:0] store_address [4][2];
  logic [63:0] store_wdata [4][2];
  logic [63:0] store_rdata [4][2];

  int file_probes [2] = '{0, 0};
  int file_edges [2] = '{0, 0};
  bit file_read [2];
  logic [5:0] file_raddr [2];
  logic [63:0] file_rdata [2];
  bit file_write [2];
  logic [5:0] file_waddr [2];
  logic [63:0] file_wdata [2];
  logic [63:0] file_wmask [2];

  // N of "name[N]" in an instance path, -1 if there is none
  function automatic int index_after(string path, string name);
    int value;
    int last;
    for (int i = 0; i + name.len() < path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        value = 0;
        last = i + name.len();
        while (last < path.len() && path.getc(last) >= "0" && path.getc(last) <= "9") begin
          value = value * 10 + int'(path.getc(last) - "0");
          last++;
        end
        if (last > i + name.len() && last < path.len() && path.getc(last) == "]")
          return value;
      end
    end
    return -1;
  endfunction

endpackage

// One store macro: its bank and half come from the generate names of its path
module cdec_tb_store_probe (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in,
  input logic [63:0] rd_out
);

  int bank = -1;
  int half = -1;

  initial begin
    bank = cdec_tb_macros::index_after($sformatf("%m"), "bank[");
    half = cdec_tb_macros::index_after($sformatf("%m"), "half[");
    if (bank >= 0 && bank < 4 && half >= 0 && half < 2)
      cdec_tb_macros::store_probes[bank][half]++;
    else begin
      bank = -1;
      cdec_tb_macros::stray_probes++;
      $display("store macro probe at %m has no bank and half in its path");
    end
  end

  always @(posedge clk) begin
    if (bank >= 0) begin
      cdec_tb_macros::store_enable[bank][half] = ce_in;
      cdec_tb_macros::store_write[bank][half] = we_in;
      cdec_tb_macros::store_address[bank][half] = addr_in;
      cdec_tb_macros::store_wdata[bank][half] = wd_in;
      cdec_tb_macros::store_rdata[bank][half] = rd_out;
      cdec_tb_macros::store_edges[bank][half]++;
    end
  end

endmodule

// One working-CDF register file, half 0 (bits 63:0) or half 1
module cdec_tb_file_probe (
  input logic        rclk,
  input logic        ren_in,
  input logic [5:0]  raddr_in,
  input logic [63:0] rdata_out,
  input logic        wen_in,
  input logic [5:0]  waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in
);

  int half = -1;

  initial begin
    half = cdec_tb_macros::index_after($sformatf("%m"), "file[");
    if (half >= 0 && half < 2)
      cdec_tb_macros::file_probes[half]++;
    else begin
      half = -1;
      cdec_tb_macros::stray_probes++;
      $display("register file probe at %m has no file index in its path");
    end
  end

  always @(posedge rclk) begin
    if (half >= 0) begin
      cdec_tb_macros::file_read[half] = ren_in;
      cdec_tb_macros::file_raddr[half] = raddr_in;
      cdec_tb_macros::file_rdata[half] = rdata_out;
      cdec_tb_macros::file_write[half] = wen_in;
      cdec_tb_macros::file_waddr[half] = waddr_in;
      cdec_tb_macros::file_wdata[half] = wdata_in;
      cdec_tb_macros::file_wmask[half] = wmask_in;
      cdec_tb_macros::file_edges[half]++;
    end
  end

endmodule

// The macro models keep their names and pins in the RTL, the flattened
// netlists and the mutant builds, so the probes are bound by module name.
bind fakeram_256x64 cdec_tb_store_probe u_tb_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in),
  .rd_out  (rd_out)
);

bind fakeregfile_64x64 cdec_tb_file_probe u_tb_probe (
  .rclk      (rclk),
  .ren_in    (ren_in),
  .raddr_in  (raddr_in),
  .rdata_out (rdata_out),
  .wen_in    (wen_in),
  .waddr_in  (waddr_in),
  .wdata_in  (wdata_in),
  .wmask_in  (wmask_in)
);
