// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int TAIL = 64;
  localparam int MAXIMUM = 8192;

  logic       clk;
  logic       ring_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic       m_axis_tlast;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  // Hold the block in scan shift with both resets released
  pca dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axis_tvalid  (1'b0),
    .s_axis_tdata   (32'h0),
    .s_axis_tuser   (2'b00),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks at the shift rate
  initial begin
    clk = 1'b0;
    forever #25 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #11;
    forever #25 ring_clk = ~ring_clk;
  end

  int expected_length [CHAINS];
  bit expected_inverted [CHAINS];
  int cycles [CHAINS];
  bit pattern [CHAINS][MAXIMUM];
  logic observed [CHAINS][MAXIMUM];
  logic [31:0] state [CHAINS];
  int failures = 0;

  // Next bit of a chain's pattern
  function automatic bit next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[0];
  endfunction

  // Shift one chain: apply at the falling edge, read after the rising edge
  task automatic shift(int chain);
    for (int cycle = 0; cycle < cycles[chain]; cycle++) begin
      if (chain == CHAINS - 1)
        @(negedge ring_clk);
      else
        @(negedge clk);
      if (cycle > 0)
        observed[chain][cycle - 1] = scan_out[chain];
      pattern[chain][cycle] = next_bit(chain);
      scan_in[chain] = pattern[chain][cycle];
    end
    if (chain == CHAINS - 1)
      @(negedge ring_clk);
    else
      @(negedge clk);
    observed[chain][cycles[chain] - 1] = scan_out[chain];
  endtask

  // Find the shift that explains the last bits seen
  task automatic judge(int chain);
    int found;
    int fits;
    int unknown;
    found = -1;
    fits = 0;
    unknown = 0;
    for (int cycle = cycles[chain] - TAIL; cycle < cycles[chain]; cycle++)
      if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1)
        unknown++;
    for (int length = 1; length <= cycles[chain] - TAIL + 1; length++) begin
      bit same;
      same = 1'b1;
      for (int cycle = cycles[chain] - TAIL; cycle < cycles[chain]; cycle++)
        if (observed[chain][cycle] !== (pattern[chain][cycle - length + 1] ^ expected_inverted[chain]))
          same = 1'b0;
      if (same) begin
        fits++;
        if (found < 0)
          found = length;
      end
    end
    if (unknown == 0 && fits == 1 && found == expected_length[chain])
      $display("scan: chain %0d ok, pattern arrived after %0d clocks, expected %0d", chain, found,
               expected_length[chain]);
    else begin
      failures++;
      if (found < 0)
        $display("scan: chain %0d FAIL, pattern never arrived in %0d clocks (%0d unknown bits), expected after %0d",
                 chain, cycles[chain], unknown, expected_length[chain]);
      else
        $display("scan: chain %0d FAIL, pattern arrived after %0d clocks, expected %0d", chain, found,
                 expected_length[chain]);
    end
  endtask

  initial begin
    scan_in = 8'h00;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $display("scan: no length for chain %0d", chain);
        $fatal(1, "SCAN FAIL");
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), expected_inverted[chain]))
        expected_inverted[chain] = 1'b0;
      cycles[chain] = expected_length[chain] + 2 * TAIL;
      if (cycles[chain] > MAXIMUM)
        $fatal(1, "SCAN FAIL: chain %0d is longer than the testbench holds", chain);
      state[chain] = 32'h9E3779B9 ^ (32'(chain + 1) * 32'h01000193);
    end

    // Shift every chain at once
    $display("scan: shifting %0d chains", CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
