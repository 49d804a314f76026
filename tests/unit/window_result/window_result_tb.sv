// Window result unit testbench

module window_result_tb;

  localparam int DEPTH = 1 << 19;

  logic clk;
  logic clk_rst;
  logic startup;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Load the stimulus and the expected beats
  logic [229:0] stimulus [DEPTH];
  logic [214:0] expected [DEPTH];
  string        folder;

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      $fatal(1, "window_result_tb: no +data folder");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
  end

  // Drive the inputs
  logic               beat_reset;
  logic               win_valid;
  logic [6:0]         win_position;
  logic signed [36:0] win_re;
  logic signed [36:0] win_im;
  logic [32:0]        win_es;
  logic [40:0]        win_er;
  logic               win_start;
  logic [7:0]         win_start_pulse;
  logic [8:0]         win_start_length;
  logic [8:0]         win_start_stride;
  logic [16:2]        win_start_stride_sq;
  logic               win_end;
  logic [7:0]         win_end_pulse;
  logic [11:0]        win_end_samples;
  logic [7:0]         win_end_windows;
  logic [1:0]         win_end_flags;
  logic [229:0]       beat;

  assign {win_end_flags, win_end_windows, win_end_samples, win_end_pulse, win_end, win_start_stride_sq,
          win_start_stride, win_start_length, win_start_pulse, win_start, win_er, win_es, win_im, win_re, win_position,
          win_valid, beat_reset} = beat;

  assign clk_rst = startup | beat_reset;

  // Connect the unit
  logic        res_valid;
  logic [6:0]  res_position;
  logic [15:0] res_phase;
  logic [11:0] res_amplitude;
  logic [32:0] res_es;
  logic [40:0] res_er;
  logic        res_start;
  logic [7:0]  res_start_pulse;
  logic [8:0]  res_start_length;
  logic [8:0]  res_start_stride;
  logic [16:2] res_start_stride_sq;
  logic        res_end;
  logic [7:0]  res_end_pulse;
  logic [11:0] res_end_samples;
  logic [7:0]  res_end_windows;
  logic [1:0]  res_end_flags;

  pca_window_result u_result (.*);

  // Pack the outputs as the stimulus script does, with idle fields zero
  logic [214:0] output_beat;
  int           cycle;

  always_comb begin
    output_beat = {
      res_end ? {res_end_flags, res_end_windows, res_end_samples, res_end_pulse} : 30'd0, res_end,
      res_start ? {res_start_stride_sq, res_start_stride, res_start_length, res_start_pulse} : 41'd0, res_start,
      res_valid ? {res_er, res_es, res_amplitude, res_phase, res_position} : 109'd0, res_valid,
      32'(cycle)};
  end

  // Run the stimulus and compare every beat in order, with its clock
  int clock_count;
  int beat_count;
  int beat_next;
  int errors;

  initial begin
    beat = '0;
    startup = 1'b1;
    errors = 0;
    beat_next = 1;
    cycle = -1;
    repeat (4) @(negedge clk);
    startup = 1'b0;
    clock_count = int'(stimulus[0]);
    beat_count = int'(expected[0]);
    $display("window_result_tb: %0d clocks, %0d output beats", clock_count, beat_count);

    for (cycle = 0; cycle < clock_count + 32; cycle++) begin
      @(negedge clk);
      beat = (cycle < clock_count) ? stimulus[cycle + 1] : '0;
      #1;
      if ($isunknown({res_valid, res_start, res_end})) begin
        errors++;
        $error("window_result_tb: unknown output control at clock %0d", cycle);
      end
      if (res_valid || res_start || res_end) begin
        if (beat_next > beat_count || output_beat !== expected[beat_next]) begin
          errors++;
          if (errors < 10) begin
            $error("window_result_tb: beat %0d at clock %0d is %h, expected %h", beat_next, cycle,
                   output_beat, expected[beat_next]);
          end
        end
        beat_next++;
      end
      if (cycle % 20000 == 0) begin
        $display("window_result_tb: clock %0d, %0d beats checked", cycle, beat_next - 1);
      end
    end

    // Check that nothing is missing
    if (beat_next != beat_count + 1) begin
      errors++;
      $error("window_result_tb: %0d of %0d beats seen", beat_next - 1, beat_count);
    end

    if (errors == 0) begin
      $display("window_result_tb: PASS, %0d beats", beat_count);
    end else begin
      $display("window_result_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
