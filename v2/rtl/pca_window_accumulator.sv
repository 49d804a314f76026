// Release 2.0, the 100 MHz grade: Window accumulator

module pca_window_accumulator #(
  parameter int RE_LOW = 18,
  parameter int ES_LOW = 17,
  parameter int ER_LOW = 21
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               restart,
  input  logic signed [28:0] sample_re,
  input  logic signed [28:0] sample_im,
  input  logic [23:0]        sample_es,
  input  logic [31:0]        sample_er,
  output logic signed [36:0] sum_re,
  output logic signed [36:0] sum_im,
  output logic [32:0]        sum_es,
  output logic [40:0]        sum_er,
  output logic               carry_re,
  output logic               carry_im,
  output logic               carry_es,
  output logic               carry_er
);

  // Gate the clock while no window uses this accumulator
  logic gated_clk;

  pca_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // Register the restart once for each half, so that no select drives more than about 20 bits
  logic restart_re_low;
  logic restart_re_high;
  logic restart_im_low;
  logic restart_im_high;
  logic restart_es_low;
  logic restart_es_high;
  logic restart_er_low;
  logic restart_er_high;

  always_ff @(posedge clk) begin
    restart_re_low <= restart;
    restart_re_high <= restart;
    restart_im_low <= restart;
    restart_im_high <= restart;
    restart_es_low <= restart;
    restart_es_high <= restart;
    restart_er_low <= restart;
    restart_er_high <= restart;
  end

  // Extend the samples to the sum widths
  logic [36:0] term_re;
  logic [36:0] term_im;
  logic [32:0] term_es;
  logic [40:0] term_er;

  assign term_re = 37'(sample_re);
  assign term_im = 37'(sample_im);
  assign term_es = 33'(sample_es);
  assign term_er = 41'(sample_er);

  // Add the low halves with their carry out
  logic [RE_LOW:0] low_re;
  logic [RE_LOW:0] low_im;
  logic [ES_LOW:0] low_es;
  logic [ER_LOW:0] low_er;

  assign low_re = {1'b0, sum_re[RE_LOW-1:0]} + {1'b0, term_re[RE_LOW-1:0]};
  assign low_im = {1'b0, sum_im[RE_LOW-1:0]} + {1'b0, term_im[RE_LOW-1:0]};
  assign low_es = {1'b0, sum_es[ES_LOW-1:0]} + {1'b0, term_es[ES_LOW-1:0]};
  assign low_er = {1'b0, sum_er[ER_LOW-1:0]} + {1'b0, term_er[ER_LOW-1:0]};

  // Add the high halves with the carry of the last clock
  logic [36-RE_LOW:0] high_re;
  logic [36-RE_LOW:0] high_im;
  logic [32-ES_LOW:0] high_es;
  logic [40-ER_LOW:0] high_er;

  assign high_re = sum_re[36:RE_LOW] + term_re[36:RE_LOW] + (37-RE_LOW)'(carry_re);
  assign high_im = sum_im[36:RE_LOW] + term_im[36:RE_LOW] + (37-RE_LOW)'(carry_im);
  assign high_es = sum_es[32:ES_LOW] + term_es[32:ES_LOW] + (33-ES_LOW)'(carry_es);
  assign high_er = sum_er[40:ER_LOW] + term_er[40:ER_LOW] + (41-ER_LOW)'(carry_er);

  // Restart from the sample alone, with no carry from the old window.
  // A sum read at any clock is its halves plus the pending carry at the
  // bottom of the high half.
  always_ff @(posedge gated_clk) begin
    sum_re[RE_LOW-1:0] <= restart_re_low ? term_re[RE_LOW-1:0] : low_re[RE_LOW-1:0];
    sum_im[RE_LOW-1:0] <= restart_im_low ? term_im[RE_LOW-1:0] : low_im[RE_LOW-1:0];
    sum_es[ES_LOW-1:0] <= restart_es_low ? term_es[ES_LOW-1:0] : low_es[ES_LOW-1:0];
    sum_er[ER_LOW-1:0] <= restart_er_low ? term_er[ER_LOW-1:0] : low_er[ER_LOW-1:0];
    carry_re <= ~restart_re_low & low_re[RE_LOW];
    carry_im <= ~restart_im_low & low_im[RE_LOW];
    carry_es <= ~restart_es_low & low_es[ES_LOW];
    carry_er <= ~restart_er_low & low_er[ER_LOW];
  end

  always_ff @(posedge gated_clk) begin
    sum_re[36:RE_LOW] <= restart_re_high ? term_re[36:RE_LOW] : high_re;
    sum_im[36:RE_LOW] <= restart_im_high ? term_im[36:RE_LOW] : high_im;
    sum_es[32:ES_LOW] <= restart_es_high ? term_es[32:ES_LOW] : high_es;
    sum_er[40:ER_LOW] <= restart_er_high ? term_er[40:ER_LOW] : high_er;
  end

endmodule
