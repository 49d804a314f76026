// Release 2.0, the 100 MHz grade: Pulse-to-pulse coherence analyzer
module pca #(
  parameter int ACC_COUNT = 8,
  parameter logic [7:0] NODE_ID = 8'h5A
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  input  logic [31:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic clk_rst;
  logic ring_rst;

  // Configuration and status
  logic        cfg_enable;
  logic [8:0]  cfg_length;
  logic [8:0]  cfg_stride;
  logic [16:2] cfg_stride_sq;
  logic        config_error_set;
  logic        marker_error_set;
  logic        pulse_ended;
  logic        record_dropped_set;
  logic        drop_count_inc;
  logic        stats_arm;
  logic [8:0]  stats_pulses;
  logic        stats_armed;
  logic        stats_running;
  logic        stats_done;
  logic [8:0]  stats_count;

  // Reference read
  logic        rd_valid;
  logic [10:0] rd_index;
  logic [15:0] ref_i;
  logic [15:0] ref_q;

  // Register access to the memories
  logic        ref_req;
  logic        ref_write;
  logic [10:0] ref_addr;
  logic [31:0] ref_wdata;
  logic        ref_done;
  logic [31:0] ref_rdata;
  logic        stats_req;
  logic [8:0]  stats_addr;
  logic        stats_done_ack;
  logic [31:0] stats_rdata;

  // Samples at the correlator
  logic        cor_valid;
  logic [11:0] cor_i;
  logic [11:0] cor_q;
  logic [10:0] cor_index;
  logic        cor_first;
  logic        cor_last;
  logic        cor_start;
  logic [7:0]  cor_start_pulse;
  logic [8:0]  cor_start_length;
  logic [8:0]  cor_start_stride;
  logic [16:2] cor_start_stride_sq;
  logic        cor_end;
  logic [7:0]  cor_end_pulse;
  logic [11:0] cor_end_samples;
  logic [1:0]  cor_end_flags;

  // Products
  logic        prod_valid;
  logic        prod_first;
  logic        prod_last;
  logic [28:0] prod_re;
  logic [28:0] prod_im;
  logic [23:0] prod_es;
  logic [31:0] prod_er;
  logic        prod_start;
  logic [7:0]  prod_start_pulse;
  logic [8:0]  prod_start_length;
  logic [8:0]  prod_start_stride;
  logic [16:2] prod_start_stride_sq;
  logic        prod_end;
  logic [7:0]  prod_end_pulse;
  logic [11:0] prod_end_samples;
  logic [1:0]  prod_end_flags;

  // Window sums
  logic        win_valid;
  logic [6:0]  win_position;
  logic [36:0] win_re;
  logic [36:0] win_im;
  logic [32:0] win_es;
  logic [40:0] win_er;
  logic        win_start;
  logic [7:0]  win_start_pulse;
  logic [8:0]  win_start_length;
  logic [8:0]  win_start_stride;
  logic [16:2] win_start_stride_sq;
  logic        win_end;
  logic [7:0]  win_end_pulse;
  logic [11:0] win_end_samples;
  logic [7:0]  win_end_windows;
  logic [1:0]  win_end_flags;

  // Window results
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

  // Fit estimates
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

  // Ring access between the clock domains
  logic        ring_req_start;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_resp_valid;
  logic [1:0]  ring_resp_status;
  logic [31:0] ring_resp_rdata;
  logic        acc_req;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_ack;
  logic [1:0]  acc_status;
  logic [31:0] acc_rdata;

  // Scan chains are stitched by the flow
  assign scan_out = 8'h00;

  // Synchronize the resets
  pca_reset_sync_async u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (clk_rst)
  );

  pca_reset_sync_async u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out   (ring_rst)
  );

  // Track pulses and delay samples
  pca_input #(
    .ACC_COUNT (ACC_COUNT)
  ) u_input (
    .clk                 (clk),
    .clk_rst             (clk_rst),
    .scan_en             (scan_en),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .cfg_enable          (cfg_enable),
    .cfg_length          (cfg_length),
    .cfg_stride          (cfg_stride),
    .cfg_stride_sq       (cfg_stride_sq),
    .rd_valid            (rd_valid),
    .rd_index            (rd_index),
    .cor_valid           (cor_valid),
    .cor_i               (cor_i),
    .cor_q               (cor_q),
    .cor_index           (cor_index),
    .cor_first           (cor_first),
    .cor_last            (cor_last),
    .cor_start           (cor_start),
    .cor_start_pulse     (cor_start_pulse),
    .cor_start_length    (cor_start_length),
    .cor_start_stride    (cor_start_stride),
    .cor_start_stride_sq (cor_start_stride_sq),
    .cor_end             (cor_end),
    .cor_end_pulse       (cor_end_pulse),
    .cor_end_samples     (cor_end_samples),
    .cor_end_flags       (cor_end_flags),
    .config_error_set    (config_error_set),
    .marker_error_set    (marker_error_set),
    .pulse_ended         (pulse_ended)
  );

  // Read the reference banks
  pca_ref_store u_ref_store (
    .clk       (clk),
    .clk_rst   (clk_rst),
    .scan_en   (scan_en),
    .rd_valid  (rd_valid),
    .rd_index  (rd_index),
    .ref_req   (ref_req),
    .ref_write (ref_write),
    .ref_addr  (ref_addr),
    .ref_wdata (ref_wdata),
    .ref_done  (ref_done),
    .ref_rdata (ref_rdata),
    .ref_i     (ref_i),
    .ref_q     (ref_q)
  );

  // Multiply by the conjugate reference
  pca_correlator u_correlator (
    .clk                  (clk),
    .clk_rst              (clk_rst),
    .cor_valid            (cor_valid),
    .cor_i                (cor_i),
    .cor_q                (cor_q),
    .cor_index            (cor_index),
    .cor_first            (cor_first),
    .cor_last             (cor_last),
    .ref_i                (ref_i),
    .ref_q                (ref_q),
    .cor_start            (cor_start),
    .cor_start_pulse      (cor_start_pulse),
    .cor_start_length     (cor_start_length),
    .cor_start_stride     (cor_start_stride),
    .cor_start_stride_sq  (cor_start_stride_sq),
    .cor_end              (cor_end),
    .cor_end_pulse        (cor_end_pulse),
    .cor_end_samples      (cor_end_samples),
    .cor_end_flags        (cor_end_flags),
    .prod_valid           (prod_valid),
    .prod_index           (),
    .prod_first           (prod_first),
    .prod_last            (prod_last),
    .prod_re              (prod_re),
    .prod_im              (prod_im),
    .prod_es              (prod_es),
    .prod_er              (prod_er),
    .prod_start           (prod_start),
    .prod_start_pulse     (prod_start_pulse),
    .prod_start_length    (prod_start_length),
    .prod_start_stride    (prod_start_stride),
    .prod_start_stride_sq (prod_start_stride_sq),
    .prod_end             (prod_end),
    .prod_end_pulse       (prod_end_pulse),
    .prod_end_samples     (prod_end_samples),
    .prod_end_flags       (prod_end_flags)
  );

  // Accumulate the overlapping windows
  pca_window_bank #(
    .ACC_COUNT (ACC_COUNT)
  ) u_window_bank (
    .clk                  (clk),
    .clk_rst              (clk_rst),
    .scan_en              (scan_en),
    .prod_valid           (prod_valid),
    .prod_first           (prod_first),
    .prod_last            (prod_last),
    .prod_re              (prod_re),
    .prod_im              (prod_im),
    .prod_es              (prod_es),
    .prod_er              (prod_er),
    .prod_start           (prod_start),
    .prod_start_pulse     (prod_start_pulse),
    .prod_start_length    (prod_start_length),
    .prod_start_stride    (prod_start_stride),
    .prod_start_stride_sq (prod_start_stride_sq),
    .prod_end             (prod_end),
    .prod_end_pulse       (prod_end_pulse),
    .prod_end_samples     (prod_end_samples),
    .prod_end_flags       (prod_end_flags),
    .win_valid            (win_valid),
    .win_position         (win_position),
    .win_re               (win_re),
    .win_im               (win_im),
    .win_es               (win_es),
    .win_er               (win_er),
    .win_start            (win_start),
    .win_start_pulse      (win_start_pulse),
    .win_start_length     (win_start_length),
    .win_start_stride     (win_start_stride),
    .win_start_stride_sq  (win_start_stride_sq),
    .win_end              (win_end),
    .win_end_pulse        (win_end_pulse),
    .win_end_samples      (win_end_samples),
    .win_end_windows      (win_end_windows),
    .win_end_flags        (win_end_flags)
  );

  // Find phase and amplitude of each window
  pca_window_result u_window_result (
    .clk                 (clk),
    .clk_rst             (clk_rst),
    .win_valid           (win_valid),
    .win_position        (win_position),
    .win_re              (win_re),
    .win_im              (win_im),
    .win_es              (win_es),
    .win_er              (win_er),
    .win_start           (win_start),
    .win_start_pulse     (win_start_pulse),
    .win_start_length    (win_start_length),
    .win_start_stride    (win_start_stride),
    .win_start_stride_sq (win_start_stride_sq),
    .win_end             (win_end),
    .win_end_pulse       (win_end_pulse),
    .win_end_samples     (win_end_samples),
    .win_end_windows     (win_end_windows),
    .win_end_flags       (win_end_flags),
    .res_valid           (res_valid),
    .res_position        (res_position),
    .res_phase           (res_phase),
    .res_amplitude       (res_amplitude),
    .res_es              (res_es),
    .res_er              (res_er),
    .res_start           (res_start),
    .res_start_pulse     (res_start_pulse),
    .res_start_length    (res_start_length),
    .res_start_stride    (res_start_stride),
    .res_start_stride_sq (res_start_stride_sq),
    .res_end             (res_end),
    .res_end_pulse       (res_end_pulse),
    .res_end_samples     (res_end_samples),
    .res_end_windows     (res_end_windows),
    .res_end_flags       (res_end_flags)
  );

  // Fit the phase line of each pulse
  pca_freq_fit u_freq_fit (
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

  // Gather statistics per window position
  pca_stats u_stats (
    .clk            (clk),
    .clk_rst        (clk_rst),
    .scan_en        (scan_en),
    .fit_valid      (fit_valid),
    .fit_position   (fit_position),
    .fit_residual   (fit_residual),
    .fit_amplitude  (fit_amplitude),
    .fit_start      (fit_start),
    .fit_end        (fit_end),
    .stats_arm      (stats_arm),
    .stats_pulses   (stats_pulses),
    .stats_req      (stats_req),
    .stats_addr     (stats_addr),
    .stats_done_ack (stats_done_ack),
    .stats_rdata    (stats_rdata),
    .stats_armed    (stats_armed),
    .stats_running  (stats_running),
    .stats_done     (stats_done),
    .stats_count    (stats_count)
  );

  // Send the records
  pca_result_out u_result_out (
    .clk                (clk),
    .clk_rst            (clk_rst),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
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

  // Decode register accesses
  pca_regs u_regs (
    .clk                (clk),
    .clk_rst            (clk_rst),
    .scan_en            (scan_en),
    .acc_req            (acc_req),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_ack            (acc_ack),
    .acc_status         (acc_status),
    .acc_rdata          (acc_rdata),
    .ref_req            (ref_req),
    .ref_write          (ref_write),
    .ref_addr           (ref_addr),
    .ref_wdata          (ref_wdata),
    .ref_done           (ref_done),
    .ref_rdata          (ref_rdata),
    .stats_req          (stats_req),
    .stats_addr         (stats_addr),
    .stats_done_ack     (stats_done_ack),
    .stats_rdata        (stats_rdata),
    .cfg_enable         (cfg_enable),
    .cfg_length         (cfg_length),
    .cfg_stride         (cfg_stride),
    .cfg_stride_sq      (cfg_stride_sq),
    .stats_arm          (stats_arm),
    .stats_pulses       (stats_pulses),
    .config_error_set   (config_error_set),
    .marker_error_set   (marker_error_set),
    .pulse_ended        (pulse_ended),
    .record_dropped_set (record_dropped_set),
    .drop_count_inc     (drop_count_inc),
    .stats_armed        (stats_armed),
    .stats_running      (stats_running),
    .stats_done         (stats_done),
    .stats_count        (stats_count)
  );

  // Cross ring accesses to the sample clock
  pca_ring_cdc u_ring_cdc (
    .clk              (clk),
    .scan_en          (scan_en),
    .clk_rst          (clk_rst),
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_req_start   (ring_req_start),
    .ring_req_write   (ring_req_write),
    .ring_req_addr    (ring_req_addr),
    .ring_req_wdata   (ring_req_wdata),
    .ring_resp_valid  (ring_resp_valid),
    .ring_resp_status (ring_resp_status),
    .ring_resp_rdata  (ring_resp_rdata),
    .acc_req          (acc_req),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_ack          (acc_ack),
    .acc_status       (acc_status),
    .acc_rdata        (acc_rdata)
  );

  // Handle ring frames
  pca_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring_node (
    .ring_clk         (ring_clk),
    .scan_en          (scan_en),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_req_start   (ring_req_start),
    .ring_req_write   (ring_req_write),
    .ring_req_addr    (ring_req_addr),
    .ring_req_wdata   (ring_req_wdata),
    .ring_resp_valid  (ring_resp_valid),
    .ring_resp_status (ring_resp_status),
    .ring_resp_rdata  (ring_resp_rdata)
  );

endmodule
