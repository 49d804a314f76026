// Four-state reset testbench
`timescale 1ns / 1ps

module xcheck_tb;

  localparam int RESET_CLOCKS = 4;
  localparam int RING_RESET_CLOCKS = 3;
  localparam int IDLE_CLOCKS = 400;
  localparam int REFERENCE_WORDS = 64;
  localparam int PULSES = 2;

  logic        clk;
  logic        rst_n;
  logic        s_axis_tvalid;
  logic [31:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  // Scan outputs follow the last flop of each chain, which holds data without a reset outside shift.
  // They are judged by the scan shift simulation, not here.
  logic [7:0]  scan_out;

  pca dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #17.3;
    forever #25 ring_clk = ~ring_clk;
  end

  bit clk_checking = 1'b0;
  bit ring_checking = 1'b0;
  int clk_checks = 0;
  int ring_checks = 0;
  int beats = 0;
  int ring_bytes = 0;
  int unknown_tvalid = 0;
  int unknown_tlast = 0;
  int unknown_tdata = 0;
  int unknown_beat_tlast = 0;
  int unknown_ring_valid = 0;
  int unknown_ring_data = 0;

  function automatic bit known(logic [63:0] value);
    return !$isunknown(value);
  endfunction

  // Sample-domain outputs, settled at the falling edge
  always @(negedge clk) begin
    if (clk_checking) begin
      clk_checks++;
      if (!known(m_axis_tvalid)) begin
        if (unknown_tvalid == 0)
          $display("xcheck: m_axis_tvalid is %b at %0t", m_axis_tvalid, $time);
        unknown_tvalid++;
      end
      if (!known(m_axis_tlast)) begin
        if (unknown_tlast == 0)
          $display("xcheck: m_axis_tlast is %b at %0t", m_axis_tlast, $time);
        unknown_tlast++;
      end
      if (m_axis_tvalid === 1'b1) begin
        beats++;
        if (!known(m_axis_tlast))
          unknown_beat_tlast++;
        if (!known(m_axis_tdata)) begin
          if (unknown_tdata == 0)
            $display("xcheck: m_axis_tdata is %h with tvalid at %0t", m_axis_tdata, $time);
          unknown_tdata++;
        end
      end
    end
  end

  // Ring-domain outputs
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      if (!known(ring_out_valid)) begin
        if (unknown_ring_valid == 0)
          $display("xcheck: ring_out_valid is %b at %0t", ring_out_valid, $time);
        unknown_ring_valid++;
      end
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
        if (!known(ring_out_data)) begin
          if (unknown_ring_data == 0)
            $display("xcheck: ring_out_data is %h with ring_out_valid at %0t", ring_out_data, $time);
          unknown_ring_data++;
        end
      end
    end
  end

  // Ring write, waiting for the response frame to end
  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] bytes [9];
    bytes = '{8'h5A, 8'd9, 8'h02, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    @(posedge ring_clk);
    foreach (bytes[index]) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[index];
      @(posedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    @(posedge ring_out_valid);
    @(negedge ring_out_valid);
    @(posedge ring_clk);
  endtask

  task automatic send_pulse(input int samples);
    for (int index = 0; index < samples; index++) begin
      @(posedge clk);
      s_axis_tvalid <= 1'b1;
      s_axis_tuser <= {index == samples - 1, index == 0};
      s_axis_tdata <= {4'h0, 12'(index * 5), 4'h0, 12'(1000 - index * 3)};
    end
    @(posedge clk);
    s_axis_tvalid <= 1'b0;
    s_axis_tuser <= 2'b00;
  endtask

  task automatic report(input string name, input int unknown, input int checks);
    if (unknown == 0)
      $display("xcheck: %s ok, known in %0d checked clocks", name, checks);
    else
      $display("xcheck: %s FAIL, unknown in %0d of %0d checked clocks", name, unknown, checks);
  endtask

  // Report every output and end
  task automatic finish_report();
    report("m_axis_tvalid", unknown_tvalid, clk_checks);
    report("m_axis_tlast", unknown_tlast, clk_checks);
    report("m_axis_tlast with tvalid", unknown_beat_tlast, beats);
    report("m_axis_tdata with tvalid", unknown_tdata, beats);
    report("ring_out_valid", unknown_ring_valid, ring_checks);
    report("ring_out_data with ring_out_valid", unknown_ring_data, ring_bytes);
    if (beats == 0)
      $display("xcheck: traffic FAIL, no record beat left the block");
    else
      $display("xcheck: traffic ok, %0d record beats and %0d ring bytes out", beats, ring_bytes);
    if (unknown_tvalid + unknown_tlast + unknown_tdata + unknown_ring_valid + unknown_ring_data == 0
        && beats > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  endtask

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 32'h0;
    s_axis_tuser = 2'b00;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Hold each reset for its minimum length, then check from its release on
    fork
      begin
        repeat (RESET_CLOCKS) @(posedge clk);
        #1;
        rst_n = 1'b1;
        clk_checking = 1'b1;
      end
      begin
        repeat (RING_RESET_CLOCKS) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
      end
    join
    $display("xcheck: resets released at %0t, idle for %0d clocks", $time, IDLE_CLOCKS);
    repeat (IDLE_CLOCKS) @(posedge clk);

    // Load a few reference words and enable the block
    $display("xcheck: loading %0d reference words", REFERENCE_WORDS);
    for (int index = 0; index < REFERENCE_WORDS; index++)
      ring_write(16'h1000 + 16'(index), {16'(-index * 173 - 3), 16'(index * 311 + 7)});
    ring_write(16'h0001, 1);

    // Short burst of samples
    $display("xcheck: sending %0d pulses of %0d samples", PULSES, REFERENCE_WORDS);
    repeat (PULSES) begin
      send_pulse(REFERENCE_WORDS);
      repeat (20) @(posedge clk);
    end
    repeat (300) @(posedge clk);

    finish_report();
  end

  initial begin
    #2ms;
    $display("xcheck: watchdog FAIL, the run did not finish");
    finish_report();
  end

endmodule
