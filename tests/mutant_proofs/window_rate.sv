// Window result rate at the statistics unit

module window_rate;

  // Step the sample clock at every second global step
  (* gclk *) logic global_clock;
  logic clk = 1'b0;

  always @(posedge global_clock)
    clk <= !clk;

  // Free sample-side inputs, changed at the clock edge
  logic        free_rst_n;
  logic        free_test_mode;
  logic        free_s_axis_tvalid;
  logic [31:0] free_s_axis_tdata;
  logic [1:0]  free_s_axis_tuser;
  logic        free_m_axis_tready;

  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [31:0] s_axis_tdata = 32'd0;
  logic [1:0]  s_axis_tuser = 2'd0;
  logic        m_axis_tready = 1'b0;

  always @(posedge clk) begin
    rst_n <= free_rst_n;
    test_mode <= free_test_mode;
    s_axis_tvalid <= free_s_axis_tvalid;
    s_axis_tdata <= free_s_axis_tdata;
    s_axis_tuser <= free_s_axis_tuser;
    m_axis_tready <= free_m_axis_tready;
  end

  // Leave the ring still, since the script frees the register file's outputs
  logic       ring_clk;
  logic       ring_rst_n;
  logic       ring_in_valid;
  logic [7:0] ring_in_data;
  logic       scan_en;
  logic [7:0] scan_in;

  assign ring_clk = 1'b0;
  assign ring_rst_n = 1'b0;
  assign ring_in_valid = 1'b0;
  assign ring_in_data = 8'd0;
  assign scan_en = 1'b0;
  assign scan_in = 8'd0;

  pca dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (),
    .m_axis_tlast   (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (),
    .ring_out_data  (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       ()
  );

  // Count the clocks since the last window result and the last reset clock
  // The count at the fit's input starts again full at each reset, since a reset empties the fit.
  logic [4:0] valid_gap = 5'd0;
  logic [4:0] reset_gap = 5'd0;
  logic [4:0] result_gap = 5'd16;

  always @(posedge clk) begin
    valid_gap <= dut.fit_valid ? 5'd0 : (valid_gap == 5'd16 ? 5'd16 : valid_gap + 5'd1);
    reset_gap <= dut.clk_rst ? 5'd0 : (reset_gap == 5'd16 ? 5'd16 : reset_gap + 5'd1);
    result_gap <= dut.clk_rst ? 5'd16 : (dut.res_valid ? 5'd0 : (result_gap == 5'd16 ? 5'd16 : result_gap + 5'd1));
  end

`ifdef START_LEAD
  // Count the clocks since the last pulse start at the fit's input, and note a start since the last reset clock
  logic [2:0] start_gap = 3'd5;
  logic       started = 1'b0;

  always @(posedge clk) begin
    start_gap <= dut.res_start ? 3'd0 : (start_gap == 3'd5 ? 3'd5 : start_gap + 3'd1);
    started <= !dut.clk_rst && (started || dut.res_start);
  end

  // Show that a window result reaches the fit only after a pulse start since the reset, and 4 clocks or more after
  // the last start
  // A result can still come in the first clock of a reset, which the fit drops.
  always @* begin
    if (dut.res_valid && !dut.clk_rst) begin
      assert(started);
      assert(!dut.res_start && start_gap >= 3'd3);
    end
  end
`else
  // Show the rules that the equivalence proofs assume of their inputs
  // Window results keep their distance, at the fit's input too, and a pulse's shape reaches the window bank with its
  // first sample.
  always @* begin
    if (dut.fit_valid)
      assert(valid_gap >= 5'd15 && reset_gap >= 5'd15);
    if (dut.res_valid)
      assert(result_gap >= 5'd15);
    assert(dut.prod_start == (dut.prod_valid && dut.prod_first));
  end
`endif

endmodule
