  // Rules and invariants of the fit pair, for the mutant whose line update is not held in reset
  // The mutant may update the line in the first clock of a reset, so that its phase and frequency differ from the
  // design's until the next pulse start clears both. A window reaches the fit only after a start since the reset,
  // and at least 4 clocks after the last start, which the window start proof shows on the block. Its line update at
  // clock 12 then comes with the start's clear at clock 16, which wins, or after it.

  // Follow the pair's differences since the last reset
  // The line may differ until a start clears it, and the stride's product until the next stride load after that.
  logic dirty = 1'b0;
  logic started = 1'b0;
  logic product_stale = 1'b0;

  always @(posedge clk) begin
    dirty <= clk_rst || (dirty && !u_a.fit_start);
    started <= !clk_rst && (started || res_start);
    product_stale <= clk_rst || (product_stale && !(u_a.stride_load && !dirty));
  end

  // Take the rules of the fit's input
  always @* begin
    if (res_valid && !clk_rst)
      assume(started && !res_start && u_a.start_delay[3:1] == 3'd0);
  end

  // Line up the starts in flight, the last one being the output register
  logic [16:1] starts;

  assign starts = {u_a.fit_start, u_a.start_delay};

  always @* begin
    // Show that the loads follow the stage markers
    assert(u_a.step_load == u_a.stage[11] && u_a.line_load == u_a.stage[12]);
    assert(u_a.stride_load == u_a.stage[13] && u_a.prediction_load == u_a.stage[14]);
    assert(u_a.round_load == u_a.stage[15] && u_a.output_load == u_a.stage[15]);

    // Show that the mutant's extra line update comes only while the pair may differ
    assert(u_b.line_load == u_a.line_load || dirty);

    // Show that a start clears the line before any window since the reset uses it
    assert(!dirty || started || (u_a.stage == '0 && starts == '0));
    assert(!dirty || !started || starts != '0);
    assert(!(u_a.prediction_load && product_stale));

    // Show where the pair may differ
    assert(dirty || (u_a.phase == u_b.phase && u_a.freq == u_b.freq));
    assert(product_stale || u_a.stride_freq == u_b.stride_freq);
    assert(u_a.prediction == u_b.prediction && u_a.prediction_rounded == u_b.prediction_rounded);
    assert(u_a.fit_phase == u_b.fit_phase && u_a.fit_freq == u_b.fit_freq);

    // Show that the unwrapped errors and the line's steps agree, which follow the rounded prediction
    assert(u_a.error == u_b.error && u_a.error_moment1 == u_b.error_moment1 && u_a.error_moment2 == u_b.error_moment2);
    assert(u_a.moment1_error_high == u_b.moment1_error_high && u_a.moment1_error_low == u_b.moment1_error_low);
    assert(u_a.moment2_error_high == u_b.moment2_error_high && u_a.moment2_error_low == u_b.moment2_error_low);
    assert(u_a.moment1_error == u_b.moment1_error && u_a.moment2_error == u_b.moment2_error);
    assert(u_a.phase_product == u_b.phase_product && u_a.freq_product == u_b.freq_product);
    assert(u_a.phase_step == u_b.phase_step && u_a.freq_step == u_b.freq_step);
  end

  // Show that a window in flight since the reset has a start at least 4 clocks ahead of it
  for (genvar i = 1; i < 16; i++) begin : g_window
    always @* begin
      if (i + 4 > 16)
        assert(!(dirty && u_a.stage[i]));
      else
        assert(!(dirty && u_a.stage[i]) || (starts >> (i + 3)) != '0);
    end
  end
