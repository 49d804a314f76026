  // Invariants of the window bank pair of release 2.0, for the mutant that keeps an accumulator active across a pulse start
  // These are the invariants of release 1.x's pair, with 2.0's split sums. Each accumulator registers its own copies
  // of load, one for each half of each sum, and a sum is its halves with the carry that is still pending.
  // The mutant's extra active accumulators, the stale ones, are the ones that this pulse has not loaded yet, and a
  // window finishes only on an accumulator that this pulse has loaded. So a stale accumulator is loaded again before
  // any window that it serves finishes.
  localparam int POINTER_BITS = $clog2(ACC_COUNT);

  // Measure the distances to the next start and the next finish in samples
  // A countdown of 0 waits 512 samples, as does a stride of 0. The finish of window k follows its start by a fixed
  // distance of 1 to 512 samples, so the next finish lies that distance, less the stride for each open window, beyond
  // the next start. Before the first pulse after a reset both countdowns run together and the distance is 0.
  int start_distance;
  int finish_distance;
  int stride_samples;
  int open_windows;
  int offset;

  assign start_distance = u_a.start_countdown == 9'd0 ? 512 : int'(u_a.start_countdown);
  assign finish_distance = u_a.finish_countdown == 9'd0 ? 512 : int'(u_a.finish_countdown);
  assign stride_samples = u_a.stride == 9'd0 ? 512 : int'(u_a.stride);
  assign open_windows = int'(u_a.start_count) - int'(u_a.finish_count);
  assign offset = finish_distance + open_windows * stride_samples - start_distance;

  // Note the accumulators that this pulse has not loaded
  logic [ACC_COUNT-1:0] unloaded;
  logic [ACC_COUNT-1:0] stale;

  always @* begin
    for (int k = 0; k < ACC_COUNT; k++)
      unloaded[k] = u_a.start_count < 8'(ACC_COUNT) && 8'(k) >= u_a.start_count;
  end

  assign stale = u_b.active & ~u_a.active;

  // Take the registered load from the accumulators' own copies
  logic [ACC_COUNT-1:0] load_1;

  for (genvar k = 0; k < ACC_COUNT; k++) begin : g_load
    assign load_1[k] = u_a.g_acc[k].u_acc.restart_re_low;
  end

  // Follow each accumulator whose sums may differ, until a load starts it again in both
  logic [ACC_COUNT-1:0] differs = '0;

  always @(posedge clk) begin
    for (int k = 0; k < ACC_COUNT; k++) begin
      if (u_a.enable_1[k] != u_b.enable_1[k])
        differs[k] <= 1'b1;
      else if (u_a.enable_1[k] && load_1[k])
        differs[k] <= 1'b0;
    end
  end

  always @* begin
    // Show that the controls of the pair agree, the active flags aside
    assert(u_a.length == u_b.length && u_a.stride == u_b.stride);
    assert(u_a.start_countdown == u_b.start_countdown && u_a.finish_countdown == u_b.finish_countdown);
    assert(u_a.start_count == u_b.start_count && u_a.finish_count == u_b.finish_count);
    assert(u_a.start_pointer == u_b.start_pointer && u_a.finish_pointer == u_b.finish_pointer);
    assert(u_a.finish_1 == u_b.finish_1 && u_a.finish_2 == u_b.finish_2);
    assert(u_a.finish_select_1 == u_b.finish_select_1);
    assert(u_a.select_re_2 == u_b.select_re_2);

    // Show that the copies of each select agree
    assert(u_a.select_im_2 == u_a.select_re_2 && u_a.select_es_2 == u_a.select_re_2);
    assert(u_a.select_er_2 == u_a.select_re_2);
    assert(u_b.select_im_2 == u_b.select_re_2 && u_b.select_es_2 == u_b.select_re_2);
    assert(u_b.select_er_2 == u_b.select_re_2);
    assert(u_a.position_1 == u_b.position_1 && u_a.position_2 == u_b.position_2);
    assert(u_a.sample_re == u_b.sample_re && u_a.sample_im == u_b.sample_im);
    assert(u_a.sample_es == u_b.sample_es && u_a.sample_er == u_b.sample_er);

    // Show the order of starts and finishes
    assert(u_a.start_pointer == u_a.start_count[POINTER_BITS-1:0]);
    assert(u_a.finish_pointer == u_a.finish_count[POINTER_BITS-1:0]);
    assert(u_a.finish_count <= u_a.start_count);
    assert(u_a.start_count <= 8'd128);
    assert(u_a.start_count[7] || (offset >= 0 && offset <= 512));
    assert(u_a.start_count[7] || offset != 0 || (open_windows == 0 && start_distance == finish_distance));

    // Show where the pair differs
    assert((u_a.active & ~u_b.active) == '0);
    for (int k = 0; k < ACC_COUNT; k++) begin
      assert(!stale[k] || unloaded[k]);
      assert(!differs[k] || unloaded[k] || load_1[k]);

      // Follow a finish to the sums that it selects two clocks later
      assert(!u_a.finish_select[k] || !unloaded[k] || u_a.load[k]);
      // A reset drops the finish, whose select then goes unused.
      assert(!(u_a.finish_1 && u_a.finish_select_1[k]) || !differs[k] || load_1[k]);
      assert(!(u_a.finish_2 && u_a.select_re_2[k]) || !differs[k]);
    end
  end

  // Show that the copies of load agree in each accumulator and across the pair
  for (genvar k = 0; k < ACC_COUNT; k++) begin : g_restart
    always @* begin
      assert(u_b.g_acc[k].u_acc.restart_re_low == load_1[k]);
      assert(u_a.g_acc[k].u_acc.restart_re_high == load_1[k] && u_b.g_acc[k].u_acc.restart_re_high == load_1[k]);
      assert(u_a.g_acc[k].u_acc.restart_im_low == load_1[k] && u_b.g_acc[k].u_acc.restart_im_low == load_1[k]);
      assert(u_a.g_acc[k].u_acc.restart_im_high == load_1[k] && u_b.g_acc[k].u_acc.restart_im_high == load_1[k]);
      assert(u_a.g_acc[k].u_acc.restart_es_low == load_1[k] && u_b.g_acc[k].u_acc.restart_es_low == load_1[k]);
      assert(u_a.g_acc[k].u_acc.restart_es_high == load_1[k] && u_b.g_acc[k].u_acc.restart_es_high == load_1[k]);
      assert(u_a.g_acc[k].u_acc.restart_er_low == load_1[k] && u_b.g_acc[k].u_acc.restart_er_low == load_1[k]);
      assert(u_a.g_acc[k].u_acc.restart_er_high == load_1[k] && u_b.g_acc[k].u_acc.restart_er_high == load_1[k]);
    end
  end

  // Show that the sums and their pending carries agree where no difference is followed
  for (genvar k = 0; k < ACC_COUNT; k++) begin : g_sums
    always @* begin
      if (!differs[k]) begin
        assert(u_a.g_acc[k].u_acc.sum_re == u_b.g_acc[k].u_acc.sum_re);
        assert(u_a.g_acc[k].u_acc.sum_im == u_b.g_acc[k].u_acc.sum_im);
        assert(u_a.g_acc[k].u_acc.sum_es == u_b.g_acc[k].u_acc.sum_es);
        assert(u_a.g_acc[k].u_acc.sum_er == u_b.g_acc[k].u_acc.sum_er);
        assert(u_a.g_acc[k].u_acc.carry_re == u_b.g_acc[k].u_acc.carry_re);
        assert(u_a.g_acc[k].u_acc.carry_im == u_b.g_acc[k].u_acc.carry_im);
        assert(u_a.g_acc[k].u_acc.carry_es == u_b.g_acc[k].u_acc.carry_es);
        assert(u_a.g_acc[k].u_acc.carry_er == u_b.g_acc[k].u_acc.carry_er);
      end
    end
  end
