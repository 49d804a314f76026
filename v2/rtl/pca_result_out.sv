// Release 2.0, the 100 MHz grade: Record formatter and output stream

module pca_result_out (
  input  logic        clk,
  input  logic        clk_rst,
  input  logic        rst_n,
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
  logic        room;
  logic        admit;
  logic [5:0]  count;
  logic        output_last;
  logic [5:0]  count_kept;
  logic [5:0]  count_held;
  logic [5:0]  count_window;
  logic [5:0]  count_pulse;
  logic        filled;
  logic        moved;
  logic [4:0]  write_row;
  logic [4:0]  next_row;
  logic [4:0]  row_held;
  logic [63:0] lane_data [4];
  logic [63:0] row_data [ROWS];
  logic        head_gclk;
  logic        load_head;
  logic [63:0] head;
  logic [1:0]  read_phase;
  logic [1:0]  phase_after;
  logic [1:0]  phase_held;
  logic [1:0]  phase_moved;
  logic        two_beat_record;
  logic        head_last;
  logic        load_output;
  logic        last_ready;
  logic        last_stalled;
  logic        output_valid;
  logic        output_gclk;
  logic        release_first;
  logic        release_copy;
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
  // The count is the held count less the last clock's move, which the bound takes in its place.
  assign offer = fit_valid | pending_valid;
  assign record_beats = fit_valid ? 6'd3 : 6'd2;
  assign room = count_held <= BEATS - record_beats + {5'd0, moved};
  assign admit = offer & room;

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

  // Apply the last clock's move at the start of this one
  // The host's ready arrives late in the clock, so beside the port's own flags it only sets the move
  // register and two gate enables. The count, the next row and the beat phase take the move a clock
  // later, ahead of admission, which therefore sees the count that an update at once would give.
  assign count = count_held - {5'd0, moved};
  assign next_row = row_held + {4'd0, moved};
  assign read_phase = moved ? phase_moved : phase_held;
  assign filled = (count != 6'd0);

  // Register the FIFO's read side
  // The head register holds a copy of the oldest row, and that row stays counted and written until
  // its beat moves to the output register. Admission is therefore the one of a FIFO read straight
  // from its rows, and the copy adds no clock to the port.
  assign load_head = (~filled & offer) | load_output;

  pca_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gclk        (head_gclk)
  );

  // Load the first beat on offer into an empty or emptying FIFO, or else the next row
  // A beat on offer is written at write_row, which is the next row whenever at most one beat is held.
  always_ff @(posedge head_gclk) begin
    if (count <= 6'd1)
      head <= first_beat;
    else
      head <= row_data[next_row];
  end

  // Mark the last beat, taking the record length from the type in the first beat
  assign head_last = (read_phase == 2'd2) | ((read_phase == 2'd1) & two_beat_record);
  assign phase_after = head_last ? 2'd0 : read_phase + 2'd1;

  // Count the admitted beats
  // Both sums are formed from the held count at once, so that admission only selects one.
  assign count_window = count_held + (moved ? 6'd2 : 6'd3);
  assign count_pulse = count_held + (moved ? 6'd1 : 6'd2);
  assign count_kept = admit ? (fit_valid ? count_window : count_pulse) : count;

  // Move the head beat into the output register when it is free
  assign load_output = filled & (~output_valid | m_axis_tready);

  // Mark the beat in the output register as last for either answer of the host
  assign last_ready = filled & head_last;
  assign last_stalled = output_valid ? output_last : filled & head_last;

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      count_held <= 6'd0;
      write_row <= 5'd0;
      row_held <= 5'd1;
      phase_held <= 2'd0;
      phase_moved <= 2'd0;
      moved <= 1'b0;
      output_valid <= 1'b0;
      output_last <= 1'b0;
      dropped <= 1'b0;
    end
    else begin
      count_held <= count_kept;
      write_row <= write_row + (admit ? record_beats[4:0] : 5'd0);
      row_held <= next_row;
      phase_held <= read_phase;
      phase_moved <= phase_after;
      moved <= load_output;
      output_valid <= filled | (output_valid & ~m_axis_tready);
      output_last <= m_axis_tready ? last_ready : last_stalled;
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
  // The last-beat flag is registered with the valid flag above, and falls when its beat is taken.
  always_ff @(posedge output_gclk) begin
    m_axis_tdata <= head;
    if (read_phase == 2'd0)
      two_beat_record <= head[61];
  end

  // Synchronize the reset's release again beside the ports
  // The copy clears as soon as rst_n falls and releases through two flops of its own, so that the
  // reset's wide fan-out stays off m_axis_tvalid and m_axis_tlast. Where rst_n rises near an edge the
  // copy and the domain's synchronizer may release a clock apart. The port never shows it, because
  // output_valid is held low until the domain's release and stays low for two clocks after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_first <= 1'b0;
      release_copy <= 1'b0;
    end
    else begin
      release_first <= 1'b1;
      release_copy <= release_first;
    end
  end

  // Present no beat while in reset
  assign m_axis_tvalid = output_valid & release_copy;

  // Hold the last-beat flag low without a beat
  assign m_axis_tlast = output_last & release_copy;

  // Report a dropped record to the status and the count
  assign record_dropped_set = dropped;
  assign drop_count_inc = dropped;

endmodule
