// Statistics unit testbench

`timescale 1ns/1ps

module stats_tb;

  logic        clk = 1'b0;
  logic        clk_rst;
  logic        fit_valid;
  logic [6:0]  fit_position;
  logic [11:0] fit_residual;
  logic [11:0] fit_amplitude;
  logic        fit_start;
  logic        fit_end;
  logic        stats_arm;
  logic [8:0]  stats_pulses;
  logic        stats_req;
  logic [8:0]  stats_addr;
  logic        stats_done_ack;
  logic [31:0] stats_rdata;
  logic        stats_armed;
  logic        stats_running;
  logic        stats_done;
  logic [8:0]  stats_count;

  int          stimulus;
  int          trace;
  int          fields;
  int          cycle;
  int          reset_in;
  int          valid_in;
  int          position_in;
  int          residual_in;
  int          amplitude_in;
  int          start_in;
  int          end_in;
  int          arm_in;
  int          pulses_in;
  int          read_in;
  int          address_in;
  int          read_queue [$];
  bit          read_open;
  string       stimulus_path;
  string       trace_path;

  pca_stats dut (
    .clk            (clk),
    .clk_rst        (clk_rst),
    .scan_en        (1'b0),
    .fit_valid      (fit_valid),
    .fit_position   (fit_position),
    .fit_residual   (fit_residual),
    .fit_amplitude  (fit_amplitude),
    .fit_start      (fit_start),
    .fit_end        (fit_end),
    .stats_arm      (stats_arm),
    .stats_pulses   (stats_pulses),
    .stats_req      (stats_req),
    .stats_addr     (stats_addr),
    .stats_done_ack (stats_done_ack),
    .stats_rdata    (stats_rdata),
    .stats_armed    (stats_armed),
    .stats_running  (stats_running),
    .stats_done     (stats_done),
    .stats_count    (stats_count)
  );

  // Run the clock at 80 MHz
  always #6.25 clk = ~clk;

  // Check the clock pins of both macros, phase then amplitude
  int closed_writes [4];
  int closed_reads [4];
  int closed_in_reset [4];
  int reset_clocks [4];
  int clocks [4];

  macro_clock_check #(
    .NAME ("phase bank clk0")
  ) u_phase_port0 (
    .clk             (clk),
    .reset           (clk_rst),
    .macro_clk       (dut.u_sram_phase.u_macro.clk0),
    .csb             (dut.u_sram_phase.u_macro.csb0),
    .web             (dut.u_sram_phase.u_macro.web0),
    .closed_writes   (closed_writes[0]),
    .closed_reads    (closed_reads[0]),
    .closed_in_reset (closed_in_reset[0]),
    .reset_clocks    (reset_clocks[0]),
    .clocks          (clocks[0])
  );

  macro_clock_check #(
    .NAME ("amplitude bank clk0")
  ) u_amplitude_port0 (
    .clk             (clk),
    .reset           (clk_rst),
    .macro_clk       (dut.u_sram_amplitude.u_macro.clk0),
    .csb             (dut.u_sram_amplitude.u_macro.csb0),
    .web             (dut.u_sram_amplitude.u_macro.web0),
    .closed_writes   (closed_writes[1]),
    .closed_reads    (closed_reads[1]),
    .closed_in_reset (closed_in_reset[1]),
    .reset_clocks    (reset_clocks[1]),
    .clocks          (clocks[1])
  );

  // Check that port 1 is never selected
  macro_clock_check #(
    .NAME   ("phase bank clk1"),
    .UNUSED (1'b1)
  ) u_phase_port1 (
    .clk             (clk),
    .reset           (clk_rst),
    .macro_clk       (dut.u_sram_phase.u_macro.clk1),
    .csb             (dut.u_sram_phase.u_macro.csb1),
    .web             (1'b1),
    .closed_writes   (closed_writes[2]),
    .closed_reads    (closed_reads[2]),
    .closed_in_reset (closed_in_reset[2]),
    .reset_clocks    (reset_clocks[2]),
    .clocks          (clocks[2])
  );

  macro_clock_check #(
    .NAME   ("amplitude bank clk1"),
    .UNUSED (1'b1)
  ) u_amplitude_port1 (
    .clk             (clk),
    .reset           (clk_rst),
    .macro_clk       (dut.u_sram_amplitude.u_macro.clk1),
    .csb             (dut.u_sram_amplitude.u_macro.csb1),
    .web             (1'b1),
    .closed_writes   (closed_writes[3]),
    .closed_reads    (closed_reads[3]),
    .closed_in_reset (closed_in_reset[3]),
    .reset_clocks    (reset_clocks[3]),
    .clocks          (clocks[3])
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("trace=%s", trace_path))
      $fatal(1, "stats_tb: give +stimulus= and +trace=");
    stimulus = $fopen(stimulus_path, "r");
    trace = $fopen(trace_path, "w");
    if (stimulus == 0 || trace == 0)
      $fatal(1, "stats_tb: cannot open the stimulus or the trace");
    $display("stats_tb: running %s", stimulus_path);

    clk_rst = 1'b1;
    fit_valid = 1'b0;
    fit_position = '0;
    fit_residual = '0;
    fit_amplitude = '0;
    fit_start = 1'b0;
    fit_end = 1'b0;
    stats_arm = 1'b0;
    stats_pulses = '0;
    stats_req = 1'b0;
    stats_addr = '0;
    read_open = 1'b0;
    cycle = 0;

    // Apply one stimulus line per clock, between the edges
    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d\n", reset_in, valid_in, position_in, residual_in,
                       amplitude_in, start_in, end_in, arm_in, pulses_in, read_in, address_in);
      if (fields != 11)
        break;
      @(negedge clk);

      // Record the outputs of this clock
      $fwrite(trace, "S %0d %0d %0d %0d %0d\n", cycle, stats_armed, stats_running, stats_done, stats_count);
      if (!clk_rst && $isunknown({stats_armed, stats_running, stats_done, stats_count, stats_done_ack}))
        $error("stats_tb: unknown status at clock %0d", cycle);
      if (stats_done_ack) begin
        if (!read_open)
          $error("stats_tb: acknowledge without a request at clock %0d", cycle);
        $fwrite(trace, "A %0d %0d\n", cycle, stats_rdata);
        read_open = 1'b0;
      end
      if (dut.p0_select_phase || dut.p0_select_amplitude)
        $fwrite(trace, "P %0d %0d %0d %0d %0d\n", cycle, dut.p0_select_phase, dut.p0_select_amplitude, dut.p0_write, dut.p0_addr);

      // Drive the inputs of this clock
      clk_rst = reset_in[0];
      fit_valid = valid_in[0];
      fit_position = 7'(position_in);
      fit_residual = 12'(residual_in);
      fit_amplitude = 12'(amplitude_in);
      fit_start = start_in[0];
      fit_end = end_in[0];
      stats_arm = arm_in[0];
      stats_pulses = 9'(pulses_in);
      if (read_in != 0)
        read_queue.push_back(address_in);

      // Issue the next ring read when none is open
      stats_req = 1'b0;
      if (reset_in != 0) begin
        if (read_open)
          $fwrite(trace, "C %0d\n", cycle);
        read_open = 1'b0;
      end
      else if (!read_open && read_queue.size() > 0) begin
        stats_addr = 9'(read_queue.pop_front());
        stats_req = 1'b1;
        read_open = 1'b1;
        $fwrite(trace, "R %0d %0d\n", cycle, stats_addr);
      end
      cycle++;
    end

    $fclose(trace);
    $display("stats_tb: %0d clocks applied", cycle);
    $display("stats_tb: macro clocks over %0d clocks: %0d writes and %0d reads on port 0 closed one clock later (%0d in reset), an edge at both port-0 pins in %0d clocks in reset, port 1 of both banks never selected",
             clocks[0], closed_writes[0] + closed_writes[1], closed_reads[0] + closed_reads[1],
             closed_in_reset[0] + closed_in_reset[1], reset_clocks[0]);
    $finish;
  end

endmodule
