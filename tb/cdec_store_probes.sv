// CDF store and working-CDF macro probes, compiled in by scripts/sim_store_probes.sh
`timescale 1ns/1ps

// What the CDF store and working-CDF macros did at each clk edge, as seen by
// the probes bound into the macro models at the end of this file. The macro
// clocks are gated, so an edge counts as an access only where the macro's
// own clock pin rose with its enable high. The other fields hold the pins of
// the macro's last clock rise, and rdata is the output just before the edge.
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
  input logic        macro_clock,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in,
  input logic [63:0] rd_out
);

  // The gated clock rises in a later delta of the clk edge's time step, so
  // the probe decides 1 ps after the edge whether the macro took the edge.
  localparam realtime SETTLE_NS = 0.001;

  int bank = -1;
  int half = -1;

  realtime pulse_time = -1.0;
  int pulses = 0;
  bit pulse_enable;
  bit pulse_write;
  logic [7:0] pulse_address;
  logic [63:0] pulse_wdata;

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

  // pins at the macro's own clock
  always @(posedge macro_clock) begin
    pulse_time = $realtime;
    pulses++;
    pulse_enable = ce_in;
    pulse_write = we_in;
    pulse_address = addr_in;
    pulse_wdata = wd_in;
  end

  always @(posedge clk) begin : sample
    realtime edge_time;
    logic [63:0] rdata;
    bit pulsed;
    edge_time = $realtime;
    rdata = rd_out;
    #(SETTLE_NS);

    pulsed = pulse_time == edge_time;
    if (pulses != int'(pulsed))
      $error("macro clock at %m rose %0d times since the last clk edge, %0d of them at the edge of %0.3f ns", pulses,
             int'(pulsed), edge_time);
    pulses = 0;

    if (bank >= 0) begin
      cdec_tb_macros::store_enable[bank][half] = pulsed && pulse_enable;
      if (pulsed) begin
        cdec_tb_macros::store_write[bank][half] = pulse_write;
        cdec_tb_macros::store_address[bank][half] = pulse_address;
        cdec_tb_macros::store_wdata[bank][half] = pulse_wdata;
      end
      cdec_tb_macros::store_rdata[bank][half] = rdata;
      cdec_tb_macros::store_edges[bank][half]++;
    end
  end

endmodule

// One working-CDF register file, half 0 (bits 63:0) or half 1
module cdec_tb_file_probe (
  input logic        clk,
  input logic        rclk,
  input logic        ren_in,
  input logic [5:0]  raddr_in,
  input logic [63:0] rdata_out,
  input logic        wclk,
  input logic        wen_in,
  input logic [5:0]  waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in
);

  // decided 1 ps after the clk edge, as in the store probe
  localparam realtime SETTLE_NS = 0.001;

  int half = -1;

  realtime read_time = -1.0;
  int read_pulses = 0;
  bit read_enable;
  logic [5:0] read_address;
  realtime write_time = -1.0;
  int write_pulses = 0;
  bit write_enable;
  logic [5:0] write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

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

  // pins at the macro's own read and write clocks
  always @(posedge rclk) begin
    read_time = $realtime;
    read_pulses++;
    read_enable = ren_in;
    read_address = raddr_in;
  end

  always @(posedge wclk) begin
    write_time = $realtime;
    write_pulses++;
    write_enable = wen_in;
    write_address = waddr_in;
    write_data = wdata_in;
    write_mask = wmask_in;
  end

  always @(posedge clk) begin : sample
    realtime edge_time;
    logic [63:0] rdata;
    bit read_pulsed;
    bit write_pulsed;
    edge_time = $realtime;
    rdata = rdata_out;
    #(SETTLE_NS);

    read_pulsed = read_time == edge_time;
    write_pulsed = write_time == edge_time;
    if (read_pulses != int'(read_pulsed) || write_pulses != int'(write_pulsed))
      $error("macro clocks at %m rose %0d (rclk) and %0d (wclk) times since the last clk edge, %0d and %0d of them at the edge of %0.3f ns",
             read_pulses, write_pulses, int'(read_pulsed), int'(write_pulsed), edge_time);
    read_pulses = 0;
    write_pulses = 0;

    if (half >= 0) begin
      cdec_tb_macros::file_read[half] = read_pulsed && read_enable;
      if (read_pulsed)
        cdec_tb_macros::file_raddr[half] = read_address;
      cdec_tb_macros::file_rdata[half] = rdata;
      cdec_tb_macros::file_write[half] = write_pulsed && write_enable;
      if (write_pulsed) begin
        cdec_tb_macros::file_waddr[half] = write_address;
        cdec_tb_macros::file_wdata[half] = write_data;
        cdec_tb_macros::file_wmask[half] = write_mask;
      end
      cdec_tb_macros::file_edges[half]++;
    end
  end

endmodule

// The macro models keep their names and pins in the RTL, the flattened
// netlists and the mutant builds, so the probes are bound by module name.
// The main clock is found upward by the design's top module name (cdec.clk),
// because the macro itself sees only its gated clock.
bind fakeram_256x64 cdec_tb_store_probe u_tb_probe (
  .clk         (cdec.clk),
  .macro_clock (clk),
  .ce_in       (ce_in),
  .we_in       (we_in),
  .addr_in     (addr_in),
  .wd_in       (wd_in),
  .rd_out      (rd_out)
);

bind fakeregfile_64x64 cdec_tb_file_probe u_tb_probe (
  .clk       (cdec.clk),
  .rclk      (rclk),
  .ren_in    (ren_in),
  .raddr_in  (raddr_in),
  .rdata_out (rdata_out),
  .wclk      (wclk),
  .wen_in    (wen_in),
  .waddr_in  (waddr_in),
  .wdata_in  (wdata_in),
  .wmask_in  (wmask_in)
);
