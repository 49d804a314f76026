// Record formatter and output stream

module pca_result_out (
  input  logic        clk,
  input  logic        clk_rst,
  input  logic        scan_en,
  input  logic        fit_valid,
  input  logic [6:0]  fit_position,
  input  logic [15:0] fit_measured,
  input  logic [11:0] fit_amplitude,
  input  logic [11:0] fit_residual,
  input  logic [31:0] fit_phase,
  input  logic [31:0] fit_freq,
  input  logic        fit_start,
  input  logic [7:0]  fit_start_pulse,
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

  localparam int SLOTS = 16;
  localparam logic [5:0] BEATS = 6'(2 * SLOTS);

  logic        pulse_gclk;
  logic [7:0]  pulse_number;
  logic        pending_gclk;
  logic        pending_valid;
  logic [7:0]  pending_pulse;
  logic [7:0]  pending_windows;
  logic [11:0] pending_samples;
  logic [1:0]  pending_flags;
  logic [31:0] pending_phase;
  logic [31:0] pending_freq;
  logic        offer;
  logic        admit;
  logic [56:0] first_beat;
  logic [63:0] second_beat;
  logic [5:0]  count;
  logic [3:0]  write_slot;
  logic [4:0]  read_beat;
  logic [56:0] slot_first [SLOTS];
  logic [63:0] slot_second [SLOTS];
  logic [56:0] head_first;
  logic [63:0] head;
  logic        load_output;
  logic        output_valid;
  logic        output_gclk;
  logic        dropped;

  // Latch the pulse number for the window records
  pca_clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (fit_start),
    .test_enable (scan_en),
    .gclk        (pulse_gclk)
  );

  always_ff @(posedge pulse_gclk) begin
    pulse_number <= fit_start_pulse;
  end

  // Stage the pulse record for one clock
  pca_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (fit_end),
    .test_enable (scan_en),
    .gclk        (pending_gclk)
  );

  always_ff @(posedge pending_gclk) begin
    pending_pulse <= fit_end_pulse;
    pending_windows <= fit_end_windows;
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
  assert property (@(posedge clk) disable iff (clk_rst) !(fit_valid && pending_valid));

  // Format the record, with the constant fields of the first beat left out
  always_comb begin
    if (fit_valid) begin
      first_beat = {1'b0, pulse_number, 1'b0, fit_position, fit_amplitude, fit_residual, fit_measured};
      second_beat = {fit_freq, fit_phase};
    end
    else begin
      first_beat = {1'b1, pending_pulse, pending_windows, pending_samples, 12'd0, 14'd0, pending_flags};
      second_beat = {pending_freq, pending_phase};
    end
  end

  // Admit a record only when both its beats fit
  assign offer = fit_valid | pending_valid;
  assign admit = offer & (count <= BEATS - 6'd2);

  // Write both beats of a record into one slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        gclk;
    logic [56:0] first;
    logic [63:0] second;

    pca_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (admit & (write_slot == 4'(slot))),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      first <= first_beat;
      second <= second_beat;
    end

    assign slot_first[slot] = first;
    assign slot_second[slot] = second;
  end

  // Select the head beat and restore the constant fields
  assign head_first = slot_first[read_beat[4:1]];

  always_comb begin
    if (read_beat[0])
      head = slot_second[read_beat[4:1]];
    else
      head = {2'b00, head_first[56], ~head_first[56], head_first[55:16], 4'h0, head_first[15:0]};
  end

  // Move the head beat into the output register when it is free
  assign load_output = (count != 6'd0) & (~output_valid | m_axis_tready);

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      count <= 6'd0;
      write_slot <= 4'd0;
      read_beat <= 5'd0;
      output_valid <= 1'b0;
      dropped <= 1'b0;
    end
    else begin
      count <= count + (admit ? 6'd2 : 6'd0) - (load_output ? 6'd1 : 6'd0);
      write_slot <= write_slot + (admit ? 4'd1 : 4'd0);
      read_beat <= read_beat + (load_output ? 5'd1 : 5'd0);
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

  always_ff @(posedge output_gclk) begin
    m_axis_tdata <= head;
    m_axis_tlast <= read_beat[0];
  end

  // Present no beat while in reset
  assign m_axis_tvalid = output_valid & ~clk_rst;

  // Report a dropped record to the status and the count
  assign record_dropped_set = dropped;
  assign drop_count_inc = dropped;

endmodule
