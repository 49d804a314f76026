// Statistics unit against a mutant

// One side of the comparison
// The statistics unit talks only to the register file, so the pair is compared at the register file's ports.
module stats_side (
  input  logic        clk,
  input  logic        clk_rst,
  input  logic        scan_en,
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_ack,
  output logic [1:0]  acc_status,
  output logic [31:0] acc_rdata,
  output logic        ref_req,
  output logic        ref_write,
  output logic [10:0] ref_addr,
  output logic [31:0] ref_wdata,
  input  logic        ref_done,
  input  logic [31:0] ref_rdata,
  output logic        cfg_enable,
  output logic [8:0]  cfg_length,
  output logic [8:0]  cfg_stride,
  output logic [16:2] cfg_stride_sq,
  input  logic        config_error_set,
  input  logic        marker_error_set,
  input  logic        pulse_ended,
  input  logic        record_dropped_set,
  input  logic        drop_count_inc,
  input  logic        fit_valid,
  input  logic [6:0]  fit_position,
  input  logic [11:0] fit_residual,
  input  logic [11:0] fit_amplitude,
  input  logic        fit_start,
  input  logic        fit_end
);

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

  pca_stats u_stats (.*);

  pca_regs u_regs (.*);

endmodule

// Both sides on the same inputs
module stats_equivalence;

  // Step the clock at every second global step
  (* gclk *) logic global_clock;
  logic clk = 1'b0;

  always @(posedge global_clock)
    clk <= !clk;

  // Free inputs, changed at the clock edge as flops would change them
  logic        free_clk_rst;
  logic        free_acc_req;
  logic        free_acc_write;
  logic [15:0] free_acc_addr;
  logic [31:0] free_acc_wdata;
  logic        free_ref_done;
  logic [31:0] free_ref_rdata;
  logic        free_config_error_set;
  logic        free_marker_error_set;
  logic        free_pulse_ended;
  logic        free_record_dropped_set;
  logic        free_drop_count_inc;
  logic        free_fit_valid;
  logic [6:0]  free_fit_position;
  logic [11:0] free_fit_residual;
  logic [11:0] free_fit_amplitude;
  logic        free_fit_start;
  logic        free_fit_end;

  logic        clk_rst = 1'b0;
  logic        acc_req = 1'b0;
  logic        acc_write = 1'b0;
  logic [15:0] acc_addr = 16'd0;
  logic [31:0] acc_wdata = 32'd0;
  logic        ref_done = 1'b0;
  logic [31:0] ref_rdata = 32'd0;
  logic        config_error_set = 1'b0;
  logic        marker_error_set = 1'b0;
  logic        pulse_ended = 1'b0;
  logic        record_dropped_set = 1'b0;
  logic        drop_count_inc = 1'b0;
  logic        fit_valid = 1'b0;
  logic [6:0]  fit_position = 7'd0;
  logic [11:0] fit_residual = 12'd0;
  logic [11:0] fit_amplitude = 12'd0;
  logic        fit_start = 1'b0;
  logic        fit_end = 1'b0;

  always @(posedge clk) begin
    clk_rst <= free_clk_rst;
    acc_req <= free_acc_req;
    acc_write <= free_acc_write;
    acc_addr <= free_acc_addr;
    acc_wdata <= free_acc_wdata;
    ref_done <= free_ref_done;
    ref_rdata <= free_ref_rdata;
    config_error_set <= free_config_error_set;
    marker_error_set <= free_marker_error_set;
    pulse_ended <= free_pulse_ended;
    record_dropped_set <= free_record_dropped_set;
    drop_count_inc <= free_drop_count_inc;
    fit_valid <= free_fit_valid;
    fit_position <= free_fit_position;
    fit_residual <= free_fit_residual;
    fit_amplitude <= free_fit_amplitude;
    fit_start <= free_fit_start;
    fit_end <= free_fit_end;
  end

  // Hold the scan enable low, as in functional use
  logic scan_en;

  assign scan_en = 1'b0;

  // Window results come at least 16 clocks apart and never in the 16 clocks after a reset
  // The window rate proof shows this of the design's own fit output. The count since a reset starts full, which
  // allows more than the design does in its first clocks.
  logic [4:0] valid_gap = 5'd0;
  logic [4:0] reset_gap = 5'd16;

  always @(posedge clk) begin
    valid_gap <= fit_valid ? 5'd0 : (valid_gap == 5'd16 ? 5'd16 : valid_gap + 5'd1);
    reset_gap <= clk_rst ? 5'd0 : (reset_gap == 5'd16 ? 5'd16 : reset_gap + 5'd1);
  end

  always @*
    if (fit_valid)
      assume(valid_gap >= 5'd15 && reset_gap >= 5'd15);

  // Give the mutant side a free window position in the clocks without a window result, where the fit's own copy differs
  logic [6:0] b_fit_position;
`ifdef POSITION_FREE
  logic [6:0] any_fit_position;

  assign b_fit_position = fit_valid ? fit_position : any_fit_position;
`else
  assign b_fit_position = fit_position;
`endif

  // Original and mutant
  logic        a_acc_ack;
  logic [1:0]  a_acc_status;
  logic [31:0] a_acc_rdata;
  logic        a_ref_req;
  logic        a_ref_write;
  logic [10:0] a_ref_addr;
  logic [31:0] a_ref_wdata;
  logic        a_cfg_enable;
  logic [8:0]  a_cfg_length;
  logic [8:0]  a_cfg_stride;
  logic [16:2] a_cfg_stride_sq;
  logic        b_acc_ack;
  logic [1:0]  b_acc_status;
  logic [31:0] b_acc_rdata;
  logic        b_ref_req;
  logic        b_ref_write;
  logic [10:0] b_ref_addr;
  logic [31:0] b_ref_wdata;
  logic        b_cfg_enable;
  logic [8:0]  b_cfg_length;
  logic [8:0]  b_cfg_stride;
  logic [16:2] b_cfg_stride_sq;

  stats_side side_a (
    .clk                (clk),
    .clk_rst            (clk_rst),
    .scan_en            (scan_en),
    .acc_req            (acc_req),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_ack            (a_acc_ack),
    .acc_status         (a_acc_status),
    .acc_rdata          (a_acc_rdata),
    .ref_req            (a_ref_req),
    .ref_write          (a_ref_write),
    .ref_addr           (a_ref_addr),
    .ref_wdata          (a_ref_wdata),
    .ref_done           (ref_done),
    .ref_rdata          (ref_rdata),
    .cfg_enable         (a_cfg_enable),
    .cfg_length         (a_cfg_length),
    .cfg_stride         (a_cfg_stride),
    .cfg_stride_sq      (a_cfg_stride_sq),
    .config_error_set   (config_error_set),
    .marker_error_set   (marker_error_set),
    .pulse_ended        (pulse_ended),
    .record_dropped_set (record_dropped_set),
    .drop_count_inc     (drop_count_inc),
    .fit_valid          (fit_valid),
    .fit_position       (fit_position),
    .fit_residual       (fit_residual),
    .fit_amplitude      (fit_amplitude),
    .fit_start          (fit_start),
    .fit_end            (fit_end)
  );

  stats_side_mutant side_b (
    .clk                (clk),
    .clk_rst            (clk_rst),
    .scan_en            (scan_en),
    .acc_req            (acc_req),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_ack            (b_acc_ack),
    .acc_status         (b_acc_status),
    .acc_rdata          (b_acc_rdata),
    .ref_req            (b_ref_req),
    .ref_write          (b_ref_write),
    .ref_addr           (b_ref_addr),
    .ref_wdata          (b_ref_wdata),
    .ref_done           (ref_done),
    .ref_rdata          (ref_rdata),
    .cfg_enable         (b_cfg_enable),
    .cfg_length         (b_cfg_length),
    .cfg_stride         (b_cfg_stride),
    .cfg_stride_sq      (b_cfg_stride_sq),
    .config_error_set   (config_error_set),
    .marker_error_set   (marker_error_set),
    .pulse_ended        (pulse_ended),
    .record_dropped_set (record_dropped_set),
    .drop_count_inc     (drop_count_inc),
    .fit_valid          (fit_valid),
    .fit_position       (b_fit_position),
    .fit_residual       (fit_residual),
    .fit_amplitude      (fit_amplitude),
    .fit_start          (fit_start),
    .fit_end            (fit_end)
  );

  // Compare every output in every clock
  always @* begin
    assert(a_acc_ack == b_acc_ack);
    assert(a_acc_status == b_acc_status);
    assert(a_acc_rdata == b_acc_rdata);
    assert(a_ref_req == b_ref_req);
    assert(a_ref_write == b_ref_write);
    assert(a_ref_addr == b_ref_addr);
    assert(a_ref_wdata == b_ref_wdata);
    assert(a_cfg_enable == b_cfg_enable);
    assert(a_cfg_length == b_cfg_length);
    assert(a_cfg_stride == b_cfg_stride);
    assert(a_cfg_stride_sq == b_cfg_stride_sq);
  end

  // Note each macro access at the edge that the macro takes it
  logic        a_phase_read = 1'b0;
  logic        a_phase_write = 1'b0;
  logic [7:0]  a_phase_addr = 8'd0;
  logic [31:0] a_phase_data = 32'd0;
  logic        b_phase_read = 1'b0;
  logic        b_phase_write = 1'b0;
  logic [7:0]  b_phase_addr = 8'd0;
  logic [31:0] b_phase_data = 32'd0;
  logic        a_amplitude_read = 1'b0;
  logic        a_amplitude_write = 1'b0;
  logic [7:0]  a_amplitude_addr = 8'd0;
  logic [31:0] a_amplitude_data = 32'd0;
  logic        b_amplitude_read = 1'b0;
  logic        b_amplitude_write = 1'b0;
  logic [7:0]  b_amplitude_addr = 8'd0;
  logic [31:0] b_amplitude_data = 32'd0;

  always @(posedge clk) begin
    a_phase_read <= !side_a.u_stats.u_sram_phase.u_macro.csb0 && side_a.u_stats.u_sram_phase.u_macro.web0;
    a_phase_write <= !side_a.u_stats.u_sram_phase.u_macro.csb0 && !side_a.u_stats.u_sram_phase.u_macro.web0;
    a_phase_addr <= side_a.u_stats.u_sram_phase.u_macro.addr0;
    a_phase_data <= side_a.u_stats.u_sram_phase.u_macro.din0;
    b_phase_read <= !side_b.u_stats.u_sram_phase.u_macro.csb0 && side_b.u_stats.u_sram_phase.u_macro.web0;
    b_phase_write <= !side_b.u_stats.u_sram_phase.u_macro.csb0 && !side_b.u_stats.u_sram_phase.u_macro.web0;
    b_phase_addr <= side_b.u_stats.u_sram_phase.u_macro.addr0;
    b_phase_data <= side_b.u_stats.u_sram_phase.u_macro.din0;
    a_amplitude_read <= !side_a.u_stats.u_sram_amplitude.u_macro.csb0 && side_a.u_stats.u_sram_amplitude.u_macro.web0;
    a_amplitude_write <= !side_a.u_stats.u_sram_amplitude.u_macro.csb0 && !side_a.u_stats.u_sram_amplitude.u_macro.web0;
    a_amplitude_addr <= side_a.u_stats.u_sram_amplitude.u_macro.addr0;
    a_amplitude_data <= side_a.u_stats.u_sram_amplitude.u_macro.din0;
    b_amplitude_read <= !side_b.u_stats.u_sram_amplitude.u_macro.csb0 && side_b.u_stats.u_sram_amplitude.u_macro.web0;
    b_amplitude_write <= !side_b.u_stats.u_sram_amplitude.u_macro.csb0 && !side_b.u_stats.u_sram_amplitude.u_macro.web0;
    b_amplitude_addr <= side_b.u_stats.u_sram_amplitude.u_macro.addr0;
    b_amplitude_data <= side_b.u_stats.u_sram_amplitude.u_macro.din0;
  end

`ifdef SAME_WRITES
  // Both sides write the same words, so their macros hold the same words
  always @* begin
    assert(a_phase_write == b_phase_write);
    assert(!a_phase_write || (a_phase_addr == b_phase_addr && a_phase_data == b_phase_data));
    assert(a_amplitude_write == b_amplitude_write);
    assert(!a_amplitude_write || (a_amplitude_addr == b_amplitude_addr && a_amplitude_data == b_amplitude_data));
  end

  logic [127:0] position_differs;

  assign position_differs = '0;
`else
  // Mark the positions whose words one side wrote differently
  // A mark clears when both sides write all four words of the position alike, which an update does in two clocks.
  logic [127:0] position_differs = '0;
  logic         value_alike = 1'b0;
  logic [6:0]   value_position = 7'd0;
  logic         phase_alike;
  logic         amplitude_alike;
  logic         both_alike;

  assign phase_alike = a_phase_write && b_phase_write && a_phase_addr == b_phase_addr && a_phase_data == b_phase_data;
  assign amplitude_alike = a_amplitude_write && b_amplitude_write && a_amplitude_addr == b_amplitude_addr &&
                           a_amplitude_data == b_amplitude_data;
  assign both_alike = phase_alike && amplitude_alike && a_phase_addr == a_amplitude_addr;

  always @(posedge clk) begin
    value_alike <= both_alike && !a_phase_addr[0];
    value_position <= a_phase_addr[7:1];
    if (both_alike && a_phase_addr[0] && value_alike && value_position == a_phase_addr[7:1]) begin
      position_differs[a_phase_addr[7:1]] <= 1'b0;
    end
    else begin
      if (a_phase_write && !phase_alike)
        position_differs[a_phase_addr[7:1]] <= 1'b1;
      if (b_phase_write && !phase_alike)
        position_differs[b_phase_addr[7:1]] <= 1'b1;
      if (a_amplitude_write && !amplitude_alike)
        position_differs[a_amplitude_addr[7:1]] <= 1'b1;
      if (b_amplitude_write && !amplitude_alike)
        position_differs[b_amplitude_addr[7:1]] <= 1'b1;
    end
  end

  // Keep the positions of the last eight window updates, whose words are being rewritten
  logic [7:0]      recent_update = 8'd0;
  logic [7:0][6:0] recent_position = '0;

  always @(posedge clk) begin
    recent_update <= {recent_update[6:0], side_a.u_stats.accumulate};
    recent_position <= {recent_position[6:0], fit_position};
  end

  // Show the invariants that carry the induction
  // A position that one side wrote differently is marked, or an update rewrites it now.
  // The steps of the read-modify-write follow the window result, and the extra steps of the mutant that this harness
  // serves, whose first step is set by a reset, follow the reset.
  always @* begin
    assert(side_a.u_stats.marks == side_b.u_stats.marks);
    for (int position = 0; position < 128; position++) begin
      if (position_differs[position]) begin
        assert(side_a.u_stats.marks[position] ||
               (recent_update[0] && recent_position[0] == 7'(position)) ||
               (recent_update[1] && recent_position[1] == 7'(position)) ||
               (recent_update[2] && recent_position[2] == 7'(position)) ||
               (recent_update[3] && recent_position[3] == 7'(position)) ||
               (recent_update[4] && recent_position[4] == 7'(position)) ||
               (recent_update[5] && recent_position[5] == 7'(position)) ||
               (recent_update[6] && recent_position[6] == 7'(position)) ||
               (recent_update[7] && recent_position[7] == 7'(position)));
      end
    end
    assert(!side_a.u_stats.job_read || valid_gap == 5'd0);
    assert(!side_a.u_stats.job_gap || valid_gap == 5'd1);
    assert(!side_a.u_stats.job_write_value || valid_gap == 5'd2);
    assert(!side_a.u_stats.job_write_square || valid_gap == 5'd3);
    assert(side_b.u_stats.job_read == (side_a.u_stats.job_read || reset_gap == 5'd0));
    assert(side_b.u_stats.job_gap == (side_a.u_stats.job_gap || reset_gap == 5'd1));
    assert(side_b.u_stats.job_write_value == (side_a.u_stats.job_write_value || reset_gap == 5'd2));
    assert(side_b.u_stats.job_write_square == (side_a.u_stats.job_write_square || reset_gap == 5'd3));
  end
`endif

  // Give both sides the same word when they read the same address of equal content
  // The original side's macros give free words. The mutant's macros give the same word, or a free word of their own.
  logic        phase_shared;
  logic        amplitude_shared;
  logic [31:0] free_b_phase;
  logic [31:0] free_b_amplitude;

  assign phase_shared = a_phase_read && b_phase_read && a_phase_addr == b_phase_addr && !position_differs[a_phase_addr[7:1]];
  assign amplitude_shared = a_amplitude_read && b_amplitude_read && a_amplitude_addr == b_amplitude_addr &&
                            !position_differs[a_amplitude_addr[7:1]];
  assign side_b.u_stats.u_sram_phase.u_macro.dout0 = phase_shared ? side_a.u_stats.u_sram_phase.u_macro.dout0 : free_b_phase;
  assign side_b.u_stats.u_sram_amplitude.u_macro.dout0 = amplitude_shared ? side_a.u_stats.u_sram_amplitude.u_macro.dout0 :
                                                         free_b_amplitude;

endmodule
