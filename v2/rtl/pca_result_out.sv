// Release 2.0, the 100 MHz grade: Record formatter and output stream

module pca_result_out (
  input  logic        clk,
  input  logic        clk_rst,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [32:0] res_es,
  input  logic [40:0] res_er,
  input  logic        fit_valid,
  input  logic [6:0]  fit_position,
  input  logic [15:0] fit_measured,
  input  logic [11:0] fit_amplitude,
  input  logic [11:0] fit_residual,
  input  logic [31:0] fit_phase,
  input  logic [31:0] fit_freq,
  input  logic        fit_start,
  input  logic [7:0]  fit_start_pulse,
  input  logic [8:0]  fit_start_length,
  input  logic [8:0]  fit_start_stride,
  input  logic        fit_end,
  input  logic [7:0]  fit_end_pulse,
  input  logic [11:0] fit_end_samples,
  input  logic [7:0]  fit_end_windows,
  input  logic [1:0]  fit_end_flags,
  input  logic [31:0] fit_end_phase,
  input  logic [31:0] fit_end_freq,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        record_dropped_set,
  output logic        drop_count_inc
);

  localparam int ROWS = 32;
  localparam logic [5:0] BEATS = 6'(ROWS);

  logic        energy_gclk;
  logic [31:0] window_es;
  logic [31:0] window_er;
  logic        pulse_gclk;
  logic [7:0]  pulse_number;
  logic [8:0]  pulse_length;
  logic [8:0]  pulse_stride;
  logic        same_pulse;
  logic        pending_gclk;
  logic        pending_valid;
  logic [7:0]  pending_pulse;
  logic [7:0]  pending_windows;
  logic [8:0]  pending_length;
  logic [8:0]  pending_stride;
  logic [11:0] pending_samples;
  logic [1:0]  pending_flags;
  logic [31:0] pending_phase;
  logic [31:0] pending_freq;
  logic [63:0] first_beat;
  logic [63:0] second_beat;
  logic [63:0] third_beat;
  logic        offer;
  logic [5:0]  record_beats;
  logic        admit;
  logic [5:0]  count;
  logic        output_last;
  logic [5:0]  count_kept;
  logic [5:0]  count_taken;
  logic [4:0]  write_row;
  logic [4:0]  read_row;
  logic [63:0] lane_data [4];
  logic [63:0] row_data [ROWS];
  logic [63:0] head;
  logic [1:0]  read_phase;
  logic        two_beat_record;
  logic        head_last;
  logic        load_output;
  logic        output_valid;
  logic        output_gclk;
  logic        dropped;

  // Hold the energies of the window until its fit is done. The fit takes
  // exactly 16 clocks and windows come at least 16 apart, so the register
  // still holds them when the next window's energies load in that clock.
  pca_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gclk        (energy_gclk)
  );

  always_ff @(posedge energy_gclk) begin
    window_es <= res_es[31:0];
    window_er <= res_er[39:8];
  end

  // Latch the pulse number for the window records, and the window pair for the pulse record
  pca_clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (fit_start),
    .test_enable (scan_en),
    .gclk        (pulse_gclk)
  );

  always_ff @(posedge pulse_gclk) begin
    pulse_number <= fit_start_pulse;
    pulse_length <= fit_start_length;
    pulse_stride <= fit_start_stride;
  end

  // Stage the pulse record for one clock
  // A pulse that starts and ends in one clock takes its pair from the start event. An end that meets a
  // start with flag 1 set closes the pulse before, whose pair is still latched.
  assign same_pulse = fit_start & ~fit_end_flags[1];

  pca_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (fit_end),
    .test_enable (scan_en),
    .gclk        (pending_gclk)
  );

  always_ff @(posedge pending_gclk) begin
    pending_pulse <= fit_end_pulse;
    pending_windows <= fit_end_windows;
    pending_length <= same_pulse ? fit_start_length : pulse_length;
    pending_stride <= same_pulse ? fit_start_stride : pulse_stride;
    pending_samples <= fit_end_samples;
    pending_flags <= fit_end_flags;
    pending_phase <= fit_end_phase;
    pending_freq <= fit_end_freq;
  end

  always_ff @(posedge clk) begin
    if (clk_rst)
      pending_valid <= 1'b0;
    else
      pending_valid <= fit_end | (pending_valid & fit_valid);
  end

  // A window result never follows an end by one clock, so the staged record waits for no window
  assert property (@(posedge clk) disable iff (clk_rst !== 1'b0) !(fit_valid && pending_valid));

  // Format the record
  always_comb begin
    if (fit_valid) begin
      first_beat = {4'h1, pulse_number, 1'b0, fit_position, fit_amplitude, fit_residual, 4'h0, fit_measured};
      second_beat = {fit_freq, fit_phase};
    end
    else begin
      first_beat = {4'h2, pending_pulse, pending_windows, pending_samples, 7'd0, pending_length, 3'd0, pending_stride,
                    2'd0, pending_flags};
      second_beat = {pending_freq, pending_phase};
    end
  end

  assign third_beat = {window_es, window_er};

  // Admit a record only when all its beats fit
  assign offer = fit_valid | pending_valid;
  assign record_beats = fit_valid ? 6'd3 : 6'd2;
  assign admit = offer & (count <= BEATS - record_beats);

  // Steer the beats onto four lanes, since beat k of a record goes to row write_row + k
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] offset;

    assign offset = 2'(lane) - write_row[1:0];

    always_comb begin
      case (offset)
        2'd0: lane_data[lane] = first_beat;
        2'd1: lane_data[lane] = second_beat;
        default: lane_data[lane] = third_beat;
      endcase
    end
  end

  // Write each beat of an admitted record into its row
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [4:0]  distance;
    logic        write;
    logic        gclk;
    logic [63:0] data;

    assign distance = 5'(row) - write_row;
    assign write = admit & (distance < record_beats[4:0]);

    pca_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= lane_data[row % 4];
    end

    assign row_data[row] = data;
  end

  // Select the head beat
  assign head = row_data[read_row];

  // Mark the last beat, taking the record length from the type in the first beat
  assign head_last = (read_phase == 2'd2) | ((read_phase == 2'd1) & two_beat_record);

  // Count the beats with the host's take resolved last
  // The host's ready arrives late in the clock, so both counts are formed ahead of it.
  assign count_kept = count + (admit ? record_beats : 6'd0);
  assign count_taken = count_kept - 6'd1;

  // Move the head beat into the output register when it is free
  assign load_output = (count != 6'd0) & (~output_valid | m_axis_tready);

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      count <= 6'd0;
      write_row <= 5'd0;
      read_row <= 5'd0;
      read_phase <= 2'd0;
      output_valid <= 1'b0;
      dropped <= 1'b0;
    end
    else begin
      count <= load_output ? count_taken : count_kept;
      write_row <= write_row + (admit ? record_beats[4:0] : 5'd0);
      read_row <= read_row + (load_output ? 5'd1 : 5'd0);
      if (load_output)
        read_phase <= head_last ? 2'd0 : read_phase + 2'd1;
      output_valid <= load_output | (output_valid & ~m_axis_tready);
      dropped <= offer & ~admit;
    end
  end

  pca_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gclk        (output_gclk)
  );

  // Register the beat, and the length of a record at its first beat
  always_ff @(posedge output_gclk) begin
    m_axis_tdata <= head;
    output_last <= head_last;
    if (read_phase == 2'd0)
      two_beat_record <= head[61];
  end

  // Present no beat while in reset
  assign m_axis_tvalid = output_valid & ~clk_rst;

  // Hold the last-beat flag low without a beat
  // The output register has no reset, so the flag is qualified to be known from reset on.
  assign m_axis_tlast = output_last & m_axis_tvalid;

  // Report a dropped record to the status and the count
  assign record_dropped_set = dropped;
  assign drop_count_inc = dropped;

endmodule
