// Output unit testbench

`timescale 1ns/1ps

module result_out_tb;

  logic        clk = 1'b0;
  logic        clk_rst;
  logic        rst_n;
  logic        res_valid;
  logic [32:0] res_es;
  logic [40:0] res_er;
  logic        fit_valid;
  logic [6:0]  fit_position;
  logic [15:0] fit_measured;
  logic [11:0] fit_amplitude;
  logic [11:0] fit_residual;
  logic [31:0] fit_phase;
  logic [31:0] fit_freq;
  logic        fit_start;
  logic [7:0]  fit_start_pulse;
  logic [8:0]  fit_start_length;
  logic [8:0]  fit_start_stride;
  logic        fit_end;
  logic [7:0]  fit_end_pulse;
  logic [11:0] fit_end_samples;
  logic [7:0]  fit_end_windows;
  logic [1:0]  fit_end_flags;
  logic [31:0] fit_end_phase;
  logic [31:0] fit_end_freq;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        record_dropped_set;
  logic        drop_count_inc;

  int          stimulus;
  int          trace;
  int          cycle;
  int          next_fields;
  int          later_fields;
  longint      value [23];
  longint      next_line [23];
  longint      later_line [23];
  logic        release_due;
  logic        reset_before;
  string       stimulus_path;
  string       trace_path;

  pca_result_out dut (
    .clk                (clk),
    .clk_rst            (clk_rst),
`ifdef RELEASE_COPY
    .rst_n              (rst_n),
`endif
    .scan_en            (1'b0),
    .res_valid          (res_valid),
    .res_es             (res_es),
    .res_er             (res_er),
    .fit_valid          (fit_valid),
    .fit_position       (fit_position),
    .fit_measured       (fit_measured),
    .fit_amplitude      (fit_amplitude),
    .fit_residual       (fit_residual),
    .fit_phase          (fit_phase),
    .fit_freq           (fit_freq),
    .fit_start          (fit_start),
    .fit_start_pulse    (fit_start_pulse),
    .fit_start_length   (fit_start_length),
    .fit_start_stride   (fit_start_stride),
    .fit_end            (fit_end),
    .fit_end_pulse      (fit_end_pulse),
    .fit_end_samples    (fit_end_samples),
    .fit_end_windows    (fit_end_windows),
    .fit_end_flags      (fit_end_flags),
    .fit_end_phase      (fit_end_phase),
    .fit_end_freq       (fit_end_freq),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tlast       (m_axis_tlast),
    .record_dropped_set (record_dropped_set),
    .drop_count_inc     (drop_count_inc)
  );

  // Run the clock at 80 MHz
  always #6.25 clk = ~clk;

  // Read one stimulus line
  function automatic int read_line(output longint line [23]);
    int count;

    if ($feof(stimulus))
      return 0;
    count = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                    line[0], line[1], line[2], line[3], line[4], line[5], line[6], line[7], line[8], line[9],
                    line[10], line[11], line[12], line[13], line[14], line[15], line[16], line[17], line[18],
                    line[19], line[20], line[21], line[22]);
    return count;
  endfunction

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("trace=%s", trace_path))
      $fatal(1, "result_out_tb: give +stimulus= and +trace=");
    stimulus = $fopen(stimulus_path, "r");
    trace = $fopen(trace_path, "w");
    if (stimulus == 0 || trace == 0)
      $fatal(1, "result_out_tb: cannot open the stimulus or the trace");
    $display("result_out_tb: running %s", stimulus_path);

    clk_rst = 1'b1;
    rst_n = 1'b0;
    reset_before = 1'b0;
    res_valid = 1'b0;
    fit_valid = 1'b0;
    fit_start = 1'b0;
    fit_end = 1'b0;
    m_axis_tready = 1'b0;
    cycle = 0;

    // Apply one stimulus line per clock, between the edges
    // Two lines are read ahead, because the unit's own reset synchronizer must see rst_n rise two
    // clocks before the release that the reset column gives.
    next_fields = read_line(next_line);
    later_fields = read_line(later_line);
    while (next_fields == 23) begin
      value = next_line;
      next_line = later_line;
      next_fields = later_fields;
      later_fields = read_line(later_line);
      release_due = next_fields != 23 || !next_line[0][0] || later_fields != 23 || !later_line[0][0];
      @(negedge clk);

      // Pulse rst_n low at the start of a reset, and hold it low until two clocks before the release
      // The synchronizer then releases at the edge after the last reset clock, like clk_rst, and is
      // seen to withdraw m_axis_tvalid at once. After a reset of one clock it releases a clock late.
      if (value[0][0] && !reset_before) begin
        rst_n = 1'b0;
        #0.5;
      end
      rst_n = !value[0][0] || release_due;
      reset_before = value[0][0];

      // Drive the inputs of this clock
      clk_rst = value[0][0];
      fit_valid = value[1][0];
      fit_position = 7'(value[2]);
      fit_measured = 16'(value[3]);
      fit_amplitude = 12'(value[4]);
      fit_residual = 12'(value[5]);
      fit_phase = 32'(value[6]);
      fit_freq = 32'(value[7]);
      fit_start = value[8][0];
      fit_start_pulse = 8'(value[9]);
      fit_end = value[10][0];
      fit_end_pulse = 8'(value[11]);
      fit_end_samples = 12'(value[12]);
      fit_end_windows = 8'(value[13]);
      fit_end_flags = 2'(value[14]);
      fit_end_phase = 32'(value[15]);
      fit_end_freq = 32'(value[16]);
      m_axis_tready = value[17][0];
      res_valid = value[18][0];
      res_es = 33'(value[19]);
      res_er = 41'(value[20]);
      fit_start_length = 9'(value[21]);
      fit_start_stride = 9'(value[22]);
      #1;

      // Record the port of this clock
      if (clk_rst && m_axis_tvalid)
        $error("result_out_tb: beat presented in reset at clock %0d", cycle);
      if (m_axis_tlast && !m_axis_tvalid)
        $error("result_out_tb: last flag without a beat at clock %0d", cycle);
      if (!clk_rst && $isunknown({m_axis_tvalid, record_dropped_set, drop_count_inc}))
        $error("result_out_tb: unknown control output at clock %0d", cycle);
      if (record_dropped_set != drop_count_inc)
        $error("result_out_tb: drop outputs differ at clock %0d", cycle);
      if (m_axis_tvalid)
        $fwrite(trace, "B %0d %0d %0d %0d\n", cycle, m_axis_tready, m_axis_tdata, m_axis_tlast);
      if (record_dropped_set)
        $fwrite(trace, "D %0d\n", cycle);
      cycle++;
    end

    $fclose(stimulus);
    $fclose(trace);
    $display("result_out_tb: %0d clocks applied", cycle);
    $finish;
  end

endmodule
