// Reference store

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
  logic        access_done;
  logic [31:0] access_rdata;
  logic [31:0] read_data;
  logic        rdata_gclk;

  // Build the eight banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    pca_ref_bank #(
      .BANK (3'(b))
    ) u_bank (
      .clk          (clk),
      .clk_rst      (clk_rst),
      .scan_en      (scan_en),
      .rd_valid     (rd_valid),
      .rd_index     (rd_index),
      .ref_req      (ref_req),
      .ref_write    (ref_write),
      .ref_addr     (ref_addr),
      .ref_wdata    (ref_wdata),
      .access_done  (bank_done[b]),
      .access_rdata (bank_rdata[b]),
      .read_data    (bank_read_data[b])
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

  // Register the reference sample at the correlator
  always_ff @(posedge clk) begin
    ref_i <= read_data[15:0];
    ref_q <= read_data[31:16];
  end

  // Answer the ring access
  always_ff @(posedge clk) begin
    if (clk_rst)
      ref_done <= 1'b0;
    else
      ref_done <= access_done;
  end

  pca_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    ref_rdata <= access_rdata;
  end

endmodule
