// Release 2.0, the 100 MHz grade: Frequency fit

module pca_freq_fit (
  input  logic        clk,
  input  logic        clk_rst,
  input  logic        res_valid,
  input  logic [6:0]  res_position,
  input  logic [15:0] res_phase,
  input  logic [11:0] res_amplitude,
  input  logic        res_start,
  input  logic [7:0]  res_start_pulse,
  input  logic [8:0]  res_start_length,
  input  logic [8:0]  res_start_stride,
  input  logic [16:2] res_start_stride_sq,
  input  logic        res_end,
  input  logic [7:0]  res_end_pulse,
  input  logic [11:0] res_end_samples,
  input  logic [7:0]  res_end_windows,
  input  logic [1:0]  res_end_flags,
  output logic        fit_valid,
  output logic [6:0]  fit_position,
  output logic [15:0] fit_measured,
  output logic [11:0] fit_amplitude,
  output logic [11:0] fit_residual,
  output logic [31:0] fit_phase,
  output logic [31:0] fit_freq,
  output logic        fit_start,
  output logic [7:0]  fit_start_pulse,
  output logic [8:0]  fit_start_length,
  output logic [8:0]  fit_start_stride,
  output logic        fit_end,
  output logic [7:0]  fit_end_pulse,
  output logic [11:0] fit_end_samples,
  output logic [7:0]  fit_end_windows,
  output logic [1:0]  fit_end_flags,
  output logic [31:0] fit_end_phase,
  output logic [31:0] fit_end_freq
);

  localparam int LATENCY = 16;
  localparam int END_BITS = 30;

  // Return the position of the highest set bit plus one
  function automatic logic [6:0] bit_length(input logic [65:0] value);
    logic [6:0] length;
    length = 7'd0;
    for (int i = 0; i < 66; i++) begin
      if (value[i])
        length = 7'(i + 1);
    end
    return length;
  endfunction

  // Fit state
  logic [18:0]         weight;
  logic [30:0]         moment1;
  logic [41:0]         moment2_high;
  logic [49:0]         moment2;
  logic [65:0]         determinant;
  logic [31:0]         phase;
  logic [31:0]         prediction;
  logic [15:0]         prediction_rounded;
  logic [31:0]         freq;
  logic [8:0]          stride;
  logic [16:2]         stride_sq;
  logic [8:0]          next_stride;
  logic [16:2]         next_stride_sq;

  // Mantissas of the state, the top 16 bits and the shift that gives them
  logic [15:0]         determinant_mantissa;
  logic [5:0]          determinant_shift;
  logic [6:0]          determinant_length;
  logic [15:0]         moment2_mantissa;
  logic [5:0]          moment2_shift;
  logic [6:0]          moment2_length;
  logic [15:0]         moment1_mantissa;

  // The first moment has 31 bits, so its shift stays below 16
  logic [3:0]          moment1_shift;

  // Stage markers, stage[k] is high in the k-th clock after res_valid
  logic [LATENCY-1:1]  stage;

  // Loads and step enables, each decoded from the markers a clock ahead
  logic                window_load;
  logic                origin_load;
  logic                error_sum_load;
  logic                division_load;
  logic                shift_load;
  logic                determinant_load;
  logic                phase_gain_load;
  logic                freq_gain_load;
  logic                step_load;
  logic                line_load;
  logic                stride_load;
  logic                moment_load;
  logic                prediction_load;
  logic                round_load;
  logic                mantissa_load;
  logic                length_load;
  logic                output_load;
  logic                determinant_run;
  logic                origin_run;
  logic                division_run;
  logic                phase_gain_run;
  logic                freq_gain_run;
  logic [2:0]          normalize_determinant;

  // Unwrap stage
  logic [6:0]          amplitude_length;
  logic [6:0]          sum_length;
  logic [6:0]          top;
  logic [6:0]          top_held;
  logic [6:0]          held_position;
  logic [15:0]         held_phase;
  logic [11:0]         held_amplitude;
  logic [15:4]         error;
  logic [6:0]          determinant_offset;
  logic [6:0]          moment2_offset;
  logic [27:0]         weighted_mantissa;
  logic [11:0]         dividend;
  logic [3:0]          amplitude_shift;
  logic                amplitude_zero;

  // Determinant update, one amplitude digit per clock
  logic [11:0]         amplitude_digits;
  logic [59:0]         moment2_shifted;

  // Divisor estimate
  logic [49:0]         determinant_aligned;
  logic [44:0]         weighted_aligned;
  logic [17:0]         divisor_window;
  logic [1:0]          divisor_top;

  // Error products, both bytes of the error at once, from copies of the error for each moment
  logic [15:0]         error_next;
  logic [15:0]         error_moment2;
  logic [15:0]         error_moment1;
  logic signed [25:0]  moment2_error_high;
  logic signed [25:0]  moment2_error_low;
  logic signed [25:0]  moment1_error_high;
  logic signed [25:0]  moment1_error_low;
  logic signed [31:0]  moment2_error;
  logic signed [31:0]  moment1_error;

  // Division
  logic [1:0]          divisor_shift;
  logic [15:0]         divisor_first;
  logic [17:0]         divisor_first_double;
  logic [17:0]         divisor_first_triple;
  logic [19:0]         first_half;
  logic [19:0]         first_full;
  logic [19:0]         first_half_trial;
  logic [19:0]         first_full_trial;
  logic                half_next;
  logic [15:0]         remainder_start;
  logic [19:0]         trial_start;
  logic [15:0]         divisor;
  logic [17:0]         divisor_triple;
  logic [15:0]         remainder;
  logic [1:0]          quotient;
  logic                half;
  logic signed [7:0]   divisor_exponent;
  logic [19:0]         trial_single;
  logic [19:0]         trial_double;
  logic [19:0]         trial_triple;
  logic                quotient_high;
  logic [19:0]         trial_second;
  logic                quotient_low;
  logic [15:0]         remainder_first;

  // Gain products, one quotient digit per clock
  logic [1:0]          quotient_digit;
  logic signed [47:0]  phase_product;
  logic signed [47:0]  freq_product;
  logic signed [9:0]   shift0_full;
  logic signed [9:0]   shift1_full;
  logic [5:0]          shift0;
  logic [5:0]          shift1;
  logic signed [48:0]  phase_shifted;
  logic signed [47:0]  freq_shifted;
  logic [31:0]         phase_step;
  logic [31:0]         freq_step;

  // Shift of origin, one stride digit per clock
  logic [17:0]         stride_digits;
  logic [17:0]         square_digits;
  logic [27:0]         moment1_step;
  logic [41:0]         moment2_step;
  logic [31:0]         stride_freq;

  // Shared normalizer
  logic [65:0]         normalize_value;
  logic [6:0]          normalize_length;
  logic [5:0]          normalize_shift;
  logic [3:0]          moment1_shift_next;

  // Event delay lines
  logic [LATENCY-1:1]  start_delay;
  logic [25:0]         start_payload_delay [LATENCY-1:1];
  logic [LATENCY-1:1]  end_delay;
  logic [END_BITS-1:0] end_payload_delay [LATENCY-1:1];

  // Step the stage markers
  always_ff @(posedge clk) begin
    if (clk_rst)
      stage <= '0;
    else
      stage <= {stage[LATENCY-2:1], res_valid};
  end

  // Decode the loads and step enables a clock ahead
  // Each datapath gets its own register, so that no marker fans out into wide selects.
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      window_load <= 1'b0;
      origin_load <= 1'b0;
      error_sum_load <= 1'b0;
      division_load <= 1'b0;
      shift_load <= 1'b0;
      determinant_load <= 1'b0;
      phase_gain_load <= 1'b0;
      freq_gain_load <= 1'b0;
      step_load <= 1'b0;
      line_load <= 1'b0;
      stride_load <= 1'b0;
      moment_load <= 1'b0;
      prediction_load <= 1'b0;
      round_load <= 1'b0;
      mantissa_load <= 1'b0;
      length_load <= 1'b0;
      output_load <= 1'b0;
      determinant_run <= 1'b0;
      origin_run <= 1'b0;
      division_run <= 1'b0;
      phase_gain_run <= 1'b0;
      freq_gain_run <= 1'b0;
      normalize_determinant <= 3'd0;
    end
    else begin
      window_load <= res_valid;
      origin_load <= res_valid;
      error_sum_load <= stage[1];
      division_load <= stage[1];
      shift_load <= stage[2];
      determinant_load <= stage[7];
      phase_gain_load <= stage[1];
      freq_gain_load <= stage[1];
      step_load <= stage[10];
      line_load <= stage[11];
      stride_load <= stage[12];
      moment_load <= stage[10];
      prediction_load <= stage[13];
      round_load <= stage[14];
      mantissa_load <= stage[12];
      length_load <= stage[6] | stage[11];
      output_load <= stage[LATENCY-2];
      determinant_run <= res_valid | (|stage[5:1]);
      origin_run <= |stage[9:1];
      division_run <= |stage[8:2];
      phase_gain_run <= |stage[9:2];
      freq_gain_run <= |stage[9:2];
      normalize_determinant <= {3{stage[6] | stage[7]}};
    end
  end

  // Unwrap against the rounded prediction
  assign error_next = res_phase - prediction_rounded;

  // Bound the new determinant by bit lengths
  assign amplitude_length = bit_length({54'd0, res_amplitude});
  assign sum_length = amplitude_length + moment2_length;

  always_comb begin
    if (determinant_length > sum_length)
      top = determinant_length;
    else
      top = sum_length;
  end

  always_ff @(posedge clk) begin
    if (res_valid) begin
      held_position <= res_position;
      held_phase <= res_phase;
      held_amplitude <= res_amplitude;
      error <= error_next[15:4];
      error_moment2 <= error_next;
      error_moment1 <= error_next;
      top_held <= top;
      determinant_offset <= top - 7'(determinant_shift);
      moment2_offset <= top - 7'(moment2_shift);
      weighted_mantissa <= 28'(res_amplitude) * 28'(moment2_mantissa);
      amplitude_shift <= 4'(7'd12 - amplitude_length);
      dividend <= res_amplitude << (7'd12 - amplitude_length);
      amplitude_zero <= (res_amplitude == 12'd0);
      amplitude_digits <= res_amplitude;
      moment2_shifted <= 60'(moment2);
    end
    else if (determinant_run) begin
      amplitude_digits <= amplitude_digits >> 2;
      moment2_shifted <= moment2_shifted << 2;
    end
  end

  // Estimate the new determinant from the mantissas
  assign determinant_aligned = {determinant_mantissa, 17'd0, 17'd0} >> determinant_offset;
  assign weighted_aligned = {weighted_mantissa, 17'd0} >> moment2_offset;

  // Add the aligned parts, and keep a copy of the top two bits
  // The copy drives only the normalizing select, so the window's own bits are not slowed by its fanout.
  always_ff @(posedge clk) begin
    if (window_load) begin
      divisor_window <= determinant_aligned[34:17] + weighted_aligned[17:0];
      divisor_top <= 2'((determinant_aligned[34:17] + weighted_aligned[17:0]) >> 16);
    end
  end

  // Multiply both error bytes by the moment mantissas, and add the two products a clock later
  // Each moment takes its own copy of the error, which keeps the residual's register off these paths.
  always_ff @(posedge clk) begin
    if (window_load) begin
      moment2_error_high <= signed'({error_moment2[15], error_moment2[15:8]}) * signed'({1'b0, moment2_mantissa});
      moment2_error_low <= signed'({1'b0, error_moment2[7:0]}) * signed'({1'b0, moment2_mantissa});
      moment1_error_high <= signed'({error_moment1[15], error_moment1[15:8]}) * signed'({1'b0, moment1_mantissa});
      moment1_error_low <= signed'({1'b0, error_moment1[7:0]}) * signed'({1'b0, moment1_mantissa});
    end
  end

  always_ff @(posedge clk) begin
    if (error_sum_load) begin
      moment2_error <= (32'(moment2_error_high) <<< 8) + 32'(moment2_error_low);
      moment1_error <= (32'(moment1_error_high) <<< 8) + 32'(moment1_error_low);
    end
  end

  // Normalize the divisor to [2^15, 2^16)
  always_comb begin
    if (divisor_top[1])
      divisor_shift = 2'd2;
    else if (divisor_top[0])
      divisor_shift = 2'd1;
    else
      divisor_shift = 2'd0;
  end

  assign divisor_first = 16'(divisor_window >> divisor_shift);
  assign divisor_first_double = {1'b0, divisor_first, 1'b0};
  assign divisor_first_triple = 18'(divisor_first) + divisor_first_double;

  // Take the first two quotient bits, each trial from the dividend at once
  // The top bit is always one because the dividend is aligned to at least half the divisor.
  assign first_half = {4'd0, dividend, 4'd0} - {4'd0, divisor_first};
  assign first_full = {3'd0, dividend, 5'd0} - {4'd0, divisor_first};
  assign first_half_trial = {3'd0, dividend, 5'd0} - {4'd0, divisor_first} - {2'd0, divisor_first_double};
  assign first_full_trial = {2'd0, dividend, 6'd0} - {4'd0, divisor_first} - {2'd0, divisor_first_double};
  assign half_next = ~first_half[19];
  assign remainder_start = half_next ? first_half[15:0] : first_full[15:0];
  assign trial_start = half_next ? first_half_trial : first_full_trial;

  // Take two quotient bits per clock, all three trials side by side
  assign trial_single = {3'd0, remainder, 1'b0} - {4'd0, divisor};
  assign trial_double = {2'd0, remainder, 2'd0} - {4'd0, divisor};
  assign trial_triple = {2'd0, remainder, 2'd0} - {2'd0, divisor_triple};
  assign quotient_high = ~trial_single[19];
  assign trial_second = quotient_high ? trial_triple : trial_double;
  assign quotient_low = ~trial_second[19];
  assign remainder_first = quotient_high ? trial_single[15:0] : {remainder[14:0], 1'b0};

  always_ff @(posedge clk) begin
    if (division_load) begin
      divisor <= divisor_first;
      divisor_triple <= divisor_first_triple;
      half <= half_next;
      divisor_exponent <= 8'(top_held) - 8'sd17 + 8'(divisor_shift);
      quotient <= {1'b1, ~trial_start[19]};
      remainder <= trial_start[19] ? {remainder_start[14:0], 1'b0} : trial_start[15:0];
    end
    else if (division_run) begin
      quotient <= {quotient_high, quotient_low};
      remainder <= quotient_low ? trial_second[15:0] : {remainder_first[14:0], 1'b0};
    end
  end

  // Find the gain shifts
  assign shift0_full = 10'(divisor_exponent) + 10'(amplitude_shift) + 10'sd5 - 10'(half) - 10'(moment2_shift);
  assign shift1_full = 10'(divisor_exponent) + 10'(amplitude_shift) - 10'sd4 - 10'(half) - 10'(moment1_shift);

  always_ff @(posedge clk) begin
    if (shift_load) begin
      if (shift0_full < 0)
        shift0 <= 6'd0;
      else if (shift0_full > 10'sd63)
        shift0 <= 6'd63;
      else
        shift0 <= 6'(shift0_full);

      if (shift1_full < 0)
        shift1 <= 6'd0;
      else if (shift1_full > 10'sd63)
        shift1 <= 6'd63;
      else
        shift1 <= 6'(shift1_full);
    end
  end

  // Multiply the weighted errors by the quotient, one digit behind the division
  // Both products are cleared a clock before their first digit, so that no select stands before the adders.
  assign quotient_digit = amplitude_zero ? 2'd0 : quotient;

  always_ff @(posedge clk) begin
    if (phase_gain_load)
      phase_product <= 48'sd0;
    else if (phase_gain_run)
      phase_product <= (phase_product <<< 2)
                       + (quotient_digit[1] ? 48'(moment2_error) <<< 1 : 48'sd0)
                       + (quotient_digit[0] ? 48'(moment2_error) : 48'sd0);
  end

  always_ff @(posedge clk) begin
    if (freq_gain_load)
      freq_product <= 48'sd0;
    else if (freq_gain_run)
      freq_product <= (freq_product <<< 2)
                      + (quotient_digit[1] ? 48'(moment1_error) <<< 1 : 48'sd0)
                      + (quotient_digit[0] ? 48'(moment1_error) : 48'sd0);
  end

  // Scale the steps by the gain shifts, a clock before the line takes them
  assign phase_shifted = signed'({phase_product, 1'b0}) >>> shift0;
  assign freq_shifted = freq_product >>> shift1;

  always_ff @(posedge clk) begin
    if (step_load) begin
      phase_step <= phase_shifted[31:0];
      freq_step <= freq_shifted[31:0];
    end
  end

  // Update the line
  always_ff @(posedge clk) begin
    if (fit_start) begin
      phase <= 32'd0;
      freq <= 32'd0;
    end
    else if (line_load) begin
      phase <= prediction + phase_step;
      freq <= freq + freq_step;
    end
  end

  // Add the weighted second moment to the determinant, one digit per clock

  always_ff @(posedge clk) begin
    if (fit_start) begin
      weight <= 19'd0;
      determinant <= 66'd0;
    end
    else begin
      if (origin_load)
        weight <= weight + 19'(held_amplitude);

      if (determinant_run)
        determinant <= determinant
                       + (amplitude_digits[0] ? 66'(moment2_shifted) : 66'd0)
                       + (amplitude_digits[1] ? 66'(moment2_shifted) << 1 : 66'd0);
    end
  end

  // Multiply by the stride digits, high digit first
  // Bits 16 to 2 of the square are stored. Its bit 1 is always 0 and its bit 0 is bit 0 of the stride,
  // so both are loaded below the stored bits and come up as the last digit.
  always_ff @(posedge clk) begin
    if (origin_load) begin
      stride_digits <= {9'd0, stride};
      square_digits <= {1'b0, stride_sq, 1'b0, stride[0]};
      moment1_step <= 28'd0;
      moment2_step <= 42'd0;
    end
    else if (origin_run) begin
      stride_digits <= stride_digits << 2;
      square_digits <= square_digits << 2;
      moment1_step <= (moment1_step << 2)
                      + (stride_digits[17] ? 28'(weight) << 1 : 28'd0)
                      + (stride_digits[16] ? 28'(weight) : 28'd0);
      moment2_step <= (moment2_step << 2)
                      + (square_digits[17] ? 42'(weight) << 1 : 42'd0)
                      + (square_digits[16] ? 42'(weight) : 42'd0)
                      + (stride_digits[17] ? 42'(moment1) << 2 : 42'd0)
                      + (stride_digits[16] ? 42'(moment1) << 1 : 42'd0);
    end
  end

  // Advance the phase by the stride
  always_ff @(posedge clk) begin
    if (stride_load)
      stride_freq <= freq * 32'(stride);
  end

  // Round the prediction a clock after it is made
  // The next window can come at clock 16, and takes only the rounded top half for its unwrap.
  always_ff @(posedge clk) begin
    if (fit_start) begin
      prediction <= 32'd0;
      prediction_rounded <= 16'd0;
    end
    else begin
      if (prediction_load)
        prediction <= phase + stride_freq;

      if (round_load)
        prediction_rounded <= prediction[31:16] + {15'd0, prediction[15]};
    end
  end

  // Move the origin to the next window
  always_ff @(posedge clk) begin
    if (fit_start) begin
      moment1 <= 31'd0;
      moment2_high <= 42'd0;
      stride <= next_stride;
      stride_sq <= next_stride_sq;
    end
    else if (moment_load) begin
      moment1 <= moment1 + 31'(moment1_step);
      moment2_high <= moment2_high + moment2_step;
    end
  end

  // Add the constant low byte of the second moment
  // The moment starts at 1 and every step is a multiple of 256, so its low byte is always 1 and is not stored.
  assign moment2 = {moment2_high, 8'd1};

  // Hold the stride of the pulse that starts next
  always_ff @(posedge clk) begin
    if (res_start) begin
      next_stride <= res_start_stride;
      next_stride_sq <= res_start_stride_sq;
    end
  end

  // Normalize the determinant after its update (clocks 7 and 8), the moments after the shift (12 and 13)
  // Each copy of the select drives a third of the bits
  always_comb begin
    for (int i = 0; i < 66; i++) begin
      if (normalize_determinant[i / 22])
        normalize_value[i] = determinant[i];
      else
        normalize_value[i] = (i < 50) ? moment2[i % 50] : 1'b0;
    end
  end

  // Take the bit lengths in one clock and the mantissas in the next
  always_ff @(posedge clk) begin
    if (length_load) begin
      normalize_length <= bit_length(normalize_value);
      if (bit_length(normalize_value) > 7'd16)
        normalize_shift <= 6'(bit_length(normalize_value) - 7'd16);
      else
        normalize_shift <= 6'd0;

      if (bit_length({35'd0, moment1}) > 7'd16)
        moment1_shift_next <= 4'(bit_length({35'd0, moment1}) - 7'd16);
      else
        moment1_shift_next <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fit_start) begin
      determinant_mantissa <= 16'd0;
      determinant_shift <= 6'd0;
      determinant_length <= 7'd0;
    end
    else if (determinant_load) begin
      determinant_mantissa <= 16'(normalize_value >> normalize_shift);
      determinant_shift <= normalize_shift;
      determinant_length <= normalize_length;
    end
  end

  always_ff @(posedge clk) begin
    if (fit_start) begin
      moment2_mantissa <= 16'd1;
      moment2_shift <= 6'd0;
      moment2_length <= 7'd1;
      moment1_mantissa <= 16'd0;
      moment1_shift <= 4'd0;
    end
    else if (mantissa_load) begin
      moment2_mantissa <= 16'(normalize_value >> normalize_shift);
      moment2_shift <= normalize_shift;
      moment2_length <= normalize_length;
      moment1_mantissa <= 16'(moment1 >> moment1_shift_next);
      moment1_shift <= moment1_shift_next;
    end
  end

  // Delay the events
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      start_delay <= '0;
      end_delay <= '0;
    end
    else begin
      start_delay <= {start_delay[LATENCY-2:1], res_start};
      end_delay <= {end_delay[LATENCY-2:1], res_end};
    end
  end

  always_ff @(posedge clk) begin
    start_payload_delay[1] <= {res_start_pulse, res_start_length, res_start_stride};
    end_payload_delay[1] <= {res_end_pulse, res_end_samples, res_end_windows, res_end_flags};
    for (int i = 2; i < LATENCY; i++) begin
      start_payload_delay[i] <= start_payload_delay[i-1];
      end_payload_delay[i] <= end_payload_delay[i-1];
    end
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      fit_valid <= 1'b0;
      fit_start <= 1'b0;
      fit_end <= 1'b0;
    end
    else begin
      fit_valid <= stage[LATENCY-1];
      fit_start <= start_delay[LATENCY-1];
      fit_end <= end_delay[LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    {fit_start_pulse, fit_start_length, fit_start_stride} <= start_payload_delay[LATENCY-1];
    {fit_end_pulse, fit_end_samples, fit_end_windows, fit_end_flags} <= end_payload_delay[LATENCY-1];
  end

  // Keep the last estimate for the end event, and clear it after a start
  always_ff @(posedge clk) begin
    if (fit_start) begin
      fit_phase <= 32'd0;
      fit_freq <= 32'd0;
    end
    else if (output_load) begin
      fit_phase <= phase;
      fit_freq <= freq;
    end
  end

  // Take the window fields from the registers that hold them until the next window
  assign fit_position = held_position;
  assign fit_measured = held_phase;
  assign fit_amplitude = held_amplitude;
  assign fit_residual = error[15:4];

  // Report no estimate for a pulse that starts and ends in one clock; an end
  // that meets a start with flag 1 set closes the pulse before and keeps its estimate
  assign fit_end_phase = (fit_start && !fit_end_flags[1]) ? 32'd0 : fit_phase;
  assign fit_end_freq = (fit_start && !fit_end_flags[1]) ? 32'd0 : fit_freq;

endmodule
