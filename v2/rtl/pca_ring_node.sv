// Release 2.0, the 100 MHz grade: Ring node

module pca_ring_node #(
  parameter logic [7:0] NODE_ID = 8'h5A
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_req_start,
  output logic        ring_req_write,
  output logic [15:0] ring_req_addr,
  output logic [31:0] ring_req_wdata,
  input  logic        ring_resp_valid,
  input  logic [1:0]  ring_resp_status,
  input  logic [31:0] ring_resp_rdata
);

  localparam logic [7:0] MASTER_ID          = 8'h00;
  localparam logic [7:0] FRAME_LENGTH       = 8'd9;
  localparam logic [7:0] COMMAND_READ       = 8'h01;
  localparam logic [7:0] COMMAND_WRITE      = 8'h02;
  localparam logic [1:0] STATUS_BAD_COMMAND = 2'd3;

  typedef enum logic [1:0] {
    OUT_PASS,
    OUT_RESPONSE,
    OUT_GAP
  } out_state_t;

  logic        in_valid;
  logic [7:0]  in_data;
  logic        in_valid_previous;
  logic        listening;
  logic [3:0]  position;
  logic        frame_passing;
  logic        frame_mine;
  logic        frame_capture;
  logic        length_ok;
  logic        outstanding;
  logic        response_pending;
  logic [1:0]  response_status;
  out_state_t  out_state;
  logic [3:0]  response_index;

  logic        byte_live;
  logic        first;
  logic [3:0]  byte_position;
  logic        passing_byte;
  logic        mine_byte;
  logic        frame_end;
  logic        request_complete;
  logic        known_command;

  logic [7:0]  field [2:8];
  logic [8:2]  field_clock;
  logic [31:0] response_data;
  logic [3:0]  response_select;
  logic [7:0]  response_byte;

  logic        fifo_push;
  logic        fifo_pop;
  logic [8:0]  fifo_head;
  logic        fifo_empty;
  logic        source_valid;
  logic        source_first;
  logic [7:0]  source_data;
  logic        boundary;
  logic        take_source;
  logic        start_response;
  logic        next_valid;
  logic [7:0]  next_data;

  // Register the input
  always_ff @(posedge ring_clk or posedge ring_rst) begin
    if (ring_rst) begin
      in_valid          <= 1'b0;
      in_valid_previous <= 1'b0;
      listening         <= 1'b0;
    end else begin
      in_valid          <= ring_in_valid;
      in_valid_previous <= in_valid;
      listening         <= listening | ~ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Classify the registered byte
  // Input is ignored after reset until the ring has been idle for a clock, so the tail of a cut frame is never taken as a frame.
  assign byte_live     = in_valid & listening;
  assign first         = byte_live & ~in_valid_previous;
  assign byte_position = first ? 4'd0 : position;
  assign passing_byte  = byte_live & (first ? (in_data != NODE_ID) : frame_passing);
  assign mine_byte     = byte_live & (first ? (in_data == NODE_ID) : frame_mine);
  assign frame_end     = ~in_valid & in_valid_previous;

  // Track the frame
  always_ff @(posedge ring_clk or posedge ring_rst) begin
    if (ring_rst) begin
      position      <= 4'd0;
      frame_passing <= 1'b0;
      frame_mine    <= 1'b0;
      frame_capture <= 1'b0;
      length_ok     <= 1'b0;
    end else begin
      frame_passing <= passing_byte;
      frame_mine    <= mine_byte;
      if (byte_live && (byte_position != 4'd15)) begin
        position <= byte_position + 4'd1;
      end
      if (first && mine_byte) begin
        frame_capture <= ~outstanding;
      end
      if (mine_byte && (byte_position == 4'd1)) begin
        length_ok <= (in_data == FRAME_LENGTH);
      end
    end
  end

  // Capture the command, address and data bytes
  // Fields load only while no access is outstanding, so they stay valid for the response.
  for (genvar k = 2; k <= 8; k++) begin : g_field
    pca_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (mine_byte && frame_capture && (byte_position == 4'(k))),
      .test_enable (scan_en),
      .gclk        (field_clock[k])
    );

    logic [7:0] stored;

    always_ff @(posedge field_clock[k]) begin
      stored <= in_data;
    end

    assign field[k] = stored;
  end

  assign ring_req_write = (field[2] == COMMAND_WRITE);
  assign ring_req_addr  = {field[3], field[4]};
  assign ring_req_wdata = {field[5], field[6], field[7], field[8]};

  // Accept a whole request
  assign request_complete = frame_end & frame_mine & frame_capture & length_ok & (position == 4'd9);
  assign known_command    = (field[2] == COMMAND_READ) | (field[2] == COMMAND_WRITE);

  always_ff @(posedge ring_clk or posedge ring_rst) begin
    if (ring_rst) begin
      ring_req_start   <= 1'b0;
      outstanding      <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      ring_req_start <= request_complete & known_command;
      if (request_complete) begin
        outstanding <= 1'b1;
      end else if (out_state == OUT_GAP) begin
        outstanding <= 1'b0;
      end
      if (ring_resp_valid || (request_complete && !known_command)) begin
        response_pending <= 1'b1;
      end else if (start_response) begin
        response_pending <= 1'b0;
      end
    end
  end

  // Hold the response status
  always_ff @(posedge ring_clk) begin
    if (ring_resp_valid) begin
      response_status <= ring_resp_status;
    end else if (request_complete && !known_command) begin
      response_status <= STATUS_BAD_COMMAND;
    end
  end

  // Select the response byte
  assign response_data   = (response_status == STATUS_BAD_COMMAND) ? 32'd0 : ring_resp_rdata;
  assign response_select = (out_state == OUT_RESPONSE) ? response_index : 4'd0;

  always_comb begin
    case (response_select)
      4'd0:    response_byte = MASTER_ID;
      4'd1:    response_byte = FRAME_LENGTH;
      4'd2:    response_byte = {6'd0, response_status};
      4'd3:    response_byte = field[3];
      4'd4:    response_byte = field[4];
      4'd5:    response_byte = response_data[31:24];
      4'd6:    response_byte = response_data[23:16];
      4'd7:    response_byte = response_data[15:8];
      default: response_byte = response_data[7:0];
    endcase
  end

  // Buffer passing bytes while the output is busy
  pca_ring_fifo u_fifo (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data ({first, in_data}),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty)
  );

  // Find the next passing byte, oldest first
  assign source_valid = ~fifo_empty | passing_byte;
  assign source_first = fifo_empty ? first : fifo_head[8];
  assign source_data  = fifo_empty ? in_data : fifo_head[7:0];
  assign boundary     = ~source_valid | source_first;

  // Choose the output byte
  // A response starts only after an idle clock at a frame boundary, so it never cuts a passing frame.
  always_comb begin
    take_source    = 1'b0;
    start_response = 1'b0;
    next_valid     = 1'b0;
    next_data      = source_data;
    case (out_state)
      OUT_RESPONSE: begin
        next_valid = 1'b1;
        next_data  = response_byte;
      end
      OUT_GAP: begin
        next_valid = 1'b0;
      end
      default: begin
        if (boundary && ring_out_valid) begin
          next_valid = 1'b0;
        end else if (boundary && response_pending) begin
          start_response = 1'b1;
          next_valid     = 1'b1;
          next_data      = response_byte;
        end else if (source_valid) begin
          take_source = 1'b1;
          next_valid  = 1'b1;
        end
      end
    endcase
  end

  assign fifo_push = passing_byte & ~(take_source & fifo_empty);
  assign fifo_pop  = take_source & ~fifo_empty;

  // Step through the response
  always_ff @(posedge ring_clk or posedge ring_rst) begin
    if (ring_rst) begin
      out_state      <= OUT_PASS;
      response_index <= 4'd0;
    end else begin
      case (out_state)
        OUT_RESPONSE: begin
          response_index <= response_index + 4'd1;
          if (response_index == 4'd8) begin
            out_state <= OUT_GAP;
          end
        end
        OUT_GAP: begin
          out_state <= OUT_PASS;
        end
        default: begin
          response_index <= 4'd1;
          if (start_response) begin
            out_state <= OUT_RESPONSE;
          end
        end
      endcase
    end
  end

  // Register the output
  always_ff @(posedge ring_clk or posedge ring_rst) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= next_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= next_data;
  end

endmodule
