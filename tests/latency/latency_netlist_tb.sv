// Latency record testbench of the final netlist
`timescale 1ns / 1ps

module latency_netlist_tb;

  localparam int REFERENCE_WORDS = 64;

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

  // Flop outputs of the address register, the correlator input and the fit
  logic        read_valid;
  logic [10:0] read_index;
  logic        sample_valid;
  logic [15:0] reference_i;
  logic [15:0] reference_q;
  logic        result_valid;
  logic        estimate_valid;
  `include "latency_probes.svh"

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
  int     read_expected = 4;
  int     fit_expected = 16;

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

  // Reference read: address register to correlator input, in sample order
  longint read_cycles [$];
  int     read_indices [$];
  int     read_count = 0;
  int     read_min = 1000;
  int     read_max = -1;

  always @(negedge clk) begin
    int latency;
    int index;
    if (read_valid === 1'b1) begin
      read_cycles.push_back(cycle);
      read_indices.push_back(int'(read_index));
    end
    if (sample_valid === 1'b1) begin
      if (read_cycles.size() == 0) begin
        failures++;
        $display("ERROR: sample at the correlator with no address before it");
      end
      else begin
        latency = int'(cycle - read_cycles.pop_front());
        index = read_indices.pop_front();
        read_count++;
        if (latency < read_min)
          read_min = latency;
        if (latency > read_max)
          read_max = latency;
        if (index < REFERENCE_WORDS && {reference_q, reference_i} !== reference_word(index)) begin
          failures++;
          $display("ERROR: sample %0d met reference %h, expected %h", index, {reference_q, reference_i},
                   reference_word(index));
        end
      end
    end
  end

  // Frequency fit: window result to estimate
  longint result_cycles [$];
  int     fit_count = 0;
  int     fit_min = 1000;
  int     fit_max = -1;

  always @(negedge clk) begin
    int latency;
    if (result_valid === 1'b1)
      result_cycles.push_back(cycle);
    if (estimate_valid === 1'b1) begin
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
    $display("latency: %s | %s | %0d | %0d | %0d | %0d | %s", path, stride, count, low, high, expected,
             (count > 0 && low == expected && high == expected) ? "ok" : "FAIL");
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
               fit_expected);
  endtask

  initial begin
    void'($value$plusargs("read_expected=%d", read_expected));
    void'($value$plusargs("fit_expected=%d", fit_expected));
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
    $display("latency: loading %0d reference words", REFERENCE_WORDS);
    for (int index = 0; index < REFERENCE_WORDS; index++)
      ring_write(16'h1000 + 16'(index), reference_word(index));
    ring_write(16'h0002, (16 << 16) | 32);
    ring_write(16'h0001, 1);

    $display("latency: path | stride | count | min | max | expected | result");
    send_pulse(REFERENCE_WORDS);
    report_row("reference read, address to correlator", "-", read_count, read_min, read_max, read_expected);
    measure_fit(32, 16, 256);
    measure_fit(256, 256, 1024);

    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #5ms;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
