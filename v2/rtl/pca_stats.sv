// Release 2.1, the 100 MHz grade: Statistics unit

module pca_stats (
  input  logic        clk,
  input  logic        clk_rst,
  input  logic        scan_en,
  input  logic        fit_valid,
  input  logic [6:0]  fit_position,
  input  logic [11:0] fit_residual,
  input  logic [11:0] fit_amplitude,
  input  logic        fit_start,
  input  logic        fit_end,
  input  logic        stats_arm,
  input  logic [8:0]  stats_pulses,
  input  logic        stats_req,
  input  logic [8:0]  stats_addr,
  output logic        stats_done_ack,
  output logic [31:0] stats_rdata,
  output logic        stats_armed,
  output logic        stats_running,
  output logic        stats_done,
  output logic [8:0]  stats_count
);

  localparam logic [8:0] PULSE_LIMIT = 9'd256;

  logic         armed_now;
  logic         run_begin;
  logic         count_end;
  logic         run_finish;
  logic [8:0]   run_limit;
  logic         limit_gclk;
  logic         run_gclk;
  logic         accumulate;
  logic [127:0] marks;
  logic         marks_gclk;
  logic         marks_update;
  logic         job_first;
  logic [6:0]   job_position;
  logic         job_gclk;
  logic         job_read;
  logic         job_gap;
  logic         job_write_value;
  logic         job_write_square;
  logic         port_busy;
  logic         request_pending;
  logic [6:0]   mark_position;
  logic         mark_selected;
  logic         read_issue;
  logic         read_wait;
  logic         read_capture;
  logic         read_marked;
  logic         read_bank;
  logic         p0_select_phase;
  logic         p0_select_amplitude;
  logic         p0_closing_phase;
  logic         p0_closing_amplitude;
  logic         p0_write;
  logic [7:0]   p0_addr;
  logic         address_load;
  logic         address_gclk;
  logic         load_phase;
  logic         load_amplitude;
  logic [31:0]  rdata_phase;
  logic [31:0]  rdata_amplitude;
  logic [31:0]  data_phase;
  logic [31:0]  data_amplitude;
  logic [31:0]  wdata_phase;
  logic [31:0]  wdata_amplitude;
  logic [31:0]  unused_p1_phase;
  logic [31:0]  unused_p1_amplitude;
  logic         reference_load;
  logic         reference_gclk;
  logic [11:0]  run_reference;
  logic [11:0]  phase_value;

  // Order the events of one clock as window, end, arm, start
  assign accumulate = fit_valid & stats_running;
  assign count_end = fit_end & stats_running;
  assign run_finish = count_end & (stats_count + 9'd1 == run_limit);
  assign armed_now = stats_armed | stats_arm;
  assign run_begin = fit_start & armed_now;

  // Take the run length at the arm request
  pca_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (stats_arm),
    .test_enable (scan_en),
    .gclk        (limit_gclk)
  );

  always_ff @(posedge limit_gclk) begin
    if (stats_pulses == 9'd0 || stats_pulses > PULSE_LIMIT)
      run_limit <= PULSE_LIMIT;
    else
      run_limit <= stats_pulses;
  end

  // Track the run
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      stats_armed <= 1'b0;
    end
    else if (run_begin) begin
      stats_armed <= 1'b0;
    end
    else begin
      stats_armed <= armed_now;
    end
  end

  // Count the run's pulses on a gated clock
  // The run state and count load only in reset, at a run start and at a pulse end in a run.
  pca_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (clk_rst | run_begin | count_end),
    .test_enable (scan_en),
    .gclk        (run_gclk)
  );

  always_ff @(posedge run_gclk) begin
    if (clk_rst) begin
      stats_running <= 1'b0;
      stats_done <= 1'b0;
      stats_count <= 9'd0;
    end
    else if (run_begin) begin
      stats_running <= 1'b1;
      stats_done <= 1'b0;
      stats_count <= 9'd0;
    end
    else begin
      if (count_end)
        stats_count <= stats_count + 9'd1;
      if (run_finish) begin
        stats_running <= 1'b0;
        stats_done <= 1'b1;
      end
    end
  end

  // Mark every position at a run start, unmark at its first update
  assign marks_update = clk_rst | run_begin | accumulate;

  pca_clock_gate u_marks_gate (
    .clk         (clk),
    .enable      (marks_update),
    .test_enable (scan_en),
    .gclk        (marks_gclk)
  );

  always_ff @(posedge marks_gclk) begin
    for (int position = 0; position < 128; position++) begin
      marks[position] <= clk_rst | run_begin | (marks[position] & (fit_position != 7'(position)));
    end
  end

  // Capture the job of one window
  pca_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gclk        (job_gclk)
  );

  always_ff @(posedge job_gclk) begin
    job_first <= mark_selected;
    job_position <= fit_position;
  end

  // Share one mark selector between a new job and a ring read, which never meet
  assign mark_position = accumulate ? fit_position : stats_addr[7:1];
  assign mark_selected = marks[mark_position];

  // Step the read-modify-write, reads in clocks 1 and 2, writes in 4 and 5
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      job_read <= 1'b0;
      job_gap <= 1'b0;
      job_write_value <= 1'b0;
      job_write_square <= 1'b0;
    end
    else begin
      job_read <= accumulate;
      job_gap <= job_read;
      job_write_value <= job_gap;
      job_write_square <= job_write_value;
    end
  end

  // Keep ring reads off port 0 from the first read to the last write of a job
  assign port_busy = accumulate | job_read | job_gap | job_write_value | job_write_square;
  assign read_issue = request_pending & ~port_busy;

  // Hold a ring read until port 0 is free, the address staying held by the registers
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      request_pending <= 1'b0;
      read_wait <= 1'b0;
      read_capture <= 1'b0;
      stats_done_ack <= 1'b0;
    end
    else begin
      request_pending <= stats_req | (request_pending & port_busy);
      read_wait <= read_issue;
      read_capture <= read_wait;
      stats_done_ack <= read_capture;
    end
  end

  // Note the mark and bank of the ring read as it is issued
  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_marked <= mark_selected;
      read_bank <= stats_addr[8];
    end
  end

  // Drive the port-0 controls from flops only
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      p0_select_phase <= 1'b0;
      p0_select_amplitude <= 1'b0;
      p0_write <= 1'b0;
    end
    else begin
      p0_select_phase <= accumulate | job_read | job_write_value | job_write_square | (read_issue & ~stats_addr[8]);
      p0_select_amplitude <= accumulate | job_read | job_write_value | job_write_square | (read_issue & stats_addr[8]);
      p0_write <= job_write_value | job_write_square;
    end
  end

  assign address_load = accumulate | job_read | job_write_value | job_write_square | read_issue;

  pca_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gclk        (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    if (accumulate)
      p0_addr <= {fit_position, 1'b0};
    else if (job_read | job_write_square)
      p0_addr <= {job_position, 1'b1};
    else if (job_write_value)
      p0_addr <= {job_position, 1'b0};
    else
      p0_addr <= stats_addr[7:0];
  end

  // Load the read data register two clocks after a read
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      load_phase <= 1'b0;
      load_amplitude <= 1'b0;
    end
    else begin
      load_phase <= p0_select_phase & ~p0_write;
      load_amplitude <= p0_select_amplitude & ~p0_write;
    end
  end

  // Keep each bank's port-0 clock for the edge after an access
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      p0_closing_phase <= 1'b0;
      p0_closing_amplitude <= 1'b0;
    end
    else begin
      p0_closing_phase <= p0_select_phase;
      p0_closing_amplitude <= p0_select_amplitude;
    end
  end

  // Refer position 0 to the run's first window 0
  // Window 0's residual is its absolute phase, since the fit has no prediction at a pulse start. The first
  // update of position 0 in a run keeps that residual, and every update of position 0 then adds its
  // residual minus the kept one, modulo a full turn.
  assign reference_load = accumulate & (fit_position == 7'd0) & marks[0];

  pca_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (reference_load),
    .test_enable (scan_en),
    .gclk        (reference_gclk)
  );

  always_ff @(posedge reference_gclk) begin
    run_reference <= fit_residual;
  end

  always_comb begin
    if (fit_position != 7'd0)
      phase_value = fit_residual;
    else if (marks[0])
      phase_value = 12'd0;
    else
      phase_value = fit_residual - run_reference;
  end

  // Phase residual bank
  pca_sram_bank #(
    .PORT1_USED (1'b0)
  ) u_sram_phase (
    .clk        (clk),
    .clk_rst    (clk_rst),
    .scan_en    (scan_en),
    .p0_select  (p0_select_phase),
    .p0_closing (p0_closing_phase),
    .p0_write   (p0_write),
    .p0_addr    (p0_addr),
    .p0_wdata   (wdata_phase),
    .p0_rdata   (rdata_phase),
    .p1_select  (1'b0),
    .p1_closing (1'b0),
    .p1_addr    (8'd0),
    .p1_rdata   (unused_p1_phase)
  );

  pca_stats_lane #(
    .SIGNED_VALUE (1'b1)
  ) u_lane_phase (
    .clk          (clk),
    .scan_en      (scan_en),
    .capture      (accumulate),
    .square_value (job_read),
    .value_in     (phase_value),
    .first        (job_first),
    .load_data    (load_phase),
    .write_value  (job_write_value),
    .write_square (job_write_square),
    .p0_rdata     (rdata_phase),
    .data         (data_phase),
    .wdata        (wdata_phase)
  );

  // Amplitude bank
  pca_sram_bank #(
    .PORT1_USED (1'b0)
  ) u_sram_amplitude (
    .clk        (clk),
    .clk_rst    (clk_rst),
    .scan_en    (scan_en),
    .p0_select  (p0_select_amplitude),
    .p0_closing (p0_closing_amplitude),
    .p0_write   (p0_write),
    .p0_addr    (p0_addr),
    .p0_wdata   (wdata_amplitude),
    .p0_rdata   (rdata_amplitude),
    .p1_select  (1'b0),
    .p1_closing (1'b0),
    .p1_addr    (8'd0),
    .p1_rdata   (unused_p1_amplitude)
  );

  pca_stats_lane #(
    .SIGNED_VALUE (1'b0)
  ) u_lane_amplitude (
    .clk          (clk),
    .scan_en      (scan_en),
    .capture      (accumulate),
    .square_value (job_read),
    .value_in     (fit_amplitude),
    .first        (job_first),
    .load_data    (load_amplitude),
    .write_value  (job_write_value),
    .write_square (job_write_square),
    .p0_rdata     (rdata_amplitude),
    .data         (data_amplitude),
    .wdata        (wdata_amplitude)
  );

  // Return the word, or zero while its position is marked
  always_comb begin
    if (read_marked)
      stats_rdata = 32'd0;
    else if (read_bank)
      stats_rdata = data_amplitude;
    else
      stats_rdata = data_phase;
  end

endmodule
