// Release 2.1, the 100 MHz grade: Sliding window accumulator bank

module pca_window_bank #(
  parameter int ACC_COUNT = 16
) (
  input  logic               clk,
  input  logic               clk_rst,
  input  logic               scan_en,

  input  logic               prod_valid,
  input  logic               prod_first,
  input  logic               prod_last,
  input  logic signed [28:0] prod_re,
  input  logic signed [28:0] prod_im,
  input  logic [23:0]        prod_es,
  input  logic [31:0]        prod_er,

  input  logic               prod_start,
  input  logic [7:0]         prod_start_pulse,
  input  logic [8:0]         prod_start_length,
  input  logic [8:0]         prod_start_stride,
  input  logic [16:2]        prod_start_stride_sq,
  input  logic               prod_end,
  input  logic [7:0]         prod_end_pulse,
  input  logic [11:0]        prod_end_samples,
  input  logic [1:0]         prod_end_flags,

  output logic               win_valid,
  output logic [6:0]         win_position,
  output logic signed [36:0] win_re,
  output logic signed [36:0] win_im,
  output logic [32:0]        win_es,
  output logic [40:0]        win_er,

  output logic               win_start,
  output logic [7:0]         win_start_pulse,
  output logic [8:0]         win_start_length,
  output logic [8:0]         win_start_stride,
  output logic [16:2]        win_start_stride_sq,
  output logic               win_end,
  output logic [7:0]         win_end_pulse,
  output logic [11:0]        win_end_samples,
  output logic [7:0]         win_end_windows,
  output logic [1:0]         win_end_flags
);

  localparam int POINTER_WIDTH = $clog2(ACC_COUNT);
  localparam logic [POINTER_WIDTH-1:0] LAST_POINTER = POINTER_WIDTH'(ACC_COUNT - 1);

  // Hold the window shape of the current pulse
  logic       config_clk;
  logic [8:0] length;
  logic [8:0] stride;

  pca_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (prod_start),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    length <= prod_start_length;
    stride <= prod_start_stride;
  end

  // Take the shape from the start event when it comes with the first sample
  logic [8:0] length_now;
  logic [8:0] stride_now;

  assign length_now = prod_start ? prod_start_length : length;
  assign stride_now = prod_start ? prod_start_stride : stride;

  // Count samples to the next window start and the next window finish
  logic [8:0]               start_countdown;
  logic [8:0]               finish_countdown;
  logic [7:0]               start_count;
  logic [7:0]               finish_count;
  logic [POINTER_WIDTH-1:0] start_pointer;
  logic [POINTER_WIDTH-1:0] finish_pointer;
  logic [ACC_COUNT-1:0]     active;

  logic sample_first;
  logic sample_next;
  logic start_due;
  logic finish_due;
  logic start_now;
  logic finish_now;

  assign sample_first = prod_valid && prod_first;
  assign sample_next = prod_valid && !prod_first;
  assign start_due = start_countdown == 9'd1;
  assign finish_due = finish_countdown == 9'd1;

  // Start or finish a window only below 128 windows
  assign start_now = sample_first || (sample_next && start_due && !start_count[7]);
  assign finish_now = sample_next && finish_due && !finish_count[7];

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      start_countdown <= 9'd0;
      finish_countdown <= 9'd0;
    end else if (sample_first) begin
      start_countdown <= stride_now;
      finish_countdown <= length_now - 9'd1;
    end else if (sample_next) begin
      start_countdown <= start_due ? stride : start_countdown - 9'd1;
      finish_countdown <= finish_due ? stride : finish_countdown - 9'd1;
    end
  end

  // Count window starts and finishes on gated clocks
  // The counts and pointers load only at a start or finish, at the first sample and in reset, so
  // each gate passes those clocks alone. The countdowns load at every sample and keep the free clock.
  logic start_count_clk;
  logic finish_count_clk;

  pca_clock_gate u_start_count_gate (
    .clk         (clk),
    .enable      (start_now | clk_rst),
    .test_enable (scan_en),
    .gclk        (start_count_clk)
  );

  pca_clock_gate u_finish_count_gate (
    .clk         (clk),
    .enable      (finish_now | sample_first | clk_rst),
    .test_enable (scan_en),
    .gclk        (finish_count_clk)
  );

  always_ff @(posedge start_count_clk) begin
    if (clk_rst) begin
      start_count <= 8'd0;
      start_pointer <= '0;
    end else if (sample_first) begin
      start_count <= 8'd1;
      start_pointer <= POINTER_WIDTH'(1);
    end else if (sample_next) begin
      if (start_now) begin
        start_count <= start_count + 8'd1;
        start_pointer <= (start_pointer == LAST_POINTER) ? '0 : start_pointer + POINTER_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge finish_count_clk) begin
    if (clk_rst) begin
      finish_count <= 8'd0;
      finish_pointer <= '0;
    end else if (sample_first) begin
      finish_count <= 8'd0;
      finish_pointer <= '0;
    end else if (sample_next) begin
      if (finish_now) begin
        finish_count <= finish_count + 8'd1;
        finish_pointer <= (finish_pointer == LAST_POINTER) ? '0 : finish_pointer + POINTER_WIDTH'(1);
      end
    end
  end

  // Decode the accumulator controls
  logic [ACC_COUNT-1:0] load;
  logic [ACC_COUNT-1:0] enable;
  logic [ACC_COUNT-1:0] finish_select;
  logic [ACC_COUNT-1:0] active_next;

  always_comb begin
    for (int a = 0; a < ACC_COUNT; a++) begin
      load[a] = start_now && (sample_first ? (a == 0) : (start_pointer == POINTER_WIDTH'(a)));
      enable[a] = load[a] || (sample_next && active[a]);
      finish_select[a] = finish_now && (finish_pointer == POINTER_WIDTH'(a));
      active_next[a] = load[a] || (sample_next && active[a] && !finish_select[a]) || (!prod_valid && active[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      active <= '0;
    end else begin
      active <= active_next;
    end
  end

  // Count the windows of the pulse that the end event closes
  logic [7:0] end_windows;

  assign end_windows = (sample_first && prod_last) ? 8'd0 : finish_count + {7'd0, finish_now};

  // Register the controls and the product
  logic                 finish_1;
  logic [ACC_COUNT-1:0] enable_1;
  logic [ACC_COUNT-1:0] finish_select_1;
  logic [6:0]           position_1;

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      finish_1 <= 1'b0;
      enable_1 <= '0;
    end else begin
      finish_1 <= finish_now;
      enable_1 <= enable;
    end
  end

  always_ff @(posedge clk) begin
    finish_select_1 <= finish_select;
    position_1 <= finish_count[6:0];
  end

  logic               sample_clk;
  logic signed [28:0] sample_re;
  logic signed [28:0] sample_im;
  logic [23:0]        sample_es;
  logic [31:0]        sample_er;

  pca_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (prod_valid),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_re <= prod_re;
    sample_im <= prod_im;
    sample_es <= prod_es;
    sample_er <= prod_er;
  end

  // Accumulate the windows in split sums, each restarted by its own registered copies of load
  localparam int RE_LOW = 18;
  localparam int ES_LOW = 17;
  localparam int ER_LOW = 21;

  logic signed [36:0]   sum_re [ACC_COUNT];
  logic signed [36:0]   sum_im [ACC_COUNT];
  logic [32:0]          sum_es [ACC_COUNT];
  logic [40:0]          sum_er [ACC_COUNT];
  logic [ACC_COUNT-1:0] carry_re;
  logic [ACC_COUNT-1:0] carry_im;
  logic [ACC_COUNT-1:0] carry_es;
  logic [ACC_COUNT-1:0] carry_er;

  for (genvar a = 0; a < ACC_COUNT; a++) begin : g_acc
    pca_window_accumulator #(
      .RE_LOW (RE_LOW),
      .ES_LOW (ES_LOW),
      .ER_LOW (ER_LOW)
    ) u_acc (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (enable_1[a]),
      .restart   (load[a]),
      .sample_re (sample_re),
      .sample_im (sample_im),
      .sample_es (sample_es),
      .sample_er (sample_er),
      .sum_re    (sum_re[a]),
      .sum_im    (sum_im[a]),
      .sum_es    (sum_es[a]),
      .sum_er    (sum_er[a]),
      .carry_re  (carry_re[a]),
      .carry_im  (carry_im[a]),
      .carry_es  (carry_es[a]),
      .carry_er  (carry_er[a])
    );
  end

  // Follow the finished window to its accumulator, with a select for each sum
  logic                 finish_2;
  logic [ACC_COUNT-1:0] select_re_2;
  logic [ACC_COUNT-1:0] select_im_2;
  logic [ACC_COUNT-1:0] select_es_2;
  logic [ACC_COUNT-1:0] select_er_2;
  logic [6:0]           position_2;

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      finish_2 <= 1'b0;
    end else begin
      finish_2 <= finish_1;
    end
  end

  always_ff @(posedge clk) begin
    select_re_2 <= finish_select_1;
    select_im_2 <= finish_select_1;
    select_es_2 <= finish_select_1;
    select_er_2 <= finish_select_1;
    position_2 <= position_1;
  end

  // Select the finished sums with their pending carries
  logic signed [36:0] select_re;
  logic signed [36:0] select_im;
  logic [32:0]        select_es;
  logic [40:0]        select_er;
  logic               select_carry_re;
  logic               select_carry_im;
  logic               select_carry_es;
  logic               select_carry_er;

  always_comb begin
    select_re = '0;
    select_im = '0;
    select_es = '0;
    select_er = '0;
    select_carry_re = 1'b0;
    select_carry_im = 1'b0;
    select_carry_es = 1'b0;
    select_carry_er = 1'b0;
    for (int a = 0; a < ACC_COUNT; a++) begin
      select_re = select_re | (sum_re[a] & {37{select_re_2[a]}});
      select_im = select_im | (sum_im[a] & {37{select_im_2[a]}});
      select_es = select_es | (sum_es[a] & {33{select_es_2[a]}});
      select_er = select_er | (sum_er[a] & {41{select_er_2[a]}});
      select_carry_re = select_carry_re | (carry_re[a] & select_re_2[a]);
      select_carry_im = select_carry_im | (carry_im[a] & select_im_2[a]);
      select_carry_es = select_carry_es | (carry_es[a] & select_es_2[a]);
      select_carry_er = select_carry_er | (carry_er[a] & select_er_2[a]);
    end
  end

  // Fold the carry of the last sample into the high half
  logic signed [36:0] total_re;
  logic signed [36:0] total_im;
  logic [32:0]        total_es;
  logic [40:0]        total_er;

  assign total_re = {select_re[36:RE_LOW] + (37-RE_LOW)'(select_carry_re), select_re[RE_LOW-1:0]};
  assign total_im = {select_im[36:RE_LOW] + (37-RE_LOW)'(select_carry_im), select_im[RE_LOW-1:0]};
  assign total_es = {select_es[32:ES_LOW] + (33-ES_LOW)'(select_carry_es), select_es[ES_LOW-1:0]};
  assign total_er = {select_er[40:ER_LOW] + (41-ER_LOW)'(select_carry_er), select_er[ER_LOW-1:0]};

  // Register the window result
  logic result_clk;

  pca_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish_2),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= finish_2;
    end
  end

  always_ff @(posedge result_clk) begin
    win_position <= position_2;
    win_re <= total_re;
    win_im <= total_im;
    win_es <= total_es;
    win_er <= total_er;
  end

  // Delay the events alike
  logic start_1;
  logic start_2;
  logic end_1;
  logic end_2;

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      start_1 <= 1'b0;
      start_2 <= 1'b0;
      win_start <= 1'b0;
      end_1 <= 1'b0;
      end_2 <= 1'b0;
      win_end <= 1'b0;
    end else begin
      start_1 <= prod_start;
      start_2 <= start_1;
      win_start <= start_2;
      end_1 <= prod_end;
      end_2 <= end_1;
      win_end <= end_2;
    end
  end

  logic [7:0]  start_pulse_1;
  logic [8:0]  start_length_1;
  logic [8:0]  start_stride_1;
  logic [16:2] start_stride_sq_1;
  logic [7:0]  start_pulse_2;
  logic [8:0]  start_length_2;
  logic [8:0]  start_stride_2;
  logic [16:2] start_stride_sq_2;
  logic        start_clk_1;
  logic        start_clk_2;
  logic        start_clk_3;

  pca_clock_gate u_start_gate_1 (
    .clk         (clk),
    .enable      (prod_start),
    .test_enable (scan_en),
    .gclk        (start_clk_1)
  );

  pca_clock_gate u_start_gate_2 (
    .clk         (clk),
    .enable      (start_1),
    .test_enable (scan_en),
    .gclk        (start_clk_2)
  );

  pca_clock_gate u_start_gate_3 (
    .clk         (clk),
    .enable      (start_2),
    .test_enable (scan_en),
    .gclk        (start_clk_3)
  );

  always_ff @(posedge start_clk_1) begin
    start_pulse_1 <= prod_start_pulse;
    start_length_1 <= prod_start_length;
    start_stride_1 <= prod_start_stride;
    start_stride_sq_1 <= prod_start_stride_sq;
  end

  always_ff @(posedge start_clk_2) begin
    start_pulse_2 <= start_pulse_1;
    start_length_2 <= start_length_1;
    start_stride_2 <= start_stride_1;
    start_stride_sq_2 <= start_stride_sq_1;
  end

  always_ff @(posedge start_clk_3) begin
    win_start_pulse <= start_pulse_2;
    win_start_length <= start_length_2;
    win_start_stride <= start_stride_2;
    win_start_stride_sq <= start_stride_sq_2;
  end

  logic [7:0]  end_pulse_1;
  logic [11:0] end_samples_1;
  logic [7:0]  end_windows_1;
  logic [1:0]  end_flags_1;
  logic [7:0]  end_pulse_2;
  logic [11:0] end_samples_2;
  logic [7:0]  end_windows_2;
  logic [1:0]  end_flags_2;
  logic        end_clk_1;
  logic        end_clk_2;
  logic        end_clk_3;

  pca_clock_gate u_end_gate_1 (
    .clk         (clk),
    .enable      (prod_end),
    .test_enable (scan_en),
    .gclk        (end_clk_1)
  );

  pca_clock_gate u_end_gate_2 (
    .clk         (clk),
    .enable      (end_1),
    .test_enable (scan_en),
    .gclk        (end_clk_2)
  );

  pca_clock_gate u_end_gate_3 (
    .clk         (clk),
    .enable      (end_2),
    .test_enable (scan_en),
    .gclk        (end_clk_3)
  );

  always_ff @(posedge end_clk_1) begin
    end_pulse_1 <= prod_end_pulse;
    end_samples_1 <= prod_end_samples;
    end_windows_1 <= end_windows;
    end_flags_1 <= prod_end_flags;
  end

  always_ff @(posedge end_clk_2) begin
    end_pulse_2 <= end_pulse_1;
    end_samples_2 <= end_samples_1;
    end_windows_2 <= end_windows_1;
    end_flags_2 <= end_flags_1;
  end

  always_ff @(posedge end_clk_3) begin
    win_end_pulse <= end_pulse_2;
    win_end_samples <= end_samples_2;
    win_end_windows <= end_windows_2;
    win_end_flags <= end_flags_2;
  end

endmodule
