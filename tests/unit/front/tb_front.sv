// Front end unit testbench

module tb_front;

  localparam int STIM_WORDS = 1 << 17;

  logic         clk;
  logic [127:0] stim [STIM_WORDS];
  int           cycles;
  int           cycle;
  int           trace;
  string        stim_file;
  string        trace_file;

  logic         clk_rst;
  logic         scan_en;
  logic         s_axis_tvalid;
  logic [31:0]  s_axis_tdata;
  logic [1:0]   s_axis_tuser;
  logic         cfg_enable;
  logic [8:0]   cfg_length;
  logic [8:0]   cfg_stride;
  logic [16:2]  cfg_stride_sq;
  logic         ref_req;
  logic         ref_write;
  logic [10:0]  ref_addr;
  logic [31:0]  ref_wdata;

  logic         rd_valid;
  logic [10:0]  rd_index;
  logic         cor_valid;
  logic [11:0]  cor_i;
  logic [11:0]  cor_q;
  logic [10:0]  cor_index;
  logic         cor_first;
  logic         cor_last;
  logic         cor_start;
  logic [7:0]   cor_start_pulse;
  logic [8:0]   cor_start_length;
  logic [8:0]   cor_start_stride;
  logic [16:2]  cor_start_stride_sq;
  logic         cor_end;
  logic [7:0]   cor_end_pulse;
  logic [11:0]  cor_end_samples;
  logic [1:0]   cor_end_flags;
  logic         config_error_set;
  logic         marker_error_set;
  logic         pulse_ended;
  logic         ref_done;
  logic [31:0]  ref_rdata;
  logic [15:0]  ref_i;
  logic [15:0]  ref_q;

  logic [7:0]   p0_select;
  logic [7:0]   p1_select;
  logic [7:0]   forward;

  pca_input #(
    .ACC_COUNT (16)
  ) u_input (
    .clk                 (clk),
    .clk_rst             (clk_rst),
    .scan_en             (scan_en),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .cfg_enable          (cfg_enable),
    .cfg_length          (cfg_length),
    .cfg_stride          (cfg_stride),
    .cfg_stride_sq       (cfg_stride_sq),
    .rd_valid            (rd_valid),
    .rd_index            (rd_index),
    .cor_valid           (cor_valid),
    .cor_i               (cor_i),
    .cor_q               (cor_q),
    .cor_index           (cor_index),
    .cor_first           (cor_first),
    .cor_last            (cor_last),
    .cor_start           (cor_start),
    .cor_start_pulse     (cor_start_pulse),
    .cor_start_length    (cor_start_length),
    .cor_start_stride    (cor_start_stride),
    .cor_start_stride_sq (cor_start_stride_sq),
    .cor_end             (cor_end),
    .cor_end_pulse       (cor_end_pulse),
    .cor_end_samples     (cor_end_samples),
    .cor_end_flags       (cor_end_flags),
    .config_error_set    (config_error_set),
    .marker_error_set    (marker_error_set),
    .pulse_ended         (pulse_ended)
  );

  pca_ref_store u_store (
    .clk       (clk),
    .clk_rst   (clk_rst),
    .scan_en   (scan_en),
    .rd_valid  (rd_valid),
    .rd_index  (rd_index),
    .ref_req   (ref_req),
    .ref_write (ref_write),
    .ref_addr  (ref_addr),
    .ref_wdata (ref_wdata),
    .ref_done  (ref_done),
    .ref_rdata (ref_rdata),
    .ref_i     (ref_i),
    .ref_q     (ref_q)
  );

  // Probe the macro selects of every bank
  for (genvar b = 0; b < 8; b++) begin : g_probe
    assign p0_select[b] = u_store.g_bank[b].u_bank.p0_select;
    assign p1_select[b] = u_store.g_bank[b].u_bank.p1_select;
    assign forward[b] = u_store.g_bank[b].u_bank.forward_pending;
  end

  // Check both clock pins of every macro, pin 2b + port
  int closed_writes [16];
  int closed_reads [16];
  int closed_in_reset [16];
  int reset_clocks [16];
  int clocks [16];
  int writes;
  int port0_reads;
  int port1_reads;
  int in_reset;

  for (genvar b = 0; b < 8; b++) begin : g_macro_check
    macro_clock_check #(
      .NAME ($sformatf("bank %0d clk0", b))
    ) u_port0 (
      .clk             (clk),
      .reset           (clk_rst),
      .macro_clk       (u_store.g_bank[b].u_bank.u_sram.u_macro.clk0),
      .csb             (u_store.g_bank[b].u_bank.u_sram.u_macro.csb0),
      .web             (u_store.g_bank[b].u_bank.u_sram.u_macro.web0),
      .closed_writes   (closed_writes[2 * b]),
      .closed_reads    (closed_reads[2 * b]),
      .closed_in_reset (closed_in_reset[2 * b]),
      .reset_clocks    (reset_clocks[2 * b]),
      .clocks          (clocks[2 * b])
    );

    macro_clock_check #(
      .NAME ($sformatf("bank %0d clk1", b))
    ) u_port1 (
      .clk             (clk),
      .reset           (clk_rst),
      .macro_clk       (u_store.g_bank[b].u_bank.u_sram.u_macro.clk1),
      .csb             (u_store.g_bank[b].u_bank.u_sram.u_macro.csb1),
      .web             (1'b1),
      .closed_writes   (closed_writes[2 * b + 1]),
      .closed_reads    (closed_reads[2 * b + 1]),
      .closed_in_reset (closed_in_reset[2 * b + 1]),
      .reset_clocks    (reset_clocks[2 * b + 1]),
      .clocks          (clocks[2 * b + 1])
    );
  end

  // Drive one stimulus word
  task automatic drive(input logic [127:0] value);
    s_axis_tvalid = value[0];
    s_axis_tuser = value[2:1];
    s_axis_tdata = value[34:3];
    cfg_enable = value[35];
    cfg_length = value[44:36];
    cfg_stride = value[53:45];
    cfg_stride_sq = value[70:56];
    clk_rst = value[71];
    ref_req = value[72];
    ref_write = value[73];
    ref_addr = value[84:74];
    ref_wdata = value[116:85];
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_file))
      $fatal(1, "no +stim file");
    if (!$value$plusargs("trace=%s", trace_file))
      $fatal(1, "no +trace file");
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles count");

    $readmemh(stim_file, stim, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    $display("front bench: %0d cycles from %s", cycles, stim_file);

    scan_en = 1'b0;
    clk = 1'b0;
    drive(stim[0]);

    // Run one stimulus word per clock and trace after each edge
    for (cycle = 0; cycle < cycles; cycle++) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      $fwrite(trace, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
              cycle, rd_valid, rd_index,
              cor_valid, cor_i, cor_q, cor_index, cor_first, cor_last,
              cor_start, cor_start_pulse, cor_start_length, cor_start_stride, cor_start_stride_sq,
              cor_end, cor_end_pulse, cor_end_samples, cor_end_flags,
              config_error_set, marker_error_set, pulse_ended,
              ref_i, ref_q, ref_done, ref_rdata,
              p0_select, p1_select, forward, clk_rst);
      if (cycle % 20000 == 0)
        $display("front bench: cycle %0d", cycle);
      if (cycle + 1 < cycles)
        drive(stim[cycle + 1]);
    end

    $fclose(trace);

    // Report the macro clock checks
    writes = 0;
    port0_reads = 0;
    port1_reads = 0;
    in_reset = 0;
    for (int b = 0; b < 8; b++) begin
      writes += closed_writes[2 * b];
      port0_reads += closed_reads[2 * b];
      port1_reads += closed_reads[2 * b + 1];
      in_reset += closed_in_reset[2 * b] + closed_in_reset[2 * b + 1];
    end
    $display("front bench: macro clocks at 16 pins over %0d clocks: %0d writes and %0d reads on port 0, %0d reads on port 1, each closed one clock later (%0d in reset), and an edge at every pin in %0d clocks in reset",
             clocks[0], writes, port0_reads, port1_reads, in_reset, reset_clocks[0]);
    $display("front bench: done");
    $finish;
  end

endmodule
