// Release 2.1, the 100 MHz grade: Reference bank

module pca_ref_bank #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic        clk,
  input  logic        clk_rst,
  input  logic        scan_en,
  input  logic        rd_valid,
  input  logic [10:0] rd_index,
  input  logic        ref_req,
  input  logic        ref_write,
  input  logic [10:0] ref_addr,
  input  logic [31:0] ref_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic [31:0] read_data,
  output logic        read_forwarded
);

  logic        read_here;
  logic        same_word;
  logic        write_meets_read;
  logic        defer;
  logic        forward;
  logic        issue;
  logic        load;
  logic        readback;

  logic        p0_pending;
  logic        p0_waited;
  logic        p0_select;
  logic        p0_write;
  logic [7:0]  p0_addr;
  logic [31:0] p0_data;
  logic [31:0] p0_rdata;
  logic        p0_captured;
  logic        p0_finished;

  logic        p1_select;
  logic [7:0]  p1_addr;
  logic [31:0] p1_rdata;
  logic        p1_captured;
  logic        forward_pending;
  logic        forward_captured;
  logic        forward_held;
  logic        read_held;
  logic [31:0] read_word;
  logic        read_enable;

  logic        p1_addr_gclk;
  logic        p0_addr_gclk;
  logic        p0_data_gclk;
  logic        read_word_gclk;

  // Decode the correlator read for this bank
  assign read_here = rd_valid & (rd_index[10:8] == BANK);
  assign same_word = read_here & (rd_index[7:0] == p0_addr);

  // Compare the waiting write with the read given to port 1
  assign write_meets_read = p0_pending & p0_write & same_word;
  assign defer = write_meets_read & ~p0_waited;

  // A write that has already waited goes ahead. If port 1 is given the
  // same word again in that clock, the read is taken from the write data
  // instead of the macro, because a same-word read during a write is undefined.
  // The store holds that write data south of the bank row and adds it at the
  // correlator input, so this bank only flags the forwarded read.
  assign forward = write_meets_read & p0_waited;
  assign issue = p0_pending & ~defer;

  // Decode the ring access for this bank
  assign load = ref_req & (ref_addr[10:8] == BANK);
  assign readback = p0_captured & ~p0_write;

  // Track the ring access
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      p0_pending <= 1'b0;
      p0_waited <= 1'b0;
      p0_select <= 1'b0;
      p0_captured <= 1'b0;
      p0_finished <= 1'b0;
    end
    else begin
      p0_pending <= load | (p0_pending & defer);
      p0_waited <= defer;
      p0_select <= issue;
      p0_captured <= p0_select;
      p0_finished <= p0_captured;
    end
  end

  // Register the port-0 command
  pca_clock_gate u_p0_addr_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (p0_addr_gclk)
  );

  always_ff @(posedge p0_addr_gclk) begin
    p0_write <= ref_write;
    p0_addr <= ref_addr[7:0];
  end

  // Hold the write data, then the port-0 read data. The port ignores
  // din0 while it reads or idles, so one register serves both.
  pca_clock_gate u_p0_data_gate (
    .clk         (clk),
    .enable      (load | readback),
    .test_enable (scan_en),
    .gclk        (p0_data_gclk)
  );

  always_ff @(posedge p0_data_gclk) begin
    if (load)
      p0_data <= ref_wdata;
    else
      p0_data <= p0_rdata;
  end

  // Register the port-1 read
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      p1_select <= 1'b0;
      forward_pending <= 1'b0;
      p1_captured <= 1'b0;
      forward_captured <= 1'b0;
    end
    else begin
      p1_select <= read_here & ~forward;
      forward_pending <= forward;
      p1_captured <= p1_select;
      forward_captured <= forward_pending;
    end
  end

  pca_clock_gate u_p1_addr_gate (
    .clk         (clk),
    .enable      (read_here),
    .test_enable (scan_en),
    .gclk        (p1_addr_gclk)
  );

  always_ff @(posedge p1_addr_gclk) begin
    p1_addr <= rd_index[7:0];
  end

  // Connect the macro
  pca_sram_bank u_sram (
    .clk        (clk),
    .clk_rst    (clk_rst),
    .scan_en    (scan_en),
    .p0_select  (p0_select),
    .p0_closing (p0_captured),
    .p0_write   (p0_write),
    .p0_addr    (p0_addr),
    .p0_wdata   (p0_data),
    .p0_rdata   (p0_rdata),
    .p1_select  (p1_select),
    .p1_closing (p1_captured),
    .p1_addr    (p1_addr),
    .p1_rdata   (p1_rdata)
  );

  // Register the read data, zero when the bank did not read. The
  // register clears once after a read and is then gated off, and the
  // reset clears it. A forwarded read leaves it zero.
  always_ff @(posedge clk) begin
    if (clk_rst)
      read_held <= 1'b1;
    else
      read_held <= p1_captured;
  end

  assign read_enable = p1_captured | read_held;

  pca_clock_gate u_read_word_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (read_word_gclk)
  );

  always_ff @(posedge read_word_gclk) begin
    if (p1_captured)
      read_word <= p1_rdata;
    else
      read_word <= 32'h0000_0000;
  end

  // Flag a forwarded read beside the read data
  always_ff @(posedge clk) begin
    if (clk_rst)
      forward_held <= 1'b0;
    else
      forward_held <= forward_captured;
  end

  // Drive the bank outputs
  assign read_data = read_word;
  assign read_forwarded = forward_held;
  assign access_done = p0_finished;
  assign access_rdata = p0_data & {32{p0_finished & ~p0_write}};

endmodule
