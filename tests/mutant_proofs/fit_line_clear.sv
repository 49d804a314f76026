// Line clear after a reset in the fit

module fit_line_clear;

  // Step the sample clock at every second global step
  (* gclk *) logic global_clock;
  logic clk = 1'b0;

  always @(posedge global_clock)
    clk <= !clk;

  // Free inputs, changed at the clock edge
  logic free_clk_rst;
  logic free_res_valid;
  logic [6:0] free_res_position;
  logic [15:0] free_res_phase;
  logic [11:0] free_res_amplitude;
  logic free_res_start;
  logic [7:0] free_res_start_pulse;
  logic [8:0] free_res_start_length;
  logic [8:0] free_res_start_stride;
  logic [16:2] free_res_start_stride_sq;
  logic free_res_end;
  logic [7:0] free_res_end_pulse;
  logic [11:0] free_res_end_samples;
  logic [7:0] free_res_end_windows;
  logic [1:0] free_res_end_flags;

  logic clk_rst = '0;
  logic res_valid = '0;
  logic [6:0] res_position = '0;
  logic [15:0] res_phase = '0;
  logic [11:0] res_amplitude = '0;
  logic res_start = '0;
  logic [7:0] res_start_pulse = '0;
  logic [8:0] res_start_length = '0;
  logic [8:0] res_start_stride = '0;
  logic [16:2] res_start_stride_sq = '0;
  logic res_end = '0;
  logic [7:0] res_end_pulse = '0;
  logic [11:0] res_end_samples = '0;
  logic [7:0] res_end_windows = '0;
  logic [1:0] res_end_flags = '0;

  always @(posedge clk) begin
    clk_rst <= free_clk_rst;
    res_valid <= free_res_valid;
    res_position <= free_res_position;
    res_phase <= free_res_phase;
    res_amplitude <= free_res_amplitude;
    res_start <= free_res_start;
    res_start_pulse <= free_res_start_pulse;
    res_start_length <= free_res_start_length;
    res_start_stride <= free_res_start_stride;
    res_start_stride_sq <= free_res_start_stride_sq;
    res_end <= free_res_end;
    res_end_pulse <= free_res_end_pulse;
    res_end_samples <= free_res_end_samples;
    res_end_windows <= free_res_end_windows;
    res_end_flags <= free_res_end_flags;
  end

  logic fit_valid;
  logic [6:0] fit_position;
  logic [15:0] fit_measured;
  logic [11:0] fit_amplitude;
  logic [11:0] fit_residual;
  logic [31:0] fit_phase;
  logic [31:0] fit_freq;
  logic fit_start;
  logic [7:0] fit_start_pulse;
  logic [8:0] fit_start_length;
  logic [8:0] fit_start_stride;
  logic fit_end;
  logic [7:0] fit_end_pulse;
  logic [11:0] fit_end_samples;
  logic [7:0] fit_end_windows;
  logic [1:0] fit_end_flags;
  logic [31:0] fit_end_phase;
  logic [31:0] fit_end_freq;

  pca_freq_fit dut (
    .clk                 (clk),
    .clk_rst             (clk_rst),
    .res_valid           (res_valid),
    .res_position        (res_position),
    .res_phase           (res_phase),
    .res_amplitude       (res_amplitude),
    .res_start           (res_start),
    .res_start_pulse     (res_start_pulse),
    .res_start_length    (res_start_length),
    .res_start_stride    (res_start_stride),
    .res_start_stride_sq (res_start_stride_sq),
    .res_end             (res_end),
    .res_end_pulse       (res_end_pulse),
    .res_end_samples     (res_end_samples),
    .res_end_windows     (res_end_windows),
    .res_end_flags       (res_end_flags),
    .fit_valid           (fit_valid),
    .fit_position        (fit_position),
    .fit_measured        (fit_measured),
    .fit_amplitude       (fit_amplitude),
    .fit_residual        (fit_residual),
    .fit_phase           (fit_phase),
    .fit_freq            (fit_freq),
    .fit_start           (fit_start),
    .fit_start_pulse     (fit_start_pulse),
    .fit_start_length    (fit_start_length),
    .fit_start_stride    (fit_start_stride),
    .fit_end             (fit_end),
    .fit_end_pulse       (fit_end_pulse),
    .fit_end_samples     (fit_end_samples),
    .fit_end_windows     (fit_end_windows),
    .fit_end_flags       (fit_end_flags),
    .fit_end_phase       (fit_end_phase),
    .fit_end_freq        (fit_end_freq)
  );

  // Follow the line's stale values from each reset
  // The phase and frequency are stale from a reset clock until a pulse start clears them, and the stride's product
  // until the next stride load after that. A line update in the clock after a reset clock, which a mutant that does
  // not hold the line load in reset makes, writes only stale values, so no output can show it.
  logic stale = 1'b0;
  logic started = 1'b0;
  logic product_stale = 1'b0;

  always @(posedge clk) begin
    stale <= clk_rst || (stale && !dut.fit_start);
    started <= !clk_rst && (started || res_start);
    product_stale <= clk_rst || (product_stale && !(dut.stride_load && !stale));
  end

  // Take the rules of the fit's input that the window start proof shows on the block
  always @* begin
    if (res_valid && !clk_rst)
      assume(started && !res_start && dut.start_delay[3:1] == 3'd0);
  end

  // Line up the starts in flight, the last one being the output register
  logic [16:1] starts;

  assign starts = {dut.fit_start, dut.start_delay};

  // Show that no stale value is read
  // A start in the same clock wins over the line update, the prediction and the output load, so these may come then.
  always @* begin
    assert(!(stale && dut.stride_load));
    assert(!(stale && !dut.fit_start && (dut.line_load || dut.prediction_load || dut.output_load)));
    assert(!(product_stale && !dut.fit_start && dut.prediction_load));
  end

  // Show the invariants that carry the induction
  always @* begin
    assert(dut.step_load == dut.stage[11] && dut.line_load == dut.stage[12]);
    assert(dut.stride_load == dut.stage[13] && dut.prediction_load == dut.stage[14]);
    assert(dut.round_load == dut.stage[15] && dut.output_load == dut.stage[15]);
    assert(!stale || started || (dut.stage == '0 && starts == '0));
    assert(!stale || !started || starts != '0);
  end

  // Show that a window in flight since the reset has a start at least 4 clocks ahead of it
  for (genvar i = 1; i < 16; i++) begin : g_window
    always @* begin
      if (i + 4 > 16)
        assert(!(stale && dut.stage[i]));
      else
        assert(!(stale && dut.stage[i]) || (starts >> (i + 3)) != '0);
    end
  end

endmodule
