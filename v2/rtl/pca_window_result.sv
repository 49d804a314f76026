// Release 2.0, the 100 MHz grade: Window result unit

module pca_window_result (
  input  logic               clk,
  input  logic               clk_rst,

  input  logic               win_valid,
  input  logic [6:0]         win_position,
  input  logic signed [36:0] win_re,
  input  logic signed [36:0] win_im,
  input  logic [32:0]        win_es,
  input  logic [40:0]        win_er,

  input  logic               win_start,
  input  logic [7:0]         win_start_pulse,
  input  logic [8:0]         win_start_length,
  input  logic [8:0]         win_start_stride,
  input  logic [16:2]        win_start_stride_sq,
  input  logic               win_end,
  input  logic [7:0]         win_end_pulse,
  input  logic [11:0]        win_end_samples,
  input  logic [7:0]         win_end_windows,
  input  logic [1:0]         win_end_flags,

  output logic               res_valid,
  output logic [6:0]         res_position,
  output logic [15:0]        res_phase,
  output logic [11:0]        res_amplitude,
  output logic [32:0]        res_es,
  output logic [40:0]        res_er,

  output logic               res_start,
  output logic [7:0]         res_start_pulse,
  output logic [8:0]         res_start_length,
  output logic [8:0]         res_start_stride,
  output logic [16:2]        res_start_stride_sq,
  output logic               res_end,
  output logic [7:0]         res_end_pulse,
  output logic [11:0]        res_end_samples,
  output logic [7:0]         res_end_windows,
  output logic [1:0]         res_end_flags
);

  localparam int RES_LAT = 18;

  // Count leading zeros, all zeros give the width
  function automatic logic [5:0] leading_zeros_37(input logic [36:0] value);
    leading_zeros_37 = 6'd37;
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      if (value[bit_index]) begin
        leading_zeros_37 = 6'(36 - bit_index);
      end
    end
  endfunction

  function automatic logic [5:0] leading_zeros_41(input logic [40:0] value);
    leading_zeros_41 = 6'd41;
    for (int bit_index = 0; bit_index < 41; bit_index++) begin
      if (value[bit_index]) begin
        leading_zeros_41 = 6'(40 - bit_index);
      end
    end
  endfunction

  // Track each window through the stages
  logic [RES_LAT:1] stage_valid;

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[RES_LAT-1:1], win_valid};
    end
  end

  assign res_valid = stage_valid[RES_LAT];

  // Take the magnitudes of re and im
  logic [36:0] magnitude_re;
  logic [36:0] magnitude_im;
  logic        negative_re;
  logic        negative_im;

  always_ff @(posedge clk) begin
    if (win_valid) begin
      magnitude_re <= win_re[36] ? 37'd0 - win_re : win_re;
      magnitude_im <= win_im[36] ? 37'd0 - win_im : win_im;
      negative_re <= win_re[36];
      negative_im <= win_im[36];
    end
  end

  // Count the leading zeros of the energy
  logic [5:0] er_zeros;
  logic       er_zero;

  always_ff @(posedge clk) begin
    if (win_valid) begin
      er_zeros <= leading_zeros_41(win_er);
      er_zero <= ~|win_er;
    end
  end

  // Count the leading zeros of the vector from the ones' complements. The
  // magnitude is the complement plus the sign, so it can have one zero fewer.
  logic [36:0] complement_re;
  logic [36:0] complement_im;
  logic [5:0]  zeros_estimate;

  assign complement_re = win_re ^ {37{win_re[36]}};
  assign complement_im = win_im ^ {37{win_im[36]}};

  always_ff @(posedge clk) begin
    if (win_valid) begin
      zeros_estimate <= leading_zeros_37(complement_re | complement_im);
    end
  end

  // Compare the magnitudes from the complements. With the signs added back,
  // |im| > |re| needs a difference of the complements above 0, of at least 0
  // where only im is negative, and above 1 where only re is negative.
  logic [37:0] complement_difference;
  logic        difference_positive;
  logic        swap_next;
  logic        swap;

  assign complement_difference = {1'b0, complement_im} - {1'b0, complement_re};
  assign difference_positive = ~complement_difference[37] & |complement_difference[36:0];

  always_comb begin
    case ({win_im[36], win_re[36]})
      2'b10:   swap_next = ~complement_difference[37];
      2'b01:   swap_next = ~complement_difference[37] & |complement_difference[36:1];
      default: swap_next = difference_positive;
    endcase
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      swap <= swap_next;
    end
  end

  // Hold the position
  logic [6:0] held_position;

  always_ff @(posedge clk) begin
    if (win_valid) begin
      held_position <= win_position;
    end
  end

  // Keep the energies in two entries that alternate, because the next window
  // can arrive 16 clocks after this one, before this one leaves at 18.
  logic        write_entry;
  logic        read_entry;
  logic [32:0] stored_es [2];
  logic [40:0] stored_er [2];

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      write_entry <= 1'b0;
      read_entry <= 1'b0;
    end else begin
      write_entry <= write_entry ^ win_valid;
      read_entry <= read_entry ^ res_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      stored_es[write_entry] <= win_es;
      stored_er[write_entry] <= win_er;
    end
  end

  assign res_es = stored_es[read_entry];
  assign res_er = stored_er[read_entry];

  // Normalize the energy one clock after its count. The entry just written
  // serves as the energy's register, since the next window writes the other
  // entry first.
  logic [40:0] held_er;
  logic [15:0] er_mantissa;

  assign held_er = stored_er[~write_entry];

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      er_mantissa <= 16'((held_er << er_zeros) >> 25);
    end
  end

  // Normalize the vector by the estimate, and by one place less where the top bit overflows
  logic [18:0] wide_re;
  logic [18:0] wide_im;
  logic        overflow;
  logic [17:0] top_re;
  logic [17:0] top_im;

  assign wide_re = 19'(({1'b0, magnitude_re} << zeros_estimate) >> 19);
  assign wide_im = 19'(({1'b0, magnitude_im} << zeros_estimate) >> 19);
  assign overflow = wide_re[18] | wide_im[18];
  assign top_re = overflow ? wide_re[18:1] : wide_re[17:0];
  assign top_im = overflow ? wide_im[18:1] : wide_im[17:0];

  // Fold the vector into the first octant
  logic [17:0] load_x;
  logic [17:0] load_y;

  assign load_x = swap ? top_im : top_re;
  assign load_y = swap ? top_re : top_im;

  // Start from the octant's base angle plus half a phase LSB
  logic [1:0]  base_angle;
  logic [19:0] load_angle;
  logic        load_backward;

  assign base_angle = swap ? {negative_im, 1'b1} : {negative_re, 1'b0};
  assign load_angle = {base_angle, 18'h00008};
  assign load_backward = swap ^ negative_re ^ negative_im;

  // Hold what the output needs of the vector. The next window can load these
  // at edge 18, the same edge that reads zero_vector for the result.
  logic vector_overflow;
  logic zero_vector;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      vector_overflow <= overflow;
      zero_vector <= ~|{magnitude_re, magnitude_im};
    end
  end

  // Run the CORDIC, loaded at edge 2 and iterated at edges 3 to 17. It holds
  // one window for 16 clocks, so windows must come at least 16 clocks apart.
  logic        cordic_iterate;
  logic [16:0] magnitude;
  logic [15:0] phase;

  assign cordic_iterate = |stage_valid[16:2];

  pca_cordic u_cordic (
    .clk           (clk),
    .load          (stage_valid[1]),
    .iterate       (cordic_iterate),
    .load_x        (load_x),
    .load_y        (load_y),
    .load_angle    (load_angle),
    .load_backward (load_backward),
    .magnitude     (magnitude),
    .phase         (phase)
  );

  // Divide x after iteration 7, loaded at edge 10 and divided at edges 11 to 17
  logic        divider_step;
  logic [13:0] quotient;

  assign divider_step = |stage_valid[16:10];

  pca_result_divider u_divider (
    .clk           (clk),
    .load_parts    (stage_valid[2]),
    .load_fraction (stage_valid[3]),
    .load_divisor  (stage_valid[4]),
    .load_triple   (stage_valid[5]),
    .er_mantissa   (er_mantissa),
    .load_dividend (stage_valid[9]),
    .step          (divider_step),
    .dividend      (magnitude),
    .quotient      (quotient)
  );

  // Find the amplitude shift, 1 + zeros(P) - zeros(Er), with zeros(P) the estimate less the overflow
  logic signed [7:0] shift_exact;
  logic              force_zero;
  logic              amplitude_clear;
  logic              amplitude_saturate;
  logic [3:0]        amplitude_shift;

  assign shift_exact = 8'sd1 + $signed({2'b00, zeros_estimate}) - $signed({7'd0, vector_overflow})
                     - $signed({2'b00, er_zeros});
  assign force_zero = er_zero | zero_vector;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      amplitude_clear <= force_zero | (shift_exact > 8'sd13);
      amplitude_saturate <= shift_exact[7];
      amplitude_shift <= shift_exact[3:0];
    end
  end

  // Limit the shifted quotient to 12 bits
  logic [13:0] quotient_shifted;
  logic [11:0] amplitude_next;

  assign quotient_shifted = quotient >> amplitude_shift;

  always_comb begin
    if (amplitude_clear) begin
      amplitude_next = 12'd0;
    end else if (amplitude_saturate || |quotient_shifted[13:12]) begin
      amplitude_next = 12'd4095;
    end else begin
      amplitude_next = quotient_shifted[11:0];
    end
  end

  // Register the results
  always_ff @(posedge clk) begin
    if (stage_valid[17]) begin
      res_phase <= zero_vector ? 16'd0 : phase;
      res_amplitude <= amplitude_next;
    end
  end

  // Move the position to the output before the next window loads
  always_ff @(posedge clk) begin
    if (stage_valid[16]) begin
      res_position <= held_position;
    end
  end

  // Delay the pulse events by the same latency
  logic [RES_LAT-1:0] start_pipe;
  logic [RES_LAT-1:0] end_pipe;
  logic [40:0]        start_payload [RES_LAT];
  logic [29:0]        end_payload [RES_LAT];

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      start_pipe <= '0;
      end_pipe <= '0;
    end else begin
      start_pipe <= {start_pipe[RES_LAT-2:0], win_start};
      end_pipe <= {end_pipe[RES_LAT-2:0], win_end};
    end
  end

  always_ff @(posedge clk) begin
    start_payload[0] <= {win_start_pulse, win_start_length, win_start_stride, win_start_stride_sq};
    end_payload[0] <= {win_end_pulse, win_end_samples, win_end_windows, win_end_flags};
    for (int stage = 1; stage < RES_LAT; stage++) begin
      start_payload[stage] <= start_payload[stage-1];
      end_payload[stage] <= end_payload[stage-1];
    end
  end

  assign res_start = start_pipe[RES_LAT-1];
  assign {res_start_pulse, res_start_length, res_start_stride, res_start_stride_sq} = start_payload[RES_LAT-1];
  assign res_end = end_pipe[RES_LAT-1];
  assign {res_end_pulse, res_end_samples, res_end_windows, res_end_flags} = end_payload[RES_LAT-1];

endmodule
