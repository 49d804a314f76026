// Release 2.0, the 100 MHz grade: Window accumulator

module pca_window_accumulator (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               load,
  input  logic signed [28:0] sample_re,
  input  logic signed [28:0] sample_im,
  input  logic [23:0]        sample_es,
  input  logic [31:0]        sample_er,
  output logic signed [36:0] sum_re,
  output logic signed [36:0] sum_im,
  output logic [32:0]        sum_es,
  output logic [40:0]        sum_er
);

  // Gate the clock while no window uses this accumulator
  logic gated_clk;

  pca_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // Restart or extend the sums
  logic signed [36:0] base_re;
  logic signed [36:0] base_im;
  logic [32:0]        base_es;
  logic [40:0]        base_er;

  assign base_re = load ? 37'sd0 : sum_re;
  assign base_im = load ? 37'sd0 : sum_im;
  assign base_es = load ? 33'd0 : sum_es;
  assign base_er = load ? 41'd0 : sum_er;

  always_ff @(posedge gated_clk) begin
    sum_re <= base_re + 37'(sample_re);
    sum_im <= base_im + 37'(sample_im);
    sum_es <= base_es + 33'(sample_es);
    sum_er <= base_er + 41'(sample_er);
  end

endmodule
