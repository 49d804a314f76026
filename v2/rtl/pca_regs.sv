// Release 2.0, the 100 MHz grade: Register file

module pca_regs (
  input  logic        clk,
  input  logic        clk_rst,
  input  logic        scan_en,
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_ack,
  output logic [1:0]  acc_status,
  output logic [31:0] acc_rdata,
  output logic        ref_req,
  output logic        ref_write,
  output logic [10:0] ref_addr,
  output logic [31:0] ref_wdata,
  input  logic        ref_done,
  input  logic [31:0] ref_rdata,
  output logic        stats_req,
  output logic [8:0]  stats_addr,
  input  logic        stats_done_ack,
  input  logic [31:0] stats_rdata,
  output logic        cfg_enable,
  output logic [8:0]  cfg_length,
  output logic [8:0]  cfg_stride,
  output logic [16:2] cfg_stride_sq,
  output logic        stats_arm,
  output logic [8:0]  stats_pulses,
  input  logic        config_error_set,
  input  logic        marker_error_set,
  input  logic        pulse_ended,
  input  logic        record_dropped_set,
  input  logic        drop_count_inc,
  input  logic        stats_armed,
  input  logic        stats_running,
  input  logic        stats_done,
  input  logic [8:0]  stats_count
);

  localparam logic [31:0] ID_VALUE = 32'h5043_4131;
  localparam logic [1:0]  STATUS_OK = 2'd0;
  localparam logic [1:0]  STATUS_IN_RESET = 2'd1;
  localparam logic [1:0]  STATUS_BAD_ADDRESS = 2'd2;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    EXECUTE,
    WAIT_REFERENCE,
    WAIT_STATS,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        accept;
  logic        refuse;
  logic        held_gclk;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [8:0]  held_stride;
  logic        decode_gclk;
  logic        is_register;
  logic        is_reference;
  logic        is_stats;
  logic [3:0]  register_index;
  logic [16:0] stride_square;
  logic [16:2] wdata_square;
  logic        select_control;
  logic        select_window;
  logic        select_pulses;
  logic        select_status;
  logic        select_drop_count;
  logic        write_allowed;
  logic        register_done;
  logic        complete;
  logic [31:0] register_value;
  logic [31:0] complete_rdata;
  logic [1:0]  complete_status;
  logic        rdata_gclk;
  logic        window_gclk;
  logic        pulses_gclk;
  logic        record_dropped;
  logic        config_error;
  logic        marker_error;
  logic [15:0] drop_count;
  logic        drop_gclk;
  logic        drop_clear;
  logic [31:0] pulse_count;
  logic        pulse_gclk;

  // Refuse a request found high after reset, which may have run before it
  assign accept = (state == IDLE) & acc_req;
  assign refuse = (state == WAIT_LOW) & acc_req;

  // Copy the held request into this domain
  pca_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_write <= acc_write;
    held_addr <= acc_addr;
    held_wdata <= acc_wdata;
  end

  // Hold the stride apart for its square
  // This copy equals held_wdata[24:16] and is kept on purpose. The held write data net is buffered along the
  // bank row, so a square fed from it would wait for that wire, while this copy sits beside the square.
  always_ff @(posedge held_gclk) begin
    held_stride <= acc_wdata[24:16];
  end

  // Decode the address and square the stride ahead of the write
  // Bit 1 of a square is always 0 and bit 0 is bit 0 of the stride, so bits 16 to 2 are kept and carried.
  assign stride_square = 17'(held_stride * held_stride);

  pca_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (state == DECODE),
    .test_enable (scan_en),
    .gclk        (decode_gclk)
  );

  always_ff @(posedge decode_gclk) begin
    is_register <= (held_addr[15:4] == 12'h000) & (held_addr[3:0] <= 4'h8) & (held_addr[3:0] != 4'h3);
    is_reference <= (held_addr[15:11] == 5'b00010);
    is_stats <= (held_addr[15:9] == 7'b0010000);
    register_index <= held_addr[3:0];
    wdata_square <= stride_square[16:2];
  end

  // Name the writable registers
  assign select_control = is_register & (register_index == 4'h1);
  assign select_window = is_register & (register_index == 4'h2);
  assign select_pulses = is_register & (register_index == 4'h4);
  assign select_status = is_register & (register_index == 4'h5);
  assign select_drop_count = is_register & (register_index == 4'h6);

  assign write_allowed = select_control | select_window | select_pulses | select_status | select_drop_count;
  // Finish register accesses and bad addresses in the execute clock
  assign register_done = (state == EXECUTE) & ~is_reference & ~(is_stats & ~held_write);

  // Step the access
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      state <= WAIT_LOW;
      acc_ack <= 1'b0;
      ref_req <= 1'b0;
      stats_req <= 1'b0;
    end
    else begin
      ref_req <= 1'b0;
      stats_req <= 1'b0;
      case (state)
        WAIT_LOW: begin
          if (acc_req) begin
            acc_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
          else begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (acc_req)
            state <= DECODE;
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (is_reference) begin
            ref_req <= 1'b1;
            state <= WAIT_REFERENCE;
          end
          else if (is_stats & ~held_write) begin
            stats_req <= 1'b1;
            state <= WAIT_STATS;
          end
          else begin
            acc_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        WAIT_REFERENCE: begin
          if (ref_done) begin
            acc_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        WAIT_STATS: begin
          if (stats_done_ack) begin
            acc_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!acc_req) begin
            acc_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // Pass the held request to the reference store and the statistics
  assign ref_write = held_write;
  assign ref_addr = held_addr[10:0];
  assign ref_wdata = held_wdata;
  assign stats_addr = held_addr[8:0];

  // Read the register file
  always_comb begin
    case (register_index)
      4'h0: register_value = ID_VALUE;
      4'h1: register_value = {30'd0, stats_armed, cfg_enable};
      4'h2: register_value = {7'd0, cfg_stride, 7'd0, cfg_length};
      4'h4: register_value = {23'd0, stats_pulses};
      4'h5: register_value = {21'd0, marker_error, config_error, record_dropped, 5'd0, stats_armed, stats_running, stats_done};
      4'h6: register_value = {16'd0, drop_count};
      4'h7: register_value = pulse_count;
      default: register_value = {23'd0, stats_count};
    endcase
  end

  // Complete the access with its data and status
  assign complete = refuse | register_done | ((state == WAIT_REFERENCE) & ref_done) | ((state == WAIT_STATS) & stats_done_ack);

  always_comb begin
    complete_status = STATUS_OK;
    complete_rdata = 32'd0;
    if (refuse) begin
      complete_status = STATUS_IN_RESET;
    end
    else if (state == WAIT_REFERENCE) begin
      if (!held_write)
        complete_rdata = ref_rdata;
    end
    else if (state == WAIT_STATS) begin
      complete_rdata = stats_rdata;
    end
    else if (is_register & (~held_write | write_allowed)) begin
      if (!held_write)
        complete_rdata = register_value;
    end
    else begin
      complete_status = STATUS_BAD_ADDRESS;
    end
  end

  pca_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    acc_rdata <= complete_rdata;
    acc_status <= complete_status;
  end

  // Write the control bits and the run request
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      cfg_enable <= 1'b0;
      stats_arm <= 1'b0;
    end
    else begin
      stats_arm <= 1'b0;
      if (register_done & held_write & select_control) begin
        cfg_enable <= held_wdata[0];
        stats_arm <= held_wdata[1];
      end
    end
  end

  // Write the window length, the stride and its square together
  // One write carries the pair, so a pulse never starts on half of a change.
  pca_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (clk_rst | (register_done & held_write & select_window)),
    .test_enable (scan_en),
    .gclk        (window_gclk)
  );

  always_ff @(posedge window_gclk) begin
    if (clk_rst) begin
      cfg_length <= 9'd64;
      cfg_stride <= 9'd32;
      cfg_stride_sq <= 15'(17'd1024 >> 2);
    end
    else begin
      cfg_length <= held_wdata[8:0];
      cfg_stride <= held_wdata[24:16];
      cfg_stride_sq <= wdata_square;
    end
  end

  // Write the run length
  pca_clock_gate u_pulses_gate (
    .clk         (clk),
    .enable      (clk_rst | (register_done & held_write & select_pulses)),
    .test_enable (scan_en),
    .gclk        (pulses_gclk)
  );

  always_ff @(posedge pulses_gclk) begin
    if (clk_rst)
      stats_pulses <= 9'd256;
    else
      stats_pulses <= held_wdata[8:0];
  end

  // Keep the sticky status bits, a set winning over a clear in the same clock
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      record_dropped <= 1'b0;
      config_error <= 1'b0;
      marker_error <= 1'b0;
    end
    else begin
      record_dropped <= record_dropped_set | (record_dropped & ~(register_done & held_write & select_status & held_wdata[8]));
      config_error <= config_error_set | (config_error & ~(register_done & held_write & select_status & held_wdata[9]));
      marker_error <= marker_error_set | (marker_error & ~(register_done & held_write & select_status & held_wdata[10]));
    end
  end

  // Count dropped records, saturating, a write clearing before the count
  assign drop_clear = register_done & held_write & select_drop_count;

  pca_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (clk_rst | drop_clear | drop_count_inc),
    .test_enable (scan_en),
    .gclk        (drop_gclk)
  );

  always_ff @(posedge drop_gclk) begin
    if (clk_rst)
      drop_count <= 16'd0;
    else if (drop_clear)
      drop_count <= {15'd0, drop_count_inc};
    else if (drop_count != 16'hFFFF)
      drop_count <= drop_count + 16'd1;
  end

  // Count ended pulses
  pca_clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (clk_rst | pulse_ended),
    .test_enable (scan_en),
    .gclk        (pulse_gclk)
  );

  always_ff @(posedge pulse_gclk) begin
    if (clk_rst)
      pulse_count <= 32'd0;
    else
      pulse_count <= pulse_count + 32'd1;
  end

endmodule
