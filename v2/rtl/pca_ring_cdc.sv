// Release 2.0, the 100 MHz grade: Ring access crossing

module pca_ring_cdc (
  input  logic        clk,
  input  logic        clk_rst,
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        ring_req_start,
  input  logic        ring_req_write,
  input  logic [15:0] ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic        ring_resp_valid,
  output logic [1:0]  ring_resp_status,
  output logic [31:0] ring_resp_rdata,
  output logic        acc_req,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [1:0]  acc_status,
  input  logic [31:0] acc_rdata
);

  localparam logic [1:0] STATUS_DONE  = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;
  localparam logic [2:0] RESET_HOLD   = 3'd7;

  typedef enum logic [1:0] {
    RING_WAIT,
    RING_IDLE,
    RING_BUSY
  } ring_state_t;

  typedef enum logic [1:0] {
    ACCESS_DISARMED,
    ACCESS_IDLE,
    ACCESS_RUN,
    ACCESS_DONE
  } access_state_t;

  ring_state_t   ring_state;
  logic          request;
  logic          pending;
  logic          ack_seen;
  logic          clk_in_reset;
  logic          held_write;
  logic [15:0]   held_addr;
  logic [31:0]   held_wdata;
  logic          held_clock;
  logic          response_clock;
  logic          new_request;
  logic          ring_load;
  logic          answer_at_once;
  logic          done_by_ack;
  logic          done_by_reset;
  logic          ring_answer;

  access_state_t access_state;
  logic          request_seen;
  logic          dropped;
  logic          ack;
  logic [2:0]    hold_count;
  logic          clk_reset_hold;
  logic          hold_seen;
  logic          reset_seen;
  logic [1:0]    answer_status;
  logic [31:0]   answer_rdata;
  logic          copy_clock;
  logic          answer_clock;
  logic          accept;
  logic          complete;
  logic          answer;

  // Synchronize the acknowledge and the sample-clock reset
  // All read as high during a ring reset, so the ring side loads no request before two low samples of both reset flags.
  pca_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_ack (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (ack),
    .q   (ack_seen)
  );

  pca_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_clk_reset (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (clk_reset_hold),
    .q   (hold_seen)
  );

  // Synchronize the reset itself as well
  // It is high from the moment rst_n falls, also while clk is stopped, when the stretch below cannot
  // follow it yet. The stretch then keeps the ring side waiting after the release.
  pca_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_clk_rst (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (clk_rst),
    .q   (reset_seen)
  );

  assign clk_in_reset = hold_seen | reset_seen;

  // Decode the ring-side events
  assign new_request    = ring_req_start | pending;
  assign ring_load      = (ring_state == RING_IDLE) & new_request & ~clk_in_reset;
  assign answer_at_once = (ring_state == RING_IDLE) & new_request & clk_in_reset;
  assign done_by_ack    = (ring_state == RING_BUSY) & ack_seen;
  assign done_by_reset  = (ring_state == RING_BUSY) & ~ack_seen & clk_in_reset;
  assign ring_answer    = answer_at_once | done_by_ack | done_by_reset;

  // Run the ring side of the handshake
  // After an answer the ring side waits for the acknowledge low before it raises a new request.
  // After a ring reset it leaves the wait on the synchronizers' reset values instead. The acknowledge has fallen long
  // before the next request, which needs a whole frame after the reset.
  // While the sample domain is in reset its acknowledge means nothing, and no request is raised then.
  always_ff @(posedge ring_clk or posedge ring_rst) begin
    if (ring_rst) begin
      ring_state      <= RING_WAIT;
      request         <= 1'b0;
      pending         <= 1'b0;
      ring_resp_valid <= 1'b0;
    end else begin
      ring_resp_valid <= ring_answer;
      case (ring_state)
        RING_WAIT: begin
          if (ring_req_start) begin
            pending <= 1'b1;
          end
          if (!ack_seen || clk_in_reset) begin
            ring_state <= RING_IDLE;
          end
        end
        RING_IDLE: begin
          if (new_request) begin
            pending <= 1'b0;
          end
          if (ring_load) begin
            request    <= 1'b1;
            ring_state <= RING_BUSY;
          end
        end
        default: begin
          if (done_by_ack || done_by_reset) begin
            request    <= 1'b0;
            ring_state <= RING_WAIT;
          end
        end
      endcase
    end
  end

  // Hold the request for the sample clock
  pca_clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (ring_load),
    .test_enable (scan_en),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_write <= ring_req_write;
    held_addr  <= ring_req_addr;
    held_wdata <= ring_req_wdata;
  end

  // Register the answer for the node
  // The sample-clock answer is read only after the synchronized acknowledge rises.
  pca_clock_gate u_response_gate (
    .clk         (ring_clk),
    .enable      (ring_answer),
    .test_enable (scan_en),
    .gclk        (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (done_by_ack) begin
      ring_resp_status <= answer_status;
    end else begin
      ring_resp_status <= STATUS_RESET;
    end
    if (done_by_ack && (answer_status == STATUS_DONE) && !held_write) begin
      ring_resp_rdata <= answer_rdata;
    end else begin
      ring_resp_rdata <= 32'd0;
    end
  end

  // Synchronize the request
  pca_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_req (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  // Decode the sample-side events
  assign accept   = (access_state == ACCESS_IDLE) & request_seen & ~acc_ack;
  assign complete = (access_state == ACCESS_RUN) & acc_ack;
  assign answer   = complete & request_seen & ~dropped;

  // Run the sample side of the handshake
  // After a reset a request still high is never served, because it may have been served already.
  // The side also stays disarmed until the stretch has ended. The ring side sees the reset up to two ring clocks late
  // and can load a request meanwhile, which it answers 0x01. That request is still high, or already answered, when the
  // stretch ends.
  // An access whose request falls while it runs is finished without an acknowledge, because the ring side was reset.
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      access_state <= ACCESS_DISARMED;
      acc_req      <= 1'b0;
      dropped      <= 1'b0;
      ack          <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_DISARMED: begin
          if (!request_seen && !clk_reset_hold) begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_IDLE: begin
          if (accept) begin
            acc_req      <= 1'b1;
            dropped      <= 1'b0;
            access_state <= ACCESS_RUN;
          end
        end
        ACCESS_RUN: begin
          if (!request_seen) begin
            dropped <= 1'b1;
          end
          if (complete) begin
            acc_req <= 1'b0;
            if (answer) begin
              ack          <= 1'b1;
              access_state <= ACCESS_DONE;
            end else begin
              access_state <= ACCESS_IDLE;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            ack          <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Copy the request at acceptance
  // The copy stays stable for the whole access, even if a ring reset lets the ring side load a new request.
  pca_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    acc_write <= held_write;
    acc_addr  <= held_addr;
    acc_wdata <= held_wdata;
  end

  // Hold the answer for the ring side
  pca_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gclk        (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    answer_status <= acc_status;
    answer_rdata  <= acc_rdata;
  end

  // Stretch the reset for the ring side
  // The ring clock is four or five times slower, so a reset of one sample clock would otherwise go unseen.
  // The stretch lasts 8 clocks, the top of the count, so that at 10 ns the sample side first reads the request
  // after a request loaded just before the ring side saw the reset has crossed, even at the crossing's max delay.
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      hold_count     <= RESET_HOLD;
      clk_reset_hold <= 1'b1;
    end else begin
      if (hold_count != 3'd0) begin
        hold_count <= hold_count - 3'd1;
      end
      clk_reset_hold <= (hold_count != 3'd0);
    end
  end

endmodule
