// Frequency fit unit testbench

module freq_fit_tb;

  localparam int DEPTH = 1 << 18;
  localparam int LATENCY = 16;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Load the stimulus and the expected outputs
  logic [127:0] stimulus [DEPTH];
  logic [255:0] expected [DEPTH];
  string        folder;

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      $fatal(1, "freq_fit_tb: no +data folder");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
  end

  // Unit under test
  logic        clk_rst;
  logic        res_valid;
  logic [6:0]  res_position;
  logic [15:0] res_phase;
  logic [11:0] res_amplitude;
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

  pca_freq_fit u_fit (.*);

  // Compare one field
  int errors = 0;
  int checks = 0;

  task automatic check(input string name, input int cycle, input logic [31:0] actual, input logic [31:0] wanted);
    checks++;
    if (actual !== wanted) begin
      errors++;
      if (errors <= 20)
        $display("freq_fit_tb: cycle %0d %s is %h, expected %h", cycle, name, actual, wanted);
    end
  endtask

  // Track the latency of every window by its stride
  int          pending_cycle [$];
  int          pending_stride [$];
  int          latency_min [2] = '{1000, 1000};
  int          latency_max [2] = '{0, 0};
  int          latency_count [2] = '{0, 0};
  int          windows_out = 0;
  int          starts_out = 0;
  int          ends_out = 0;

  task automatic note_latency(input int cycle);
    int start_cycle;
    int stride;
    int slot;
    if (pending_cycle.size() == 0) begin
      errors++;
      $display("freq_fit_tb: cycle %0d window out with none in flight", cycle);
      return;
    end
    start_cycle = pending_cycle.pop_front();
    stride = pending_stride.pop_front();
    slot = (stride == 16) ? 0 : ((stride == 256) ? 1 : -1);
    if (cycle - start_cycle != LATENCY) begin
      errors++;
      $display("freq_fit_tb: cycle %0d latency %0d", cycle, cycle - start_cycle);
    end
    if (slot >= 0) begin
      latency_count[slot]++;
      if (cycle - start_cycle < latency_min[slot])
        latency_min[slot] = cycle - start_cycle;
      if (cycle - start_cycle > latency_max[slot])
        latency_max[slot] = cycle - start_cycle;
    end
  endtask

  // Watch the state that the next window reads at its first clock
  // A window may follow at the minimum stride, 16 clocks later, so every update that a window makes to the
  // prediction or a mantissa must land within clocks 1 to 15 after it. Only a pulse start may change them
  // at any other time.
  localparam int READY_LAST = LATENCY - 1;

  logic [31:0]  prediction_seen;
  logic [47:0]  mantissas_seen;
  logic         start_seen = 1'b0;
  int           last_window = -1000;
  int           prediction_ready = -1;
  int           mantissas_ready = -1;
  int           minimum_stride_pairs = 0;

  task automatic note_change(input string name, input int cycle, inout int ready);
    int clock;
    clock = cycle - last_window - 1;
    if (clock < 1 || clock > READY_LAST) begin
      errors++;
      if (errors <= 20)
        $display("freq_fit_tb: cycle %0d %s changed at clock %0d after the window of cycle %0d, outside 1 to %0d",
                 cycle, name, clock, last_window, READY_LAST);
    end
    else if (clock > ready)
      ready = clock;
  endtask

  task automatic watch_state(input int cycle);
    logic [47:0] mantissas;
    mantissas = {u_fit.moment2_mantissa, u_fit.moment1_mantissa, u_fit.determinant_mantissa};
    if (cycle > 0 && !start_seen) begin
      if (u_fit.prediction !== prediction_seen)
        note_change("prediction", cycle, prediction_ready);
      if (mantissas !== mantissas_seen)
        note_change("a mantissa", cycle, mantissas_ready);
    end
    prediction_seen = u_fit.prediction;
    mantissas_seen = mantissas;
    start_seen = (fit_start === 1'b1);
  endtask

  // Drive at the falling edge and check the registered outputs there
  logic [127:0] word;
  logic [255:0] want;
  int           cycle;
  logic         done;

  initial begin
    clk_rst = 1'b1;
    res_valid = 1'b0;
    res_start = 1'b0;
    res_end = 1'b0;
    done = 1'b0;
    cycle = 0;
    $display("freq_fit_tb: running %s", folder);
    while (!done) begin
      @(negedge clk);
      word = stimulus[cycle];
      want = expected[cycle];
      if (word === 'x) begin
        $fatal(1, "freq_fit_tb: stimulus ends without a last marker at cycle %0d", cycle);
      end

      // Check the outputs of this clock
      watch_state(cycle);
      if (want[216]) begin
        check("fit_valid", cycle, 32'(fit_valid), 32'(want[0]));
        check("fit_start", cycle, 32'(fit_start), 32'(want[112]));
        check("fit_end", cycle, 32'(fit_end), 32'(want[121]));
      end
      if (want[0] && fit_valid === 1'b1) begin
        windows_out++;
        note_latency(cycle);
        check("fit_position", cycle, 32'(fit_position), 32'(want[7:1]));
        check("fit_measured", cycle, 32'(fit_measured), 32'(want[23:8]));
        check("fit_amplitude", cycle, 32'(fit_amplitude), 32'(want[35:24]));
        check("fit_residual", cycle, 32'(fit_residual), 32'(want[47:36]));
        check("fit_phase", cycle, fit_phase, want[79:48]);
        check("fit_freq", cycle, fit_freq, want[111:80]);
      end
      if (want[112] && fit_start === 1'b1) begin
        starts_out++;
        check("fit_start_pulse", cycle, 32'(fit_start_pulse), 32'(want[120:113]));
        check("fit_start_length", cycle, 32'(fit_start_length), 32'(want[225:217]));
        check("fit_start_stride", cycle, 32'(fit_start_stride), 32'(want[234:226]));
      end
      if (want[121] && fit_end === 1'b1) begin
        ends_out++;
        check("fit_end_pulse", cycle, 32'(fit_end_pulse), 32'(want[129:122]));
        check("fit_end_samples", cycle, 32'(fit_end_samples), 32'(want[141:130]));
        check("fit_end_windows", cycle, 32'(fit_end_windows), 32'(want[149:142]));
        check("fit_end_flags", cycle, 32'(fit_end_flags), 32'(want[151:150]));
        check("fit_end_phase", cycle, fit_end_phase, want[183:152]);
        check("fit_end_freq", cycle, fit_end_freq, want[215:184]);
      end

      // Apply the inputs of this clock
      clk_rst = word[0];
      res_valid = word[1];
      res_position = word[8:2];
      res_phase = word[24:9];
      res_amplitude = word[36:25];
      res_start = word[37];
      res_start_pulse = word[45:38];
      res_start_stride = word[54:46];
      res_start_stride_sq = word[71:57];
      res_start_length = word[121:113];
      res_end = word[72];
      res_end_pulse = word[80:73];
      res_end_samples = word[92:81];
      res_end_windows = word[100:93];
      res_end_flags = word[102:101];
      if (clk_rst) begin
        pending_cycle.delete();
        pending_stride.delete();
      end
      else if (res_valid) begin
        pending_cycle.push_back(cycle);
        pending_stride.push_back(int'(word[112:104]));
        if (cycle - last_window == LATENCY)
          minimum_stride_pairs++;
        last_window = cycle;
      end
      done = word[127];
      cycle++;
    end

    // Report
    $display("freq_fit_tb: %0d clocks, %0d windows, %0d starts, %0d ends, %0d field checks",
             cycle, windows_out, starts_out, ends_out, checks);
    $display("freq_fit_tb: latency at S = 16: %0d to %0d clocks over %0d windows",
             latency_min[0], latency_max[0], latency_count[0]);
    $display("freq_fit_tb: latency at S = 256: %0d to %0d clocks over %0d windows",
             latency_min[1], latency_max[1], latency_count[1]);
    if (latency_count[0] == 0 || latency_count[1] == 0) begin
      errors++;
      $display("freq_fit_tb: a stride of 16 or 256 was not measured");
    end
    $display("freq_fit_tb: prediction ready at clock %0d, mantissas at clock %0d, used at clock %0d by %0d windows at the minimum stride",
             prediction_ready, mantissas_ready, LATENCY, minimum_stride_pairs);
    if (minimum_stride_pairs == 0 || prediction_ready < 0 || mantissas_ready < 0) begin
      errors++;
      $display("freq_fit_tb: no window followed another at the minimum stride, or the state never changed");
    end
    if (errors == 0)
      $display("freq_fit_tb: PASS");
    else
      $display("freq_fit_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
