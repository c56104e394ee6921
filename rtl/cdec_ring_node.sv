// Register ring node in the ring_clk domain. Packets pass from ring_in to
// ring_out through one register, with a skid register behind it so that
// ring_in_ready can be registered. A request for this node is held in the
// ring_req registers while it crosses to the main domain, and its response
// joins the outgoing packets ahead of new arrivals.
//
// Every register of the node is a pair. The falling edge of ring_clk takes
// the next state into the *_fall register and the rising edge copies it to
// the register that the logic and the ports read. Each path inside the node
// and from its inputs so runs between opposite edges, with half a period of
// hold room against the 300 ps hold uncertainty of ring_clk. This relies on
// the inputs settling within their 4 ns budget after the rising edge, and on
// a falling edge of ring_clk at half the period within its uncertainty.

module cdec_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,
  output logic        ring_req,
  output logic        ring_req_write,
  output logic [7:0]  ring_req_addr,
  output logic [31:0] ring_req_wdata,
  input  logic        main_ack,
  input  logic [31:0] main_rdata,
  input  logic        main_err,
  input  logic        main_rst
);

  // packet fields
  localparam int KIND_RESPONSE = 47;
  localparam int KIND_WRITE = 46;
  localparam int HOP_HIGH = 44;
  localparam int HOP_LOW = 40;

  logic        ack;
  logic        main_in_reset;

  logic        take;
  logic        for_node;
  logic [47:0] passed_on;
  logic        advance;
  logic        skid_forward;

  logic        skid_valid;
  logic        skid_parked;
  logic [47:0] skid_data;
  logic        skid_valid_next;

  logic        held;
  logic        answer_valid;
  logic        answer_error;
  logic [47:0] answer;
  logic        launch;
  logic        unpark;

  // next state, taken at the falling edge
  logic        ring_in_ready_fall;
  logic        ring_out_valid_fall;
  logic        skid_valid_fall;
  logic [47:0] ring_out_data_fall;
  logic [47:0] skid_data_fall;
  logic        skid_parked_fall;
  logic        held_fall;
  logic        ring_req_fall;
  logic        answer_valid_fall;
  logic        ring_req_write_fall;
  logic [7:0]  ring_req_addr_fall;
  logic [31:0] ring_req_wdata_fall;
  logic        answer_error_fall;

  // Both synchronizers reset to 1, so after a ring reset the node waits for
  // a real low on the acknowledge and treats the main side as in reset.
  cdec_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (main_ack),
    .q   (ack)
  );

  cdec_sync #(.RESET_VALUE(1'b1)) u_main_rst_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (main_rst),
    .q   (main_in_reset)
  );

  // arriving packet
  // The route decode and the hop count decrement sit ahead of the register,
  // which the ring's 4 ns input budget in a 10 ns cycle leaves room for.
  assign take = ring_in_valid && ring_in_ready;
  assign for_node = !ring_in_data[KIND_RESPONSE] && (ring_in_data[HOP_HIGH:HOP_LOW] == 5'd0);
  assign passed_on = {ring_in_data[47:45], ring_in_data[HOP_HIGH:HOP_LOW] - 5'(!ring_in_data[KIND_RESPONSE]), ring_in_data[39:0]};

  // outgoing register
  assign advance = ring_out_ready || !ring_out_valid;
  assign skid_forward = skid_valid && !skid_parked;
  // The answer's data reuses ring_req_wdata, which is free once the
  // acknowledge has been seen.
  assign answer = {1'b1, ring_req_write, answer_error, 5'd0, ring_req_addr, ring_req_wdata};

  // The skid register holds either a packet to pass on or a second request
  // for this node, parked until the first one has been answered.
  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_forward && advance) begin
      skid_valid_next = 1'b0;
    end
    if (unpark) begin
      skid_valid_next = 1'b0;
    end
    if (take && for_node && held) begin
      skid_valid_next = 1'b1;
    end
    if (take && !for_node && (!advance || answer_valid)) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(negedge ring_clk) begin
    ring_in_ready_fall <= ring_in_ready;
    ring_out_valid_fall <= ring_out_valid;
    skid_valid_fall <= skid_valid;
    if (ring_rst) begin
      ring_in_ready_fall <= 1'b0;
      ring_out_valid_fall <= 1'b0;
      skid_valid_fall <= 1'b0;
    end else begin
      if (advance) begin
        ring_out_valid_fall <= skid_forward || answer_valid || (take && !for_node);
      end
      skid_valid_fall <= skid_valid_next;
      ring_in_ready_fall <= !skid_valid_next;
    end
  end

  // Order at the outgoing register: the skid packet, then the answer, then a
  // new arrival. A packet is only taken while the skid register is empty.
  always_ff @(negedge ring_clk) begin
    ring_out_data_fall <= ring_out_data;
    skid_data_fall <= skid_data;
    skid_parked_fall <= skid_parked;
    if (advance) begin
      if (skid_forward) begin
        ring_out_data_fall <= skid_data;
      end else if (answer_valid) begin
        ring_out_data_fall <= answer;
      end else if (take && !for_node) begin
        ring_out_data_fall <= passed_on;
      end
    end
    if (take && (for_node ? held : (!advance || answer_valid))) begin
      skid_data_fall <= passed_on;
      skid_parked_fall <= for_node;
    end
  end

  // own request
  assign launch = held && !ring_req && !answer_valid;
  assign unpark = !held && skid_valid && skid_parked;

  always_ff @(negedge ring_clk) begin
    held_fall <= held;
    ring_req_fall <= ring_req;
    answer_valid_fall <= answer_valid;
    if (ring_rst) begin
      held_fall <= 1'b0;
      ring_req_fall <= 1'b0;
      answer_valid_fall <= 1'b0;
    end else begin
      if (!held && ((take && for_node) || unpark)) begin
        held_fall <= 1'b1;
      end

      if (launch && main_in_reset) begin
        answer_valid_fall <= 1'b1;
      end else if (launch && !ack) begin
        ring_req_fall <= 1'b1;
      end

      // An access in flight ends with an error once the main reset is seen.
      if (ring_req && (ack || main_in_reset)) begin
        ring_req_fall <= 1'b0;
        answer_valid_fall <= 1'b1;
      end

      if (answer_valid && advance && !skid_forward) begin
        answer_valid_fall <= 1'b0;
        held_fall <= 1'b0;
      end
    end
  end

  always_ff @(negedge ring_clk) begin
    ring_req_write_fall <= ring_req_write;
    ring_req_addr_fall <= ring_req_addr;
    ring_req_wdata_fall <= ring_req_wdata;
    answer_error_fall <= answer_error;
    if (!held && take && for_node) begin
      ring_req_write_fall <= ring_in_data[KIND_WRITE];
      ring_req_addr_fall <= ring_in_data[39:32];
      ring_req_wdata_fall <= ring_in_data[31:0];
    end else if (unpark) begin
      ring_req_write_fall <= skid_data[KIND_WRITE];
      ring_req_addr_fall <= skid_data[39:32];
      ring_req_wdata_fall <= skid_data[31:0];
    end else if (launch && main_in_reset) begin
      answer_error_fall <= 1'b1;
      ring_req_wdata_fall <= '0;
    end else if (ring_req && main_in_reset) begin
      answer_error_fall <= 1'b1;
      ring_req_wdata_fall <= '0;
    end else if (ring_req && ack) begin
      // main_rdata and main_err have been stable since before main_ack rose
      // and stay so until ring_req falls, after this edge.
      answer_error_fall <= main_err;
      ring_req_wdata_fall <= main_rdata;
    end
  end

  // rising edge copies
  always_ff @(posedge ring_clk) begin
    ring_in_ready <= ring_in_ready_fall;
    ring_out_valid <= ring_out_valid_fall;
    skid_valid <= skid_valid_fall;
    ring_out_data <= ring_out_data_fall;
    skid_data <= skid_data_fall;
    skid_parked <= skid_parked_fall;
    held <= held_fall;
    ring_req <= ring_req_fall;
    answer_valid <= answer_valid_fall;
    ring_req_write <= ring_req_write_fall;
    ring_req_addr <= ring_req_addr_fall;
    ring_req_wdata <= ring_req_wdata_fall;
    answer_error <= answer_error_fall;
  end

endmodule
