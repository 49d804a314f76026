// Block against a mutant

// Accesses of one SRAM in both blocks
// Both sides may take the same read word when they read the same address, since the proof also shows that they write
// the same words. A read of the word that port 0 writes at the same edge stays free.
module sram_pair (
  input  logic        clk,
  input  logic        a_csb0,
  input  logic        a_web0,
  input  logic [7:0]  a_addr0,
  input  logic [31:0] a_din0,
  input  logic        a_csb1,
  input  logic [7:0]  a_addr1,
  input  logic        b_csb0,
  input  logic        b_web0,
  input  logic [7:0]  b_addr0,
  input  logic [31:0] b_din0,
  input  logic        b_csb1,
  input  logic [7:0]  b_addr1,
  output logic        shared0,
  output logic        shared1
);

  // Note each access at the edge that the macro takes it
  logic        a_read0 = 1'b0;
  logic        a_write0 = 1'b0;
  logic [7:0]  a_address0 = 8'd0;
  logic [31:0] a_data0 = 32'd0;
  logic        a_read1 = 1'b0;
  logic [7:0]  a_address1 = 8'd0;
  logic        b_read0 = 1'b0;
  logic        b_write0 = 1'b0;
  logic [7:0]  b_address0 = 8'd0;
  logic [31:0] b_data0 = 32'd0;
  logic        b_read1 = 1'b0;
  logic [7:0]  b_address1 = 8'd0;

  always @(posedge clk) begin
    a_read0 <= !a_csb0 && a_web0;
    a_write0 <= !a_csb0 && !a_web0;
    a_address0 <= a_addr0;
    a_data0 <= a_din0;
    a_read1 <= !a_csb1;
    a_address1 <= a_addr1;
    b_read0 <= !b_csb0 && b_web0;
    b_write0 <= !b_csb0 && !b_web0;
    b_address0 <= b_addr0;
    b_data0 <= b_din0;
    b_read1 <= !b_csb1;
    b_address1 <= b_addr1;
  end

  // Show that both sides write the same words
  always @* begin
    assert(a_write0 == b_write0);
    assert(!a_write0 || (a_address0 == b_address0 && a_data0 == b_data0));
  end

  // Say when both sides read the same word
  assign shared0 = a_read0 && b_read0 && a_address0 == b_address0;
  assign shared1 = a_read1 && b_read1 && a_address1 == b_address1 && !(a_write0 && a_address0 == a_address1);

endmodule

// Both blocks on the same inputs
module block_equivalence;

  // Step the sample clock at every second global step
  (* gclk *) logic global_clock;
  logic clk = 1'b0;

  always @(posedge global_clock)
    clk <= !clk;

  // Pass a free choice of sample clock edges to the ring clock
  // The ring clock is asynchronous, so every order of the two clocks' edges must be allowed. Edges on a common grid
  // give every order in which edges of the two clocks are taken, and the ring clock is the slower one.
  logic ring_clk;
  logic ring_step;

  sky130_fd_sc_hd__sdlclkp_1 u_ring_clock (
    .CLK  (clk),
    .GATE (ring_step),
    .SCE  (1'b0),
    .GCLK (ring_clk)
  );

  // Free inputs, changed at the edges of their clocks
  logic        free_rst_n;
  logic        free_ring_rst_n;
  logic        free_test_mode;
  logic        free_s_axis_tvalid;
  logic [31:0] free_s_axis_tdata;
  logic [1:0]  free_s_axis_tuser;
  logic        free_m_axis_tready;
  logic        free_ring_in_valid;
  logic [7:0]  free_ring_in_data;

  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [31:0] s_axis_tdata = 32'd0;
  logic [1:0]  s_axis_tuser = 2'd0;
  logic        m_axis_tready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;

  always @(posedge clk) begin
    rst_n <= free_rst_n;
    test_mode <= free_test_mode;
    s_axis_tvalid <= free_s_axis_tvalid;
    s_axis_tdata <= free_s_axis_tdata;
    s_axis_tuser <= free_s_axis_tuser;
    m_axis_tready <= free_m_axis_tready;
  end

  always @(posedge ring_clk) begin
    ring_rst_n <= free_ring_rst_n;
    ring_in_valid <= free_ring_in_valid;
    ring_in_data <= free_ring_in_data;
  end

  // Hold the scan enable low, as in functional use
  logic       scan_en;
  logic [7:0] scan_in;

  assign scan_en = 1'b0;
  assign scan_in = 8'd0;

  // Original and mutant
  logic        a_m_axis_tvalid;
  logic [63:0] a_m_axis_tdata;
  logic        a_m_axis_tlast;
  logic        a_ring_out_valid;
  logic [7:0]  a_ring_out_data;
  logic [7:0]  a_scan_out;
  logic        b_m_axis_tvalid;
  logic [63:0] b_m_axis_tdata;
  logic        b_m_axis_tlast;
  logic        b_ring_out_valid;
  logic [7:0]  b_ring_out_data;
  logic [7:0]  b_scan_out;

  pca dut_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (a_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (a_m_axis_tdata),
    .m_axis_tlast   (a_m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (a_ring_out_valid),
    .ring_out_data  (a_ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (a_scan_out)
  );

  pca_mutant dut_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (b_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (b_m_axis_tdata),
    .m_axis_tlast   (b_m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (b_ring_out_valid),
    .ring_out_data  (b_ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (b_scan_out)
  );

  // Compare every output at every step
  always @* begin
    assert(a_m_axis_tvalid == b_m_axis_tvalid);
    assert(a_m_axis_tdata == b_m_axis_tdata);
    assert(a_m_axis_tlast == b_m_axis_tlast);
    assert(a_ring_out_valid == b_ring_out_valid);
    assert(a_ring_out_data == b_ring_out_data);
    assert(a_scan_out == b_scan_out);
  end

  // Pair the reference banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_reference
    logic        shared0;
    logic        shared1;
    logic [31:0] free_dout0;
    logic [31:0] free_dout1;

    sram_pair u_pair (
      .clk     (clk),
      .a_csb0  (dut_a.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.csb0),
      .a_web0  (dut_a.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.web0),
      .a_addr0 (dut_a.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.addr0),
      .a_din0  (dut_a.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.din0),
      .a_csb1  (dut_a.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.csb1),
      .a_addr1 (dut_a.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.addr1),
      .b_csb0  (dut_b.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.csb0),
      .b_web0  (dut_b.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.web0),
      .b_addr0 (dut_b.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.addr0),
      .b_din0  (dut_b.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.din0),
      .b_csb1  (dut_b.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.csb1),
      .b_addr1 (dut_b.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.addr1),
      .shared0 (shared0),
      .shared1 (shared1)
    );

    // Give the mutant the original's word when both read the same word
    assign dut_b.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.dout0 =
      shared0 ? dut_a.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.dout0 : free_dout0;
    assign dut_b.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.dout1 =
      shared1 ? dut_a.u_ref_store.g_bank[bank].u_bank.u_sram.u_macro.dout1 : free_dout1;
  end

  // Pair the statistics banks, giving the mutant the original's word as above
  logic        phase_shared0;
  logic [31:0] phase_free_dout0;

  sram_pair u_phase_pair (
    .clk     (clk),
    .a_csb0  (dut_a.u_stats.u_sram_phase.u_macro.csb0),
    .a_web0  (dut_a.u_stats.u_sram_phase.u_macro.web0),
    .a_addr0 (dut_a.u_stats.u_sram_phase.u_macro.addr0),
    .a_din0  (dut_a.u_stats.u_sram_phase.u_macro.din0),
    .a_csb1  (dut_a.u_stats.u_sram_phase.u_macro.csb1),
    .a_addr1 (dut_a.u_stats.u_sram_phase.u_macro.addr1),
    .b_csb0  (dut_b.u_stats.u_sram_phase.u_macro.csb0),
    .b_web0  (dut_b.u_stats.u_sram_phase.u_macro.web0),
    .b_addr0 (dut_b.u_stats.u_sram_phase.u_macro.addr0),
    .b_din0  (dut_b.u_stats.u_sram_phase.u_macro.din0),
    .b_csb1  (dut_b.u_stats.u_sram_phase.u_macro.csb1),
    .b_addr1 (dut_b.u_stats.u_sram_phase.u_macro.addr1),
    .shared0 (phase_shared0),
    .shared1 ()
  );

  assign dut_b.u_stats.u_sram_phase.u_macro.dout0 = phase_shared0 ? dut_a.u_stats.u_sram_phase.u_macro.dout0 :
                                                       phase_free_dout0;

  logic        amplitude_shared0;
  logic [31:0] amplitude_free_dout0;

  sram_pair u_amplitude_pair (
    .clk     (clk),
    .a_csb0  (dut_a.u_stats.u_sram_amplitude.u_macro.csb0),
    .a_web0  (dut_a.u_stats.u_sram_amplitude.u_macro.web0),
    .a_addr0 (dut_a.u_stats.u_sram_amplitude.u_macro.addr0),
    .a_din0  (dut_a.u_stats.u_sram_amplitude.u_macro.din0),
    .a_csb1  (dut_a.u_stats.u_sram_amplitude.u_macro.csb1),
    .a_addr1 (dut_a.u_stats.u_sram_amplitude.u_macro.addr1),
    .b_csb0  (dut_b.u_stats.u_sram_amplitude.u_macro.csb0),
    .b_web0  (dut_b.u_stats.u_sram_amplitude.u_macro.web0),
    .b_addr0 (dut_b.u_stats.u_sram_amplitude.u_macro.addr0),
    .b_din0  (dut_b.u_stats.u_sram_amplitude.u_macro.din0),
    .b_csb1  (dut_b.u_stats.u_sram_amplitude.u_macro.csb1),
    .b_addr1 (dut_b.u_stats.u_sram_amplitude.u_macro.addr1),
    .shared0 (amplitude_shared0),
    .shared1 ()
  );

  assign dut_b.u_stats.u_sram_amplitude.u_macro.dout0 = amplitude_shared0 ? dut_a.u_stats.u_sram_amplitude.u_macro.dout0 :
                                                       amplitude_free_dout0;

endmodule
