// Release 2.1, the 100 MHz grade: SRAM bank wrapper

module pca_sram_bank #(
  parameter bit PORT1_USED = 1'b1
) (
  input  logic        clk,
  input  logic        clk_rst,
  input  logic        scan_en,
  input  logic        p0_select,
  input  logic        p0_closing,
  input  logic        p0_write,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_select,
  input  logic        p1_closing,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic p0_gclk;
  logic p1_clk;
  logic p1_csb;

  // Gate each port's clock
  // The macro latches its chip select at the rising edge and opens a row while the clock is low, so a port
  // clocked with its select high must get one more edge. The gate passes the selected edge, the edge after
  // it (p0_closing, the select one clock later) and every edge while the sample reset is asserted, so that
  // each access and each reset leaves the port closed.
  pca_clock_gate u_p0_gate (
    .clk         (clk),
    .enable      (p0_select | p0_closing | clk_rst),
    .test_enable (scan_en),
    .gclk        (p0_gclk)
  );

  // A port that is never selected has its clock and chip select tied high, so its row enable stays low
  // whatever its select latch holds from power-up.
  if (PORT1_USED) begin : g_port1
    pca_clock_gate u_p1_gate (
      .clk         (clk),
      .enable      (p1_select | p1_closing | clk_rst),
      .test_enable (scan_en),
      .gclk        (p1_clk)
    );

    assign p1_csb = ~p1_select;
  end
  else begin : g_port1_tied
    assign p1_clk = 1'b1;
    assign p1_csb = 1'b1;
  end

  // Map active-high controls to the macro pins
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (p0_gclk),
    .csb0   (~p0_select),
    .web0   (~p0_write),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (p1_clk),
    .csb1   (p1_csb),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
