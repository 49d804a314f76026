// Release 2.0, the 100 MHz grade: Input stage and pulse tracker

module pca_input #(
  parameter int ACC_COUNT = 16
) (
  input  logic        clk,
  input  logic        clk_rst,
  input  logic        scan_en,
  input  logic        s_axis_tvalid,
  input  logic [31:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        cfg_enable,
  input  logic [8:0]  cfg_length,
  input  logic [8:0]  cfg_stride,
  input  logic [16:2] cfg_stride_sq,
  output logic        rd_valid,
  output logic [10:0] rd_index,
  output logic        cor_valid,
  output logic [11:0] cor_i,
  output logic [11:0] cor_q,
  output logic [10:0] cor_index,
  output logic        cor_first,
  output logic        cor_last,
  output logic        cor_start,
  output logic [7:0]  cor_start_pulse,
  output logic [8:0]  cor_start_length,
  output logic [8:0]  cor_start_stride,
  output logic [16:2] cor_start_stride_sq,
  output logic        cor_end,
  output logic [7:0]  cor_end_pulse,
  output logic [11:0] cor_end_samples,
  output logic [1:0]  cor_end_flags,
  output logic        config_error_set,
  output logic        marker_error_set,
  output logic        pulse_ended
);

  localparam int SAMPLE_BITS = 37;
  localparam int START_BITS = 41;
  localparam int END_BITS = 22;
  localparam logic [8:0] RESET_LENGTH = 9'd64;
  localparam logic [8:0] RESET_STRIDE = 9'd32;
  localparam logic [16:2] RESET_STRIDE_SQ = 15'(17'd1024 >> 2);

  // Input register
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        in_enable;
  logic [8:0]  in_length;
  logic [8:0]  in_stride;
  logic [16:2] in_stride_sq;
  logic        in_legal;
  logic [13:0] length_limit;
  logic        cfg_legal;

  // Tracker state
  logic        frame_open;
  logic        pulse_active;
  logic [11:0] count;
  logic        dropped;
  logic [7:0]  pulse_number;
  logic [8:0]  pulse_length;
  logic [8:0]  pulse_stride;
  logic [16:2] pulse_stride_sq;

  // Tracker decisions
  logic        start_marker;
  logic        last_marker;
  logic        restart_end;
  logic        begin_pulse;
  logic        in_pulse;
  logic        limit_reached;
  logic        accept;
  logic        normal_end;
  logic        marker_error;
  logic [7:0]  next_pulse;
  logic        take_config;
  logic [11:0] count_next;

  // Stage 1 to 5 delay line
  logic [5:1]                  sample_valid;
  logic [SAMPLE_BITS-1:0]      sample_payload [5:1];
  logic [5:1]                  start_valid;
  logic [START_BITS-1:0]       start_payload [5:1];
  logic [5:1]                  end_valid;
  logic [END_BITS-1:0]         end_payload [5:1];
  logic [SAMPLE_BITS-1:0]      sample_next;
  logic [START_BITS-1:0]       start_next;
  logic [END_BITS-1:0]         end_next;
  logic [7:0]                  end_pulse_next;
  logic [11:0]                 end_samples_next;
  logic [1:0]                  end_flags_next;

  logic count_gclk;
  logic pulse_gclk;
  logic config_gclk;

  // Check the configured pair
  assign length_limit = 14'(ACC_COUNT) * {5'd0, cfg_stride};
  assign cfg_legal = (cfg_length >= 9'd32) & (cfg_length <= 9'd256) & (cfg_stride >= 9'd16) & (cfg_stride <= 9'd256) & ({5'd0, cfg_length} <= length_limit);

  // Register the sample and the configuration
  always_ff @(posedge clk) begin
    if (clk_rst)
      in_valid <= 1'b0;
    else
      in_valid <= s_axis_tvalid;
  end

  always_ff @(posedge clk) begin
    in_first <= s_axis_tuser[0];
    in_last <= s_axis_tuser[1];
    in_i <= s_axis_tdata[11:0];
    in_q <= s_axis_tdata[27:16];
    in_enable <= cfg_enable;
    in_length <= cfg_length;
    in_stride <= cfg_stride;
    in_stride_sq <= cfg_stride_sq;
    in_legal <= cfg_legal;
  end

  // Judge the markers on frames. A frame opens and closes with the
  // markers whether or not the block is enabled, so well-formed pulses
  // that arrive while disabled raise no marker error.
  assign start_marker = in_valid & in_first;
  assign last_marker = in_valid & in_last;
  assign marker_error = (start_marker & frame_open) | (last_marker & ~in_first & ~frame_open);

  // End the running pulse at a new start marker
  assign restart_end = start_marker & pulse_active;

  // Start a pulse while enabled. A start marker that ends a pulse and
  // also carries the last marker starts nothing, because one clock
  // carries only one end event.
  assign begin_pulse = start_marker & in_enable & ~(pulse_active & in_last);

  // Take samples up to the limit
  assign in_pulse = begin_pulse | (in_valid & pulse_active & ~in_first);
  assign limit_reached = count[11] & ~begin_pulse;
  assign accept = in_pulse & ~limit_reached;
  assign normal_end = in_pulse & in_last;
  assign next_pulse = pulse_number + 8'd1;
  assign take_config = begin_pulse & in_legal;

  always_comb begin
    if (begin_pulse)
      count_next = 12'd1;
    else
      count_next = count + 12'd1;
  end

  // Track frames and pulses
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      frame_open <= 1'b0;
      pulse_active <= 1'b0;
    end
    else begin
      if (start_marker)
        frame_open <= ~in_last;
      else if (last_marker)
        frame_open <= 1'b0;

      if (begin_pulse)
        pulse_active <= ~in_last;
      else if (restart_end | normal_end)
        pulse_active <= 1'b0;
    end
  end

  // Count the samples of the pulse
  pca_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (in_pulse),
    .test_enable (scan_en),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (accept)
      count <= count_next;

    if (begin_pulse)
      dropped <= 1'b0;
    else if (limit_reached)
      dropped <= 1'b1;
  end

  // Number the pulses from 0
  pca_clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (begin_pulse | clk_rst),
    .test_enable (scan_en),
    .gclk        (pulse_gclk)
  );

  always_ff @(posedge pulse_gclk) begin
    if (clk_rst)
      pulse_number <= 8'hFF;
    else
      pulse_number <= next_pulse;
  end

  // Copy the legal configuration at the pulse start
  pca_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (take_config | clk_rst),
    .test_enable (scan_en),
    .gclk        (config_gclk)
  );

  always_ff @(posedge config_gclk) begin
    if (clk_rst) begin
      pulse_length <= RESET_LENGTH;
      pulse_stride <= RESET_STRIDE;
      pulse_stride_sq <= RESET_STRIDE_SQ;
    end
    else begin
      pulse_length <= in_length;
      pulse_stride <= in_stride;
      pulse_stride_sq <= in_stride_sq;
    end
  end

  // Form the events of this beat
  always_comb begin
    if (restart_end) begin
      end_pulse_next = pulse_number;
      end_samples_next = count;
      end_flags_next = {1'b1, dropped};
    end
    else if (begin_pulse) begin
      end_pulse_next = next_pulse;
      end_samples_next = 12'd1;
      end_flags_next = 2'b00;
    end
    else if (limit_reached) begin
      end_pulse_next = pulse_number;
      end_samples_next = count;
      end_flags_next = 2'b01;
    end
    else begin
      end_pulse_next = pulse_number;
      end_samples_next = count_next;
      end_flags_next = {1'b0, dropped};
    end
  end

  always_comb begin
    if (begin_pulse)
      sample_next = {in_i, in_q, 11'd0, 1'b1, in_last};
    else
      sample_next = {in_i, in_q, count[10:0], 1'b0, in_last};
  end

  always_comb begin
    if (in_legal)
      start_next = {next_pulse, in_length, in_stride, in_stride_sq};
    else
      start_next = {next_pulse, pulse_length, pulse_stride, pulse_stride_sq};
  end

  assign end_next = {end_pulse_next, end_samples_next, end_flags_next};

  // Register the events and the reader address
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      sample_valid[1] <= 1'b0;
      start_valid[1] <= 1'b0;
      end_valid[1] <= 1'b0;
      config_error_set <= 1'b0;
      marker_error_set <= 1'b0;
    end
    else begin
      sample_valid[1] <= accept;
      start_valid[1] <= begin_pulse;
      end_valid[1] <= restart_end | normal_end;
      config_error_set <= begin_pulse & ~in_legal;
      marker_error_set <= marker_error;
    end
  end

  always_ff @(posedge clk) begin
    sample_payload[1] <= sample_next;
    start_payload[1] <= start_next;
    end_payload[1] <= end_next;
  end

  // Delay the events to meet the reference sample
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      sample_valid[5:2] <= 4'b0000;
      start_valid[5:2] <= 4'b0000;
      end_valid[5:2] <= 4'b0000;
    end
    else begin
      sample_valid[5:2] <= sample_valid[4:1];
      start_valid[5:2] <= start_valid[4:1];
      end_valid[5:2] <= end_valid[4:1];
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 2; stage <= 5; stage++) begin
      sample_payload[stage] <= sample_payload[stage-1];
      start_payload[stage] <= start_payload[stage-1];
      end_payload[stage] <= end_payload[stage-1];
    end
  end

  // Drive the reader address
  assign rd_valid = sample_valid[1];
  assign rd_index = sample_payload[1][12:2];
  assign pulse_ended = end_valid[1];

  // Drive the correlator side
  assign cor_valid = sample_valid[5];
  assign {cor_i, cor_q, cor_index, cor_first, cor_last} = sample_payload[5];
  assign cor_start = start_valid[5];
  assign {cor_start_pulse, cor_start_length, cor_start_stride, cor_start_stride_sq} = start_payload[5];
  assign cor_end = end_valid[5];
  assign {cor_end_pulse, cor_end_samples, cor_end_flags} = end_payload[5];

endmodule
