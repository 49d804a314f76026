// Register file testbench

`timescale 1ns/1ps

module regs_tb;

  logic        clk = 1'b0;
  logic        clk_rst;
  logic        acc_req;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_ack;
  logic [1:0]  acc_status;
  logic [31:0] acc_rdata;
  logic        ref_req;
  logic        ref_write;
  logic [10:0] ref_addr;
  logic [31:0] ref_wdata;
  logic        ref_done;
  logic [31:0] ref_rdata;
  logic        stats_req;
  logic [8:0]  stats_addr;
  logic        stats_done_ack;
  logic [31:0] stats_rdata;
  logic        cfg_enable;
  logic [8:0]  cfg_length;
  logic [8:0]  cfg_stride;
  logic [16:2] cfg_stride_sq;
  logic        stats_arm;
  logic [8:0]  stats_pulses;
  logic        config_error_set;
  logic        marker_error_set;
  logic        pulse_ended;
  logic        record_dropped_set;
  logic        drop_count_inc;
  logic        stats_armed;
  logic        stats_running;
  logic        stats_done;
  logic [8:0]  stats_count;

  logic [31:0] reference [2048];
  int          reference_delay;
  int          stats_delay;
  int          reference_requests;
  int          stats_requests;
  int          stimulus;
  int          trace;
  int          fields;
  int          operation;
  longint      argument [4];
  int          cycle;
  string       stimulus_path;
  string       trace_path;

  pca_regs dut (
    .clk                (clk),
    .clk_rst            (clk_rst),
    .scan_en            (1'b0),
    .acc_req            (acc_req),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_ack            (acc_ack),
    .acc_status         (acc_status),
    .acc_rdata          (acc_rdata),
    .ref_req            (ref_req),
    .ref_write          (ref_write),
    .ref_addr           (ref_addr),
    .ref_wdata          (ref_wdata),
    .ref_done           (ref_done),
    .ref_rdata          (ref_rdata),
    .stats_req          (stats_req),
    .stats_addr         (stats_addr),
    .stats_done_ack     (stats_done_ack),
    .stats_rdata        (stats_rdata),
    .cfg_enable         (cfg_enable),
    .cfg_length         (cfg_length),
    .cfg_stride         (cfg_stride),
    .cfg_stride_sq      (cfg_stride_sq),
    .stats_arm          (stats_arm),
    .stats_pulses       (stats_pulses),
    .config_error_set   (config_error_set),
    .marker_error_set   (marker_error_set),
    .pulse_ended        (pulse_ended),
    .record_dropped_set (record_dropped_set),
    .drop_count_inc     (drop_count_inc),
    .stats_armed        (stats_armed),
    .stats_running      (stats_running),
    .stats_done         (stats_done),
    .stats_count        (stats_count)
  );

  // Run the clock at 80 MHz
  always #6.25 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Answer reference accesses after a varying delay
  always @(posedge clk) begin
    ref_done <= 1'b0;
    if (clk_rst) begin
      reference_delay <= 0;
    end
    else if (ref_req) begin
      reference_requests <= reference_requests + 1;
      reference_delay <= 1 + (cycle % 6);
    end
    else if (reference_delay == 1) begin
      reference_delay <= 0;
      ref_done <= 1'b1;
      ref_rdata <= reference[ref_addr];
      if (ref_write)
        reference[ref_addr] <= ref_wdata;
    end
    else if (reference_delay > 1) begin
      reference_delay <= reference_delay - 1;
    end
  end

  // Answer statistics reads after a varying delay
  always @(posedge clk) begin
    stats_done_ack <= 1'b0;
    if (clk_rst) begin
      stats_delay <= 0;
    end
    else if (stats_req) begin
      stats_requests <= stats_requests + 1;
      stats_delay <= 1 + (cycle % 9);
    end
    else if (stats_delay == 1) begin
      stats_delay <= 0;
      stats_done_ack <= 1'b1;
      stats_rdata <= 32'hA500_0000 ^ {23'd0, stats_addr};
    end
    else if (stats_delay > 1) begin
      stats_delay <= stats_delay - 1;
    end
  end

  // Note every run request
  always @(posedge clk) begin
    if (stats_arm)
      $fwrite(trace, "M %0d\n", stats_pulses);
  end

  // Pulse one status input for one clock
  task automatic pulse_event(input int which);
    config_error_set = (which == 0);
    marker_error_set = (which == 1);
    pulse_ended = (which == 2);
    record_dropped_set = (which == 3);
    drop_count_inc = (which == 3);
    @(negedge clk);
    config_error_set = 1'b0;
    marker_error_set = 1'b0;
    pulse_ended = 1'b0;
    record_dropped_set = 1'b0;
    drop_count_inc = 1'b0;
  endtask

  // Run one four-phase access, with an event in its write clock or a reset in its middle
  task automatic access(input bit write, input int addr, input longint data, input int event_kind, input int reset_after,
                        input bit at_once);
    int requests_before;
    int waited;
    acc_write = write;
    acc_addr = 16'(addr);
    acc_wdata = 32'(data);
    if (!at_once)
      @(negedge clk);
    acc_req = 1'b1;
    waited = 0;
    while (!acc_ack) begin
      if (event_kind >= 0 && dut.register_done)
        pulse_event(event_kind);
      else
        @(negedge clk);
      waited++;
      if (reset_after >= 0 && waited == reset_after) begin
        // Reset with the request still high, and check that it is refused and not run again
        clk_rst = 1'b1;
        repeat (4) @(negedge clk);
        clk_rst = 1'b0;
        requests_before = reference_requests + stats_requests;
        waited = 0;
        while (!acc_ack && waited < 10) begin
          @(negedge clk);
          waited++;
        end
        if (!acc_ack || acc_status != 2'd1)
          $error("regs_tb: request held over reset not refused");
        if (reference_requests + stats_requests != requests_before)
          $error("regs_tb: access issued again after reset");
        acc_req = 1'b0;
        while (acc_ack)
          @(negedge clk);
        $fwrite(trace, "X reset\n");
        return;
      end
      if (waited > 40)
        $fatal(1, "regs_tb: no acknowledge for %h", addr);
    end
    $fwrite(trace, "X %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", write, addr, data, acc_status, acc_rdata,
            cfg_enable, cfg_length, cfg_stride, cfg_stride_sq, stats_pulses);
    if ($isunknown({acc_status, acc_rdata}))
      $error("regs_tb: unknown response for %h", addr);
    acc_req = 1'b0;
    while (acc_ack)
      @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("trace=%s", trace_path))
      $fatal(1, "regs_tb: give +stimulus= and +trace=");
    stimulus = $fopen(stimulus_path, "r");
    trace = $fopen(trace_path, "w");
    if (stimulus == 0 || trace == 0)
      $fatal(1, "regs_tb: cannot open the stimulus or the trace");
    $display("regs_tb: running %s", stimulus_path);

    for (int index = 0; index < 2048; index++)
      reference[index] = 32'(index * 32'h9E37_79B9);
    cycle = 0;
    reference_requests = 0;
    stats_requests = 0;
    clk_rst = 1'b1;
    acc_req = 1'b0;
    acc_write = 1'b0;
    acc_addr = '0;
    acc_wdata = '0;
    config_error_set = 1'b0;
    marker_error_set = 1'b0;
    pulse_ended = 1'b0;
    record_dropped_set = 1'b0;
    drop_count_inc = 1'b0;
    stats_armed = 1'b0;
    stats_running = 1'b0;
    stats_done = 1'b0;
    stats_count = '0;
    repeat (4) @(negedge clk);
    clk_rst = 1'b0;

    // Run the operations in order
    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%d %d %d %d %d\n", operation, argument[0], argument[1], argument[2], argument[3]);
      if (fields != 5)
        break;
      case (operation)
        0: access(1'b0, int'(argument[0]), 0, -1, -1, 1'b0);
        1: access(1'b1, int'(argument[0]), argument[1], -1, -1, 1'b0);
        2: access(1'b1, int'(argument[0]), argument[1], int'(argument[2]), -1, 1'b0);
        3: access(argument[1][0], int'(argument[0]), argument[2], -1, int'(argument[3]), 1'b0);
        4: pulse_event(int'(argument[0]));
        5: begin
          stats_armed = argument[0][0];
          stats_running = argument[1][0];
          stats_done = argument[2][0];
          stats_count = 9'(argument[3]);
          @(negedge clk);
        end
        6: begin
          // Reset, then request in the first clock after it ends
          clk_rst = 1'b1;
          repeat (int'(argument[0])) @(negedge clk);
          clk_rst = 1'b0;
          if (argument[1] != 0)
            access(1'b0, int'(argument[2]), 0, -1, -1, 1'b1);
        end
        8: repeat (int'(argument[1])) pulse_event(int'(argument[0]));
        default: repeat (int'(argument[0])) @(negedge clk);
      endcase
    end

    $fclose(trace);
    $display("regs_tb: %0d clocks applied", cycle);
    $finish;
  end

endmodule
