// Latency record testbench
`timescale 1ns / 1ps

module latency_tb;

  localparam int REFERENCE_WORDS = 64;
  localparam int READ_EXPECTED = 4;
  localparam int FIT_EXPECTED = 16;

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

  longint cycle = 0;
  int     failures = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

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

  function automatic logic [31:0] reference_word(int index);
    logic [15:0] value_i;
    logic [15:0] value_q;
    value_i = 16'(index * 311 + 7);
    value_q = 16'(-index * 173 - 3);
    return {value_q, value_i};
  endfunction

  // Reference read: address register to correlator input
  longint address_cycle [0:2047];
  int     read_count = 0;
  int     read_min = 1000;
  int     read_max = -1;

  always @(posedge clk) begin
    int latency;
    int index;
    if (dut.u_input.rd_valid === 1'b1)
      address_cycle[dut.u_input.rd_index] = cycle;
    if (dut.u_input.cor_valid === 1'b1) begin
      index = int'(dut.u_input.cor_index);
      latency = int'(cycle - address_cycle[index]);
      read_count++;
      if (latency < read_min)
        read_min = latency;
      if (latency > read_max)
        read_max = latency;
      if (index < REFERENCE_WORDS && {dut.u_ref_store.ref_q, dut.u_ref_store.ref_i} !== reference_word(index)) begin
        failures++;
        $display("ERROR: sample %0d met reference %h, expected %h", index,
                 {dut.u_ref_store.ref_q, dut.u_ref_store.ref_i}, reference_word(index));
      end
    end
  end

  // Frequency fit: window result to estimate
  longint result_cycles [$];
  int     fit_count = 0;
  int     fit_min = 1000;
  int     fit_max = -1;

  always @(posedge clk) begin
    int latency;
    if (dut.u_window_result.res_valid === 1'b1)
      result_cycles.push_back(cycle);
    if (dut.u_freq_fit.fit_valid === 1'b1) begin
      if (result_cycles.size() == 0) begin
        failures++;
        $display("ERROR: estimate with no window result before it");
      end
      else begin
        latency = int'(cycle - result_cycles.pop_front());
        fit_count++;
        if (latency < fit_min)
          fit_min = latency;
        if (latency > fit_max)
          fit_max = latency;
      end
    end
  end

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
    repeat (200) @(posedge clk);
  endtask

  task automatic report_row(input string path, input string stride, input int count, input int low, input int high,
                            input int expected);
    $display("%s | %s | %0d | %0d | %0d | %0d", path, stride, count, low, high, expected);
    if (count == 0 || low != expected || high != expected)
      failures++;
  endtask

  task automatic measure_fit(input int length, input int stride, input int samples);
    ring_write(16'h0002, (stride << 16) | length);
    fit_count = 0;
    fit_min = 1000;
    fit_max = -1;
    send_pulse(samples);
    report_row("frequency fit, window result to estimate", $sformatf("%0d", stride), fit_count, fit_min, fit_max,
               FIT_EXPECTED);
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 32'h0;
    s_axis_tuser = 2'b00;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // Load distinct reference words and enable the block
    $display("loading %0d reference words", REFERENCE_WORDS);
    for (int index = 0; index < REFERENCE_WORDS; index++)
      ring_write(16'h1000 + 16'(index), reference_word(index));
    ring_write(16'h0002, (16 << 16) | 32);
    ring_write(16'h0001, 1);

    $display("path | stride | count | min | max | expected");
    send_pulse(REFERENCE_WORDS);
    report_row("reference read, address to correlator", "-", read_count, read_min, read_max, READ_EXPECTED);
    measure_fit(32, 16, 256);
    measure_fit(256, 256, 1024);

    if (failures == 0)
      $display("LATENCY PASS");
    else
      $fatal(1, "LATENCY FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "LATENCY FAIL: watchdog");
  end

endmodule
