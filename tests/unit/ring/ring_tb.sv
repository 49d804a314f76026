// Ring node and crossing unit testbench

`timescale 1ns/1ps

module ring_tb;

  localparam logic [7:0] NODE_ID     = 8'h5A;
  localparam int         DELAY_BOUND = 12;
  localparam real        CLK_HALF    = 6.25;

  typedef logic [7:0] frame_t [$];

  // Clocks, resets and ports
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        clk_rst;
  logic        ring_rst;
  logic        ring_req_start;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_resp_valid;
  logic [1:0]  ring_resp_status;
  logic [31:0] ring_resp_rdata;
  logic        acc_req;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_ack = 1'b0;
  logic [1:0]  acc_status = 2'd0;
  logic [31:0] acc_rdata = 32'd0;

  bit          reset_done;

  // Settings of the run
  string       test_name;
  int          seed = 1;
  real         ring_half = 25.0;
  real         clk_reset_ns = 25.0;
  real         ring_reset_ns = 50.0;
  int          latency_min = 1;
  int          latency_max = 20;
  int          errors = 0;
  int          dump_file = 0;
  bit          dumping = 1'b0;

  // Design under test
  pca_reset_sync_async u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (clk_rst)
  );

  pca_reset_sync_async u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out   (ring_rst)
  );

  pca_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_req_start   (ring_req_start),
    .ring_req_write   (ring_req_write),
    .ring_req_addr    (ring_req_addr),
    .ring_req_wdata   (ring_req_wdata),
    .ring_resp_valid  (ring_resp_valid),
    .ring_resp_status (ring_resp_status),
    .ring_resp_rdata  (ring_resp_rdata)
  );

  // Let the crossing test drive the crossing without the node
  bit          direct = 1'b0;
  logic        direct_start = 1'b0;
  logic        direct_write = 1'b0;
  logic [15:0] direct_addr = 16'd0;
  logic [31:0] direct_wdata = 32'd0;

  pca_ring_cdc u_cdc (
    .clk              (clk),
    .clk_rst          (clk_rst),
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .scan_en          (scan_en),
    .ring_req_start   (direct ? direct_start : ring_req_start),
    .ring_req_write   (direct ? direct_write : ring_req_write),
    .ring_req_addr    (direct ? direct_addr : ring_req_addr),
    .ring_req_wdata   (direct ? direct_wdata : ring_req_wdata),
    .ring_resp_valid  (ring_resp_valid),
    .ring_resp_status (ring_resp_status),
    .ring_resp_rdata  (ring_resp_rdata),
    .acc_req          (acc_req),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_ack          (acc_ack),
    .acc_status       (acc_status),
    .acc_rdata        (acc_rdata)
  );

  // Run the clocks at their real periods with a random phase and a slow drift
  initial begin
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #(real'($urandom_range(0, 49999)) / 1000.0);
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  // Count ring clocks
  int ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Model the register block on the sample clock
  logic [31:0] memory [int];
  int          exec_count [int];
  logic        exec_write [int];
  logic [31:0] exec_data [int];
  int          exec_total = 0;
  int          responder_state = 0;
  int          responder_wait = 0;
  logic        latch_write;
  logic [15:0] latch_addr;
  logic [31:0] latch_wdata;

  function automatic logic [31:0] initial_word(input logic [15:0] addr);
    return {addr ^ 16'h3C5A, ~addr};
  endfunction

  function automatic logic [31:0] memory_read(input logic [15:0] addr);
    if (memory.exists(int'(addr))) begin
      return memory[int'(addr)];
    end
    return initial_word(addr);
  endfunction

  function automatic bit bad_address(input logic [15:0] addr);
    return addr[15:12] == 4'hF;
  endfunction

  always @(posedge clk) begin
    if (clk_rst) begin
      responder_state = 0;
      acc_ack <= 1'b0;
      acc_rdata <= $urandom();
      acc_status <= 2'($urandom());
    end else begin
      case (responder_state)
        0: begin
          acc_rdata <= $urandom();
          acc_status <= 2'($urandom());
          if (acc_req && !acc_ack) begin
            latch_write = acc_write;
            latch_addr = acc_addr;
            latch_wdata = acc_wdata;
            responder_wait = $urandom_range(latency_min, latency_max) - 1;
            responder_state = 1;
          end
        end
        1: begin
          if (acc_write !== latch_write || acc_addr !== latch_addr || acc_wdata !== latch_wdata) begin
            $error("access fields changed while the access runs");
            errors++;
          end
          if (responder_wait > 0) begin
            responder_wait--;
          end else begin
            exec_total++;
            if (exec_count.exists(int'(latch_addr))) begin
              exec_count[int'(latch_addr)]++;
            end else begin
              exec_count[int'(latch_addr)] = 1;
            end
            exec_write[int'(latch_addr)] = latch_write;
            exec_data[int'(latch_addr)] = latch_wdata;
            if (bad_address(latch_addr)) begin
              acc_status <= 2'd2;
              acc_rdata <= $urandom();
            end else if (latch_write) begin
              memory[int'(latch_addr)] = latch_wdata;
              acc_status <= 2'd0;
              acc_rdata <= $urandom();
            end else begin
              acc_status <= 2'd0;
              acc_rdata <= memory_read(latch_addr);
            end
            acc_ack <= 1'b1;
            responder_state = 2;
          end
        end
        default: begin
          if (!acc_req) begin
            acc_ack <= 1'b0;
            responder_state = 0;
          end
        end
      endcase
    end
  end

  // Drive the ring input from a queue of clocks
  logic        drive_valid [$];
  logic [7:0]  drive_data [$];

  task automatic push_frame(input frame_t frame, input int gap);
    foreach (frame[i]) begin
      drive_valid.push_back(1'b1);
      drive_data.push_back(frame[i]);
    end
    for (int i = 0; i < gap; i++) begin
      drive_valid.push_back(1'b0);
      drive_data.push_back(8'h00);
    end
  endtask

  always @(posedge ring_clk) begin
    #1;
    if (drive_valid.size() > 0) begin
      ring_in_valid <= drive_valid.pop_front();
      ring_in_data  <= drive_data.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 8'($urandom());
    end
  end

  task automatic wait_drained();
    while (drive_valid.size() > 0) begin
      @(posedge ring_clk);
    end
    repeat (2) @(posedge ring_clk);
  endtask

  // Watch the input frames that must pass
  bit     check_passing = 1'b0;
  frame_t input_frame;
  int     input_start = 0;
  frame_t expect_frames [$];
  int     expect_start [$];

  always @(posedge ring_clk) begin
    if (dump_file != 0 && dumping) begin
      $fdisplay(dump_file, "%0d %0d %02x %0d %02x", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    end
    if (ring_in_valid) begin
      if (input_frame.size() == 0) begin
        input_start = ring_cycle;
      end
      input_frame.push_back(ring_in_data);
    end else if (input_frame.size() > 0) begin
      if (check_passing && input_frame[0] != NODE_ID) begin
        expect_frames.push_back(input_frame);
        expect_start.push_back(input_start);
      end
      input_frame = {};
    end
  end

  // Collect the output frames
  frame_t output_frame;
  int     output_start = 0;
  frame_t responses [$];
  frame_t passed [$];
  int     passed_count = 0;
  int     delay_max = 0;
  int     fifo_peak = 0;

  always @(negedge ring_clk) begin
    if (int'(u_node.u_fifo.count) > fifo_peak) begin
      fifo_peak = int'(u_node.u_fifo.count);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (output_frame.size() == 0) begin
        output_start = ring_cycle;
      end
      output_frame.push_back(ring_out_data);
    end else if (output_frame.size() > 0) begin
      if (output_frame[0] == 8'h00) begin
        responses.push_back(output_frame);
      end else begin
        passed.push_back(output_frame);
        passed_count++;
        if (check_passing) begin
          compare_passing(output_frame, output_start);
        end
      end
      output_frame = {};
    end
  end

  function automatic void compare_passing(input frame_t frame, input int start);
    frame_t expected;
    int     delay;
    if (expect_frames.size() == 0) begin
      $error("unexpected passing frame at ring clock %0d", start);
      errors++;
      return;
    end
    expected = expect_frames.pop_front();
    delay = start - expect_start.pop_front();
    if (frame != expected) begin
      $error("passing frame changed at ring clock %0d: %p, expected %p", start, frame, expected);
      errors++;
    end
    if (delay > delay_max) begin
      delay_max = delay;
    end
    if (delay > DELAY_BOUND) begin
      $error("pass-through delay %0d over the bound %0d", delay, DELAY_BOUND);
      errors++;
    end
  endfunction

  // Build frames
  function automatic frame_t nine_bytes(input logic [7:0] destination, input logic [7:0] command, input logic [15:0] addr,
                                       input logic [31:0] data);
    frame_t frame;
    frame.push_back(destination);
    frame.push_back(8'd9);
    frame.push_back(command);
    frame.push_back(addr[15:8]);
    frame.push_back(addr[7:0]);
    frame.push_back(data[31:24]);
    frame.push_back(data[23:16]);
    frame.push_back(data[15:8]);
    frame.push_back(data[7:0]);
    return frame;
  endfunction

  function automatic frame_t request(input logic [7:0] command, input logic [15:0] addr, input logic [31:0] data);
    return nine_bytes(NODE_ID, command, addr, data);
  endfunction

  function automatic frame_t passing_frame(input int length);
    frame_t frame;
    logic [7:0] destination;
    do begin
      destination = 8'($urandom());
    end while (destination == NODE_ID || destination == 8'h00);
    frame.push_back(destination);
    if (length > 1) begin
      frame.push_back(8'(length));
    end
    for (int i = 2; i < length; i++) begin
      frame.push_back(8'($urandom()));
    end
    return frame;
  endfunction

  function automatic frame_t expected_response(input logic [1:0] status, input logic [15:0] addr, input logic [31:0] data);
    return nine_bytes(8'h00, {6'd0, status}, addr, data);
  endfunction

  // Wait for the node to start an access
  task automatic wait_request_start();
    do begin
      @(posedge ring_clk);
    end while (ring_req_start !== 1'b1);
  endtask

  // Wait for one response, or time out
  task automatic wait_response(input int limit, output bit found, output frame_t frame);
    int start;
    start = ring_cycle;
    found = 1'b0;
    while (ring_cycle - start < limit) begin
      @(posedge ring_clk);
      if (responses.size() > 0) begin
        frame = responses.pop_front();
        found = 1'b1;
        return;
      end
    end
  endtask

  // Send one access and check its answer
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data, input bit allow_reset_status,
                        output logic [1:0] status, output logic [31:0] rdata);
    frame_t frame;
    bit     found;
    push_frame(request(write ? 8'h02 : 8'h01, addr, data), 1);
    wait_response(400, found, frame);
    if (!found) begin
      $error("no response to the access at 0x%04x", addr);
      errors++;
      status = 2'd3;
      rdata = 32'd0;
      return;
    end
    if (frame.size() != 9 || frame[1] != 8'd9 || {frame[3], frame[4]} != addr) begin
      $error("malformed response %p", frame);
      errors++;
    end
    status = frame[2][1:0];
    rdata = {frame[5], frame[6], frame[7], frame[8]};
    if (status == 2'd1 && !allow_reset_status) begin
      $error("status 1 without a sample-clock reset");
      errors++;
    end
  endtask

  // Read a word, retrying while the sample clock reports reset
  task automatic check_read(input logic [15:0] addr, input logic [31:0] expected);
    logic [1:0]  status;
    logic [31:0] rdata;
    for (int attempt = 0; attempt < 4; attempt++) begin
      access(1'b0, addr, 32'd0, 1'b1, status, rdata);
      if (status != 2'd1) begin
        break;
      end
    end
    if (status != 2'd0 || rdata != expected) begin
      $error("read of 0x%04x gave status %0d data 0x%08x, expected 0x%08x", addr, status, rdata, expected);
      errors++;
    end
  endtask

  function automatic int executions(input logic [15:0] addr);
    return exec_count.exists(int'(addr)) ? exec_count[int'(addr)] : 0;
  endfunction

  // Check one access that a reset may have cut
  task automatic judge_access(input bit write, input logic [15:0] addr, input logic [31:0] data, input logic [31:0] old_word,
                              input bit found, input frame_t frame, input int total_before, input bit response_required);
    int count;
    count = executions(addr);
    if (count > 1) begin
      $error("access at 0x%04x executed %0d times", addr, count);
      errors++;
    end
    if (exec_total - total_before != count) begin
      $error("a stray access was executed");
      errors++;
    end
    if (count == 1 && (exec_write[int'(addr)] != write || (write && exec_data[int'(addr)] != data))) begin
      $error("access at 0x%04x executed with corrupted fields", addr);
      errors++;
    end
    if (response_required && !found) begin
      $error("no response to the access at 0x%04x", addr);
      errors++;
    end
    if (found && frame.size() == 9) begin
      if (frame[2] == 8'd0) begin
        if (frame != expected_response(2'd0, addr, write ? 32'd0 : old_word)) begin
          $error("wrong response %p", frame);
          errors++;
        end
        if (count != 1) begin
          $error("status 0 but the access ran %0d times", count);
          errors++;
        end
      end else if (frame != expected_response(2'd1, addr, 32'd0)) begin
        $error("wrong error response %p", frame);
        errors++;
      end
    end
    if (responses.size() > 0) begin
      $error("stray response %p", responses[0]);
      errors++;
      responses = {};
    end
  endtask

  // Wait for the handshake to settle
  task automatic settle();
    wait_drained();
    repeat (40) @(posedge ring_clk);
  endtask

  // Reset both domains from a random start
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(real'($urandom_range(0, 49999)) / 1000.0);
    rst_n = 1'b1;
    #(real'($urandom_range(0, 49999)) / 1000.0);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    if ($isunknown({ring_out_valid, ring_req_start, ring_resp_valid, acc_req, clk_rst, ring_rst})) begin
      $error("control output unknown after reset");
      errors++;
    end
  endtask

  // Traffic: reads and writes one at a time among passing frames at minimum gaps
  task automatic run_traffic(input int frames, input bit minimum_gaps);
    logic [1:0]  status;
    logic [31:0] rdata;
    bit          outstanding;
    frame_t      pending_expect;
    frame_t      frame;
    int          choice;
    int          requests_done;
    logic [15:0] addr;
    logic [31:0] data;
    int          gap;
    int          length;
    outstanding = 1'b0;
    requests_done = 0;
    check_passing = 1'b1;
    for (int n = 0; n < frames; n++) begin
      gap = minimum_gaps ? 1 : $urandom_range(1, 4);
      while (drive_valid.size() > 2) begin
        @(posedge ring_clk);
        if (outstanding && responses.size() > 0) begin
          frame = responses.pop_front();
          if (frame != pending_expect) begin
            $error("response %p, expected %p", frame, pending_expect);
            errors++;
          end
          outstanding = 1'b0;
          requests_done++;
        end
      end
      choice = $urandom_range(0, 99);
      if (!outstanding && choice < 40) begin
        addr = 16'($urandom_range(0, 63)) | ($urandom_range(0, 9) == 0 ? 16'hF000 : 16'h1000);
        data = $urandom();
        if ($urandom_range(0, 1) == 1) begin
          push_frame(request(8'h02, addr, data), gap);
          pending_expect = expected_response(bad_address(addr) ? 2'd2 : 2'd0, addr, 32'd0);
          if (!bad_address(addr)) begin
            memory[int'(addr)] = data;
          end
        end else begin
          push_frame(request(8'h01, addr, 32'd0), gap);
          pending_expect = expected_response(bad_address(addr) ? 2'd2 : 2'd0, addr, bad_address(addr) ? 32'd0 : memory_read(addr));
        end
        outstanding = 1'b1;
      end else if (!outstanding && choice < 45) begin
        addr = 16'($urandom());
        frame = request(8'($urandom_range(3, 255)), addr, $urandom());
        push_frame(frame, gap);
        pending_expect = expected_response(2'd3, addr, 32'd0);
        outstanding = 1'b1;
      end else if (choice < 50) begin
        // Send a frame to this node that must be dropped
        frame = request(8'h02, 16'h1000 | 16'($urandom_range(0, 63)), $urandom());
        case ($urandom_range(0, 2))
          0: frame[1] = 8'($urandom_range(10, 16));
          1: begin
            length = $urandom_range(1, 8);
            while (frame.size() > length) begin
              void'(frame.pop_back());
            end
          end
          default: frame.push_back(8'($urandom()));
        endcase
        push_frame(frame, gap);
      end else begin
        push_frame(passing_frame(minimum_gaps ? 16 : $urandom_range(1, 16)), gap);
      end
    end
    settle();
    if (outstanding) begin
      if (responses.size() == 0) begin
        $error("last response missing");
        errors++;
      end else begin
        frame = responses.pop_front();
        if (frame != pending_expect) begin
          $error("response %p, expected %p", frame, pending_expect);
          errors++;
        end
        requests_done++;
      end
    end
    if (expect_frames.size() != 0) begin
      $error("%0d passing frames lost", expect_frames.size());
      errors++;
    end
    if (responses.size() != 0) begin
      $error("stray response %p", responses[0]);
      errors++;
    end
    check_passing = 1'b0;
    $display("traffic: %0d frames, %0d accesses answered, %0d frames passed, longest delay %0d clocks, FIFO peak %0d bytes",
             frames, requests_done, passed_count, delay_max, fifo_peak);
  endtask

  // A read followed at once by a passing frame, with a slow register block
  task automatic run_read_then_pass(input int count);
    frame_t frame;
    bit     found;
    logic [15:0] addr;
    check_passing = 1'b1;
    for (int n = 0; n < count; n++) begin
      latency_min = 1 + n % 20;
      latency_max = latency_min;
      addr = 16'h1000 | 16'(n);
      push_frame(request(8'h01, addr, 32'd0), 1);
      push_frame(passing_frame(1 + n % 16), 1);
      for (int i = 0; i < 3; i++) begin
        push_frame(passing_frame(16), 1);
      end
      wait_response(200, found, frame);
      if (!found || frame != expected_response(2'd0, addr, memory_read(addr))) begin
        $error("read then pass: response %p", frame);
        errors++;
      end
      settle();
    end
    if (expect_frames.size() != 0) begin
      $error("read then pass: %0d frames lost", expect_frames.size());
      errors++;
    end
    check_passing = 1'b0;
    latency_min = 1;
    latency_max = 20;
    $display("read then pass: %0d cases, longest delay %0d clocks", count, delay_max);
  endtask

  // One reset of the sample clock at a given clock of the handshake
  task automatic clk_reset_case(input bit write, input int offset, input int index);
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] old_word;
    int          total_before;
    bit          found;
    frame_t      frame;
    addr = 16'h0400 + 16'(index);
    data = 32'hC0DE0000 | 32'(index);
    old_word = memory_read(addr);
    total_before = exec_total;
    reset_done = 1'b0;
    push_frame(request(write ? 8'h02 : 8'h01, addr, data), 1);
    fork
      begin
        wait_request_start();
        repeat (offset) @(posedge clk);
        #(real'($urandom_range(0, 12499)) / 1000.0);
        rst_n = 1'b0;
        #(clk_reset_ns);
        rst_n = 1'b1;
        reset_done = 1'b1;
      end
    join_none
    wait_response(200, found, frame);
    wait (reset_done);
    settle();
    judge_access(write, addr, data, old_word, found, frame, total_before, 1'b1);
    check_read(addr, memory_read(addr));
  endtask

  // One reset of the ring clock at a given clock of the handshake
  // A slow register block lets the next request arrive while the cut access still runs.
  task automatic ring_reset_case(input bit write, input int offset, input int index, input bit slow);
    logic [15:0] addr;
    logic [15:0] next_addr;
    logic [31:0] data;
    logic [31:0] old_word;
    int          total_before;
    bit          found;
    frame_t      frame;
    addr = 16'h0800 + 16'(index);
    next_addr = 16'h2000 + 16'(index);
    data = 32'hBEEF0000 | 32'(index);
    old_word = memory_read(addr);
    total_before = exec_total;
    reset_done = 1'b0;
    push_frame(request(write ? 8'h02 : 8'h01, addr, data), 1);
    fork
      begin
        wait_request_start();
        repeat (offset) @(posedge clk);
        #(real'($urandom_range(0, 12499)) / 1000.0);
        ring_rst_n = 1'b0;
        #(ring_reset_ns);
        ring_rst_n = 1'b1;
        reset_done = 1'b1;
      end
    join_none
    wait (reset_done);
    found = 1'b0;
    if (slow) begin
      repeat (4) @(posedge ring_clk);
      while (responses.size() > 0) begin
        frame = responses.pop_front();
        if (frame.size() == 9) begin
          found = 1'b1;
        end
      end
      latency_min = 1;
      latency_max = 20;
      check_read(next_addr, memory_read(next_addr));
      total_before += executions(next_addr);
    end
    settle();
    while (responses.size() > 0) begin
      frame = responses.pop_front();
      if (frame.size() == 9) begin
        if (found) begin
          $error("two responses to one access");
          errors++;
        end
        found = 1'b1;
      end
    end
    judge_access(write, addr, data, old_word, found, frame, total_before, 1'b0);
    check_read(addr, memory_read(addr));
  endtask

  // Both resets at random clocks and lengths from a random state
  task automatic both_resets_case(input int index);
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] old_word;
    int          total_before;
    bit          found;
    bit          write;
    frame_t      frame;
    write = 1'($urandom());
    addr = 16'h0C00 + 16'(index);
    data = 32'hFACE0000 | 32'(index);
    old_word = memory_read(addr);
    total_before = exec_total;
    push_frame(request(write ? 8'h02 : 8'h01, addr, data), 1);
    fork
      begin
        wait_request_start();
        repeat ($urandom_range(0, 80)) @(posedge clk);
        #(real'($urandom_range(0, 12499)) / 1000.0);
        rst_n = 1'b0;
        #(clk_reset_ns + real'($urandom_range(0, 100)));
        rst_n = 1'b1;
      end
      begin
        wait_request_start();
        repeat ($urandom_range(0, 80)) @(posedge clk);
        #(real'($urandom_range(0, 12499)) / 1000.0);
        ring_rst_n = 1'b0;
        #(ring_reset_ns + real'($urandom_range(0, 100)));
        ring_rst_n = 1'b1;
      end
    join
    settle();
    found = 1'b0;
    while (responses.size() > 0) begin
      frame = responses.pop_front();
      if (frame.size() == 9) begin
        found = 1'b1;
      end
    end
    judge_access(write, addr, data, old_word, found, frame, total_before, 1'b0);
    check_read(addr, memory_read(addr));
  endtask

  // Ring reset asserted or released at each byte of a frame
  task automatic ring_reset_frame_case(input bit to_node, input bit release_only, input int position, input int index);
    frame_t      frame;
    frame_t      check_frame;
    logic [15:0] addr;
    logic [31:0] data;
    int          total_before;
    int          length;
    bit          bad;
    addr = 16'h1400 + 16'(index);
    data = 32'hD00D0000 | 32'(index);
    total_before = exec_total;
    if (to_node) begin
      frame = request(8'h02, addr, data);
    end else begin
      // Hide a whole write to this node inside a passing frame
      frame = nine_bytes(NODE_ID, 8'h02, addr, data);
      frame.push_front(NODE_ID);
      frame.push_front(8'd16);
      frame.push_front(8'h33);
      for (int i = 0; i < 4; i++) begin
        frame.push_back(8'(i));
      end
    end
    length = frame.size();
    passed = {};
    if (release_only) begin
      ring_rst_n = 1'b0;
    end
    push_frame(frame, 1);
    fork
      begin
        repeat (position + 1) @(posedge ring_clk);
        #(real'($urandom_range(0, 49999)) / 1000.0);
        if (release_only) begin
          ring_rst_n = 1'b1;
        end else begin
          ring_rst_n = 1'b0;
          #(ring_reset_ns);
          ring_rst_n = 1'b1;
        end
      end
    join
    settle();

    // Allow only a complete access of a request that ended old_word the reset
    if (executions(addr) > 1 || (executions(addr) == 1 && (!to_node || release_only))) begin
      $error("stray access at 0x%04x (node %0d, release %0d, byte %0d)", addr, to_node, release_only, position);
      errors++;
    end
    if (exec_total - total_before != executions(addr)) begin
      $error("stray access elsewhere (node %0d, release %0d, byte %0d)", to_node, release_only, position);
      errors++;
    end
    while (responses.size() > 0) begin
      check_frame = responses.pop_front();
      if (check_frame.size() == 9 && (executions(addr) != 1 || check_frame != expected_response(2'd0, addr, 32'd0))) begin
        $error("stray response %p (byte %0d)", check_frame, position);
        errors++;
      end
    end
    while (passed.size() > 0) begin
      check_frame = passed.pop_front();
      bad = to_node || check_frame.size() > length;
      for (int i = 0; i < check_frame.size() && !bad; i++) begin
        bad = check_frame[i] != frame[i];
      end
      if (bad) begin
        $error("stray passing frame %p (byte %0d)", check_frame, position);
        errors++;
      end
    end

    // Serve the next frames
    check_read(addr, memory_read(addr));
    check_passing = 1'b1;
    push_frame(passing_frame(16), 1);
    settle();
    if (expect_frames.size() != 0 || passed_count == 0) begin
      $error("passing frame after the reset was lost (byte %0d)", position);
      errors++;
      expect_frames = {};
      expect_start = {};
    end
    check_passing = 1'b0;
  endtask

  function automatic int count_executions(input int base, input int count);
    int total;
    total = 0;
    foreach (exec_count[key]) begin
      if (key >= base && key < base + count) begin
        total += exec_count[key];
      end
    end
    return total;
  endfunction

  // Drive the crossing back to back, with resets at random clocks
  task automatic run_cdc_direct(input int count);
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] old_word;
    bit          write;
    bit          answered;
    bit          ring_was_reset;
    int          start;
    int          answers;
    int          cut;
    int          total_start;
    logic        issued_write [int];
    logic [31:0] issued_data [int];
    answers = 0;
    cut = 0;
    total_start = exec_total;
    direct = 1'b1;
    for (int n = 0; n < count; n++) begin
      write = 1'($urandom());
      addr = 16'h3000 + 16'(n);
      data = 32'hA11C0000 | 32'(n);
      old_word = memory_read(addr);
      latency_min = 1;
      latency_max = ($urandom_range(0, 3) == 0) ? 120 : 20;

      // Start the access at once, often while the last acknowledge is still high
      wait (ring_rst === 1'b0);
      @(posedge ring_clk);
      #1;
      direct_start = 1'b1;
      direct_write = write;
      direct_addr = addr;
      direct_wdata = data;
      @(posedge ring_clk);
      #1;
      direct_start = 1'b0;

      // Hit it with a reset now and then
      ring_was_reset = 1'b0;
      fork
        begin
          if ($urandom_range(0, 3) == 0) begin
            repeat ($urandom_range(0, 200)) @(posedge clk);
            #(real'($urandom_range(0, 12499)) / 1000.0);
            if ($urandom_range(0, 1) == 0) begin
              rst_n = 1'b0;
              #(clk_reset_ns);
              rst_n = 1'b1;
            end else begin
              ring_was_reset = 1'b1;
              ring_rst_n = 1'b0;
              #(ring_reset_ns);
              ring_rst_n = 1'b1;
            end
          end
        end
        begin
          answered = 1'b0;
          start = ring_cycle;
          while (!answered && ring_cycle - start < 300) begin
            @(posedge ring_clk);
            if (ring_resp_valid === 1'b1) begin
              answered = 1'b1;
              answers++;
              if (ring_resp_status == 2'd0) begin
                if (ring_resp_rdata != (write ? 32'd0 : old_word) || executions(addr) != 1) begin
                  $error("direct access 0x%04x: data 0x%08x, %0d executions", addr, ring_resp_rdata, executions(addr));
                  errors++;
                end
              end else if (ring_resp_status != 2'd1 || ring_resp_rdata != 32'd0) begin
                $error("direct access 0x%04x: status %0d", addr, ring_resp_status);
                errors++;
              end
            end
          end
        end
      join
      if (!answered) begin
        cut++;
        if (!ring_was_reset) begin
          $error("direct access 0x%04x never answered", addr);
          errors++;
        end
        wait (ring_rst === 1'b0);
      end
      issued_write[int'(addr)] = write;
      issued_data[int'(addr)] = data;
    end
    repeat (100) @(posedge ring_clk);

    // Check that every access ran at most once and as it was sent
    foreach (exec_count[key]) begin
      if (key >= 'h3000 && key < 'h3000 + count) begin
        if (exec_count[key] > 1 || exec_write[key] != issued_write[key] || (issued_write[key] && exec_data[key] != issued_data[key])) begin
          $error("direct access 0x%04x executed %0d times or corrupted", key, exec_count[key]);
          errors++;
        end
      end
    end
    if (exec_total != total_start + count_executions('h3000, count)) begin
      $error("stray direct access");
      errors++;
    end
    direct = 1'b0;
    $display("cdc_direct: %0d accesses, %0d answered, %0d cut by a ring reset", count, answers, cut);
  endtask

  // Pick the test
  initial begin
    string dump_name;
    int    drift_ps;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_reset_ns=%f", clk_reset_ns));
    void'($value$plusargs("ring_reset_ns=%f", ring_reset_ns));
    void'($urandom(seed));
    drift_ps = $urandom_range(1, 9);
    ring_half = 25.0 + real'(drift_ps) / 1000.0;
    if ($value$plusargs("dump=%s", dump_name)) begin
      dump_file = $fopen(dump_name, "w");
    end
    $display("test %s, seed %0d, ring half period %0.3f ns, resets %0.1f and %0.1f ns", test_name, seed, ring_half,
             clk_reset_ns, ring_reset_ns);
    power_up();
    dumping = 1'b1;

    case (test_name)
      "traffic": begin
        run_read_then_pass(40);
        run_traffic(3000, 1'b1);
        run_traffic(3000, 1'b0);
      end
      "clk_reset": begin
        for (int offset = 0; offset < 90; offset++) begin
          clk_reset_case(1'b0, offset, 2 * offset);
          clk_reset_case(1'b1, offset, 2 * offset + 1);
        end
        $display("clk_reset: 180 cases");
      end
      "ring_reset": begin
        for (int offset = 0; offset < 90; offset++) begin
          ring_reset_case(1'b0, offset, 4 * offset, 1'b0);
          ring_reset_case(1'b1, offset, 4 * offset + 1, 1'b0);
          latency_min = 100;
          latency_max = 160;
          ring_reset_case(1'b0, offset, 4 * offset + 2, 1'b1);
          latency_min = 100;
          latency_max = 160;
          ring_reset_case(1'b1, offset, 4 * offset + 3, 1'b1);
        end
        $display("ring_reset: 360 cases");
      end
      "both_resets": begin
        for (int n = 0; n < 200; n++) begin
          both_resets_case(n);
        end
        $display("both_resets: 200 cases");
      end
      "cdc_direct": begin
        run_cdc_direct(1500);
      end
      "ring_reset_frames": begin
        for (int position = 0; position < 18; position++) begin
          ring_reset_frame_case(1'b1, 1'b0, position, 4 * position);
          ring_reset_frame_case(1'b1, 1'b1, position, 4 * position + 1);
          ring_reset_frame_case(1'b0, 1'b0, position, 4 * position + 2);
          ring_reset_frame_case(1'b0, 1'b1, position, 4 * position + 3);
        end
        $display("ring_reset_frames: 72 cases");
      end
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase

    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    if (errors == 0) begin
      $display("RING PASS %s", test_name);
    end else begin
      $display("RING FAIL %s with %0d errors", test_name, errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $error("watchdog expired");
    $display("RING FAIL %s watchdog", test_name);
    $finish;
  end

endmodule
