// Release 2.0, the 100 MHz grade: Reference store

module pca_ref_store (
  input  logic        clk,
  input  logic        clk_rst,
  input  logic        scan_en,
  input  logic        rd_valid,
  input  logic [10:0] rd_index,
  input  logic        ref_req,
  input  logic        ref_write,
  input  logic [10:0] ref_addr,
  input  logic [31:0] ref_wdata,
  output logic        ref_done,
  output logic [31:0] ref_rdata,
  output logic [15:0] ref_i,
  output logic [15:0] ref_q
);

  logic [7:0]  bank_done;
  logic [31:0] bank_rdata [8];
  logic [31:0] bank_read_data [8];
  logic [7:0]  bank_forwarded;
  logic        access_done;
  logic [31:0] access_rdata;
  logic [31:0] read_data;
  logic        forwarded;
  logic [31:0] forward_word;
  logic        forward_gclk;
  logic [31:0] readback_word;
  logic        readback_gclk;

  // Build the eight banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    pca_ref_bank #(
      .BANK (3'(b))
    ) u_bank (
      .clk            (clk),
      .clk_rst        (clk_rst),
      .scan_en        (scan_en),
      .rd_valid       (rd_valid),
      .rd_index       (rd_index),
      .ref_req        (ref_req),
      .ref_write      (ref_write),
      .ref_addr       (ref_addr),
      .ref_wdata      (ref_wdata),
      .access_done    (bank_done[b]),
      .access_rdata   (bank_rdata[b]),
      .read_data      (bank_read_data[b]),
      .read_forwarded (bank_forwarded[b])
    );
  end

  // Combine the bank outputs, each zero unless its bank answers
  always_comb begin
    access_rdata = 32'h0000_0000;
    read_data = 32'h0000_0000;
    for (int b = 0; b < 8; b++) begin
      access_rdata = access_rdata | bank_rdata[b];
      read_data = read_data | bank_read_data[b];
    end
  end

  assign access_done = |bank_done;
  assign forwarded = |bank_forwarded;

  // Hold the ring's write data for a forwarded read
  // Ring accesses come one at a time, so the word stays until a bank forwards it, and no
  // forwarding wire crosses the bank row.
  pca_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (ref_req & ref_write),
    .test_enable (scan_en),
    .gclk        (forward_gclk)
  );

  always_ff @(posedge forward_gclk) begin
    forward_word <= ref_wdata;
  end

  // Register the reference sample at the correlator, with the forwarded word added last
  always_ff @(posedge clk) begin
    ref_i <= read_data[15:0] | (forward_word[15:0] & {16{forwarded}});
    ref_q <= read_data[31:16] | (forward_word[31:16] & {16{forwarded}});
  end

  // Answer the ring access
  always_ff @(posedge clk) begin
    if (clk_rst)
      ref_done <= 1'b0;
    else
      ref_done <= access_done;
  end

  // Register the read-back word
  // It is left out of the ring fence and stands by the banks' port-0 data, so that only its word
  // crosses the bank row.
  pca_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gclk        (readback_gclk)
  );

  always_ff @(posedge readback_gclk) begin
    readback_word <= access_rdata;
  end

  assign ref_rdata = readback_word;

endmodule
