// Main-domain side of the register ring, with the register map and the far
// end of the request and acknowledge handshake. When the synchronized request
// line rises, the address and data are captured and the access is made a
// cycle later. main_ack rises once main_rdata and main_err have settled, and
// falls when the request line is seen low again. After a main reset the
// handshake stays quiet for 32 cycles before it serves or refuses a request.

module cdec_registers
  import cdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ring_req,
  input  logic                 ring_req_write,
  input  logic [7:0]           ring_req_addr,
  input  logic [31:0]          ring_req_wdata,
  output logic                 main_ack,
  output logic [31:0]          main_rdata,
  output logic                 main_err,
  input  logic                 ev_br_cycle,
  input  logic                 ev_br_symbol,
  input  logic                 ev_fwd_stall,
  input  logic                 ev_data_wait,
  input  logic                 ev_symbol,
  input  logic                 ev_swap_done,
  input  logic [7:0]           swap_cycles,
  input  logic                 ev_swap_start,
  input  logic                 ev_block_done,
  input  logic                 block_in_flight,
  input  logic [ERR_COUNT-1:0] err_set,
  input  logic [4:0]           status,
  input  logic [2:0]           queue_occupancy
);

  localparam logic [31:0] ID_VALUE = 32'h4344_4543;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ERROR = 8'h03;
  localparam logic [7:0] ADDR_PERF_BR_CYCLES = 8'h10;
  localparam logic [7:0] ADDR_PERF_BR_SYMBOLS = 8'h11;
  localparam logic [7:0] ADDR_PERF_FWD_STALLS = 8'h12;
  localparam logic [7:0] ADDR_PERF_SWAP_MAX = 8'h13;
  localparam logic [7:0] ADDR_PERF_SWAPS = 8'h14;
  localparam logic [7:0] ADDR_PERF_BLOCKS = 8'h15;
  localparam logic [7:0] ADDR_PERF_ACTIVE = 8'h16;
  localparam logic [7:0] ADDR_PERF_DATA_WAIT = 8'h17;
  localparam logic [7:0] ADDR_PERF_SYMBOLS = 8'h18;

  // counter order, PERF_SWAP_MAX is kept apart
  localparam int COUNTERS = 8;
  localparam int BR_CYCLES = 0;
  localparam int BR_SYMBOLS = 1;
  localparam int FWD_STALLS = 2;
  localparam int SWAPS = 3;
  localparam int BLOCKS = 4;
  localparam int ACTIVE = 5;
  localparam int DATA_WAIT = 6;
  localparam int SYMBOLS = 7;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ANSWER,
    DONE
  } state_t;

  state_t         state;
  logic           request;
  logic           armed;
  logic [4:0]     quiet;
  logic           accept;
  logic           access_write;
  logic [7:0]     access_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]    access_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]    read_value;
  logic           access_error;
  logic           writes_control;
  logic           writes_error;
  logic           count_clear;

  logic                 count_enable;
  logic [ERR_COUNT-1:0] error_flags;
  logic [31:0]          counter [COUNTERS];
  logic [7:0]           swap_max;

  logic [COUNTERS-1:0]  event_seen;
  logic                 swap_done_seen;
  logic [7:0]           swap_cycles_seen;
  logic [ERR_COUNT-1:0] err_seen;
  logic [4:0]           status_seen;
  logic [2:0]           occupancy_seen;

  // The request synchronizer has no reset, so that right after a main reset
  // it shows the real request line and not a reset value.
  cdec_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_req),
    .q   (request)
  );

  // Events and status come from across the block, so they are registered
  // once here before they reach the counters and the read mux.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_seen <= '0;
      swap_done_seen <= 1'b0;
      err_seen <= '0;
    end else begin
      event_seen[BR_CYCLES] <= ev_br_cycle;
      event_seen[BR_SYMBOLS] <= ev_br_symbol;
      event_seen[FWD_STALLS] <= ev_fwd_stall;
      event_seen[SWAPS] <= ev_swap_start;
      event_seen[BLOCKS] <= ev_block_done;
      event_seen[ACTIVE] <= block_in_flight;
      event_seen[DATA_WAIT] <= ev_data_wait;
      event_seen[SYMBOLS] <= ev_symbol;
      swap_done_seen <= ev_swap_done;
      err_seen <= err_set;
    end
  end

  always_ff @(posedge clk) begin
    swap_cycles_seen <= swap_cycles;
    status_seen <= status;
    occupancy_seen <= queue_occupancy;
  end

  // read mux and access check
  always_comb begin
    read_value = '0;
    access_error = 1'b0;
    case (access_addr)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_CONTROL:         read_value = {31'b0, count_enable};
      ADDR_STATUS:          read_value = {21'b0, occupancy_seen, 3'b0, status_seen};
      ADDR_ERROR:           read_value = {{(32 - ERR_COUNT){1'b0}}, error_flags};
      ADDR_PERF_BR_CYCLES:  read_value = counter[BR_CYCLES];
      ADDR_PERF_BR_SYMBOLS: read_value = counter[BR_SYMBOLS];
      ADDR_PERF_FWD_STALLS: read_value = counter[FWD_STALLS];
      ADDR_PERF_SWAP_MAX:   read_value = {24'b0, swap_max};
      ADDR_PERF_SWAPS:      read_value = counter[SWAPS];
      ADDR_PERF_BLOCKS:     read_value = counter[BLOCKS];
      ADDR_PERF_ACTIVE:     read_value = counter[ACTIVE];
      ADDR_PERF_DATA_WAIT:  read_value = counter[DATA_WAIT];
      ADDR_PERF_SYMBOLS:    read_value = counter[SYMBOLS];
      default:              access_error = 1'b1;
    endcase
    if (access_write && (access_addr != ADDR_CONTROL) && (access_addr != ADDR_ERROR)) begin
      access_error = 1'b1;
    end
    if (access_write || access_error) begin
      read_value = '0;
    end
  end

  assign writes_control = (state == ACCESS) && access_write && (access_addr == ADDR_CONTROL);
  assign writes_error = (state == ACCESS) && access_write && (access_addr == ADDR_ERROR);
  assign count_clear = writes_control && access_wdata[1];

  // handshake
  // A reset can fall between the node's sampling of main_ack and its capture
  // of main_rdata and main_err. Neither is reset, and after a reset nothing
  // changes them for 32 cycles (40 ns), longer than the node takes to act on
  // an acknowledge it had already sampled (two ring_clk periods).
  assign accept = (state == IDLE) && (quiet == '0) && request && armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      armed <= 1'b0;
      quiet <= '1;
      main_ack <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      if (quiet != '0) begin
        quiet <= quiet - 5'd1;
      end
      case (state)
        IDLE: begin
          // A request still raised from before the reset is refused with
          // an error, so that the ring node is answered even if the reset
          // was too short for it to see.
          if (accept) begin
            state <= ACCESS;
          end else if (request && (quiet == '0)) begin
            main_rdata <= '0;
            main_err <= 1'b1;
            state <= ANSWER;
          end
        end
        ACCESS: begin
          main_rdata <= read_value;
          main_err <= access_error;
          state <= ANSWER;
        end
        // A request dropped by a ring reset is completed but not answered.
        ANSWER: begin
          if (request) begin
            main_ack <= 1'b1;
            state <= DONE;
          end else begin
            state <= IDLE;
          end
        end
        DONE: begin
          if (!request) begin
            main_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request capture, the ring side holds these stable while the request is up
  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= ring_req_write;
      access_addr <= ring_req_addr;
      access_wdata <= ring_req_wdata;
    end
  end

  // CONTROL and ERROR
  always_ff @(posedge clk) begin
    if (rst) begin
      count_enable <= 1'b1;
      error_flags <= '0;
    end else begin
      if (writes_control) begin
        count_enable <= access_wdata[0];
      end
      if (writes_error) begin
        error_flags <= (error_flags & ~access_wdata[ERR_COUNT-1:0]) | err_seen;
      end else begin
        error_flags <= error_flags | err_seen;
      end
    end
  end

  // counters, saturating, a clear wins over an increment
  always_ff @(posedge clk) begin
    if (rst || count_clear) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= '0;
      end
      swap_max <= '0;
    end else if (count_enable) begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (event_seen[i] && (counter[i] != '1)) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
      if (swap_done_seen && (swap_cycles_seen > swap_max)) begin
        swap_max <= swap_cycles_seen;
      end
    end
  end

endmodule
