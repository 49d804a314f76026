// Fill of the ring node's pass-through FIFO

module ring_bound;

  // Bound on the output clocks that the node owes, which keeps the FIFO of 32 entries well below full
  localparam int BOUND = 13;

  // Step the ring clock at every second global step, with the sample clock still
  // The script cuts the crossing's sample-side signals that the ring side reads, so they are free at every step.
  (* gclk *) logic global_clock;
  logic ring_clk = 1'b0;
  logic clk;

  always @(posedge global_clock)
    ring_clk <= !ring_clk;

  assign clk = 1'b0;

  // Free inputs, changed at the ring clock's edge
  logic       free_clk_rst;
  logic       free_ring_rst;
  logic       free_ring_in_valid;
  logic [7:0] free_ring_in_data;

  logic       clk_rst = 1'b0;
  logic       ring_rst = 1'b0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;

  always @(posedge ring_clk) begin
    clk_rst <= free_clk_rst;
    ring_rst <= free_ring_rst;
    ring_in_valid <= free_ring_in_valid;
    ring_in_data <= free_ring_in_data;
  end

  logic scan_en;

  assign scan_en = 1'b0;

  // The ring node and the ring side of the crossing, as the block joins them
  logic        req_start;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [1:0]  resp_status;
  logic [31:0] resp_rdata;

  pca_ring_node u_node (
    .ring_clk         (ring_clk),
    .scan_en          (scan_en),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (),
    .ring_out_data    (),
    .ring_req_start   (req_start),
    .ring_req_write   (req_write),
    .ring_req_addr    (req_addr),
    .ring_req_wdata   (req_wdata),
    .ring_resp_valid  (resp_valid),
    .ring_resp_status (resp_status),
    .ring_resp_rdata  (resp_rdata)
  );

  pca_ring_cdc u_cdc (
    .clk              (clk),
    .scan_en          (scan_en),
    .clk_rst          (clk_rst),
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_req_start   (req_start),
    .ring_req_write   (req_write),
    .ring_req_addr    (req_addr),
    .ring_req_wdata   (req_wdata),
    .ring_resp_valid  (resp_valid),
    .ring_resp_status (resp_status),
    .ring_resp_rdata  (resp_rdata),
    .acc_req          (),
    .acc_write        (),
    .acc_addr         (),
    .acc_wdata        (),
    .acc_ack          (1'b0),
    .acc_status       (2'd0),
    .acc_rdata        (32'd0)
  );

  // Weigh the output clocks that the node owes
  // Each byte in the FIFO takes one output clock, and the first byte of a frame one more for the idle clock before
  // it, unless the output is idle already or an answer ends with a gap before it. An idle input clock is worth one
  // clock too, since the first byte after it weighs two. A request that the node has taken owes its answer, nine
  // bytes and a gap.
  logic [31:0] live;
  logic [31:0] first_bits;
  int          firsts;
  int          queued;
  int          owed;

  for (genvar i = 0; i < 32; i++) begin : g_live
    logic [4:0] place;

    assign place = 5'(i) - u_node.u_fifo.read_pointer;
    assign live[i] = {1'b0, place} < u_node.u_fifo.count;
    assign first_bits[i] = u_node.u_fifo.g_entry[i].stored[8];
  end

  always @* begin
    firsts = 0;
    for (int i = 0; i < 32; i++)
      firsts += int'(live[i] && first_bits[i]);
  end

  assign queued = int'(u_node.u_fifo.count) + firsts + int'(!u_node.in_valid_previous) -
                  int'(!u_node.u_fifo.empty && u_node.fifo_head[8] &&
                       (!u_node.ring_out_valid || u_node.out_state != 2'd0));
  assign owed = !u_node.outstanding ? 0 :
                (u_node.out_state == 2'd1 ? 10 - int'(u_node.response_index) : (u_node.out_state == 2'd2 ? 1 : 10));

  // Show that the FIFO never fills, by a bound on the output clocks owed
  // The crossing holds a request of the node, or its answer, only while the node waits for that answer.
  logic crossing_owes;

  assign crossing_owes = req_start || u_cdc.pending || u_cdc.ring_state == 2'd2 || resp_valid;

  always @* begin
    assert(u_node.u_fifo.count <= 6'd31);
    assert(u_node.u_fifo.write_pointer - u_node.u_fifo.read_pointer == u_node.u_fifo.count[4:0]);
    assert(queued + owed <= BOUND);
    assert(u_node.out_state != 2'd3);
    assert(u_node.out_state != 2'd1 || (u_node.response_index >= 4'd1 && u_node.response_index <= 4'd8));
    assert(!crossing_owes || (u_node.outstanding && !u_node.response_pending && u_node.out_state == 2'd0));
    assert(int'(req_start) + int'(u_cdc.pending) + int'(u_cdc.ring_state == 2'd2) + int'(resp_valid) <= 1);
    assert(!u_node.response_pending || (u_node.outstanding && u_node.out_state == 2'd0));
    assert(u_node.out_state == 2'd0 || u_node.outstanding);
    assert(!(u_node.frame_mine && u_node.frame_capture) || !u_node.outstanding);
    assert(!(u_node.frame_mine && u_node.frame_passing));

    // A request in progress drains the FIFO by one clock a byte, and by one more at its first byte, which the
    // idle input clock before it paid, so that its answer finds room
    if (u_node.frame_mine && u_node.frame_capture)
      assert(queued + (u_node.position > 4'd9 ? 9 : int'(u_node.position)) + 1 <= BOUND);
  end

endmodule
