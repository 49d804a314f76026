// Release 2.0, the 100 MHz grade: Sample and reference correlator

module pca_correlator (
  input  logic               clk,
  input  logic               clk_rst,

  input  logic               cor_valid,
  input  logic signed [11:0] cor_i,
  input  logic signed [11:0] cor_q,
  input  logic [10:0]        cor_index,
  input  logic               cor_first,
  input  logic               cor_last,
  input  logic signed [15:0] ref_i,
  input  logic signed [15:0] ref_q,

  input  logic               cor_start,
  input  logic [7:0]         cor_start_pulse,
  input  logic [8:0]         cor_start_length,
  input  logic [8:0]         cor_start_stride,
  input  logic [16:2]        cor_start_stride_sq,
  input  logic               cor_end,
  input  logic [7:0]         cor_end_pulse,
  input  logic [11:0]        cor_end_samples,
  input  logic [1:0]         cor_end_flags,

  output logic               prod_valid,
  output logic [10:0]        prod_index,
  output logic               prod_first,
  output logic               prod_last,
  output logic signed [28:0] prod_re,
  output logic signed [28:0] prod_im,
  output logic [23:0]        prod_es,
  output logic [31:0]        prod_er,

  output logic               prod_start,
  output logic [7:0]         prod_start_pulse,
  output logic [8:0]         prod_start_length,
  output logic [8:0]         prod_start_stride,
  output logic [16:2]        prod_start_stride_sq,
  output logic               prod_end,
  output logic [7:0]         prod_end_pulse,
  output logic [11:0]        prod_end_samples,
  output logic [1:0]         prod_end_flags
);

  // Split operands into a signed high part and an unsigned low part
  logic signed [7:0]  ref_i_high;
  logic signed [8:0]  ref_i_low;
  logic signed [7:0]  ref_q_high;
  logic signed [8:0]  ref_q_low;
  logic signed [5:0]  sample_i_high;
  logic signed [6:0]  sample_i_low;
  logic signed [5:0]  sample_q_high;
  logic signed [6:0]  sample_q_low;

  assign ref_i_high = ref_i[15:8];
  assign ref_i_low = {1'b0, ref_i[7:0]};
  assign ref_q_high = ref_q[15:8];
  assign ref_q_low = {1'b0, ref_q[7:0]};
  assign sample_i_high = cor_i[11:6];
  assign sample_i_low = {1'b0, cor_i[5:0]};
  assign sample_q_high = cor_q[11:6];
  assign sample_q_low = {1'b0, cor_q[5:0]};

  // Register the partial products
  logic signed [19:0] re_high_i;
  logic signed [19:0] re_low_i;
  logic signed [19:0] re_high_q;
  logic signed [19:0] re_low_q;
  logic signed [19:0] im_high_qi;
  logic signed [19:0] im_low_qi;
  logic signed [19:0] im_high_iq;
  logic signed [19:0] im_low_iq;
  logic [16:0]        es_high_i;
  logic [16:0]        es_low_i;
  logic [16:0]        es_high_q;
  logic [16:0]        es_low_q;
  logic signed [23:0] er_high_i;
  logic [22:0]        er_low_i;
  logic signed [23:0] er_high_q;
  logic [22:0]        er_low_q;
  logic [10:0]        index_1;

  // Form the energy products
  // A word times its own low bits ends in the square of those bits, so bit 1 of a low product is always 0.
  // A sample times its own high part is never negative and stays below 2^17. Neither bit is stored.
  logic signed [17:0] es_high_i_product;
  logic signed [17:0] es_low_i_product;
  logic signed [17:0] es_high_q_product;
  logic signed [17:0] es_low_q_product;
  logic signed [23:0] er_low_i_product;
  logic signed [23:0] er_low_q_product;

  assign es_high_i_product = cor_i * sample_i_high;
  assign es_low_i_product = cor_i * sample_i_low;
  assign es_high_q_product = cor_q * sample_q_high;
  assign es_low_q_product = cor_q * sample_q_low;
  assign er_low_i_product = ref_i * ref_i_low;
  assign er_low_q_product = ref_q * ref_q_low;

  always_ff @(posedge clk) begin
    re_high_i <= cor_i * ref_i_high;
    re_low_i <= cor_i * ref_i_low;
    re_high_q <= cor_q * ref_q_high;
    re_low_q <= cor_q * ref_q_low;
    im_high_qi <= cor_q * ref_i_high;
    im_low_qi <= cor_q * ref_i_low;
    im_high_iq <= cor_i * ref_q_high;
    im_low_iq <= cor_i * ref_q_low;
    es_high_i <= es_high_i_product[16:0];
    es_low_i <= {es_low_i_product[17:2], es_low_i_product[0]};
    es_high_q <= es_high_q_product[16:0];
    es_low_q <= {es_low_q_product[17:2], es_low_q_product[0]};
    er_high_i <= ref_i * ref_i_high;
    er_low_i <= {er_low_i_product[23:2], er_low_i_product[0]};
    er_high_q <= ref_q * ref_q_high;
    er_low_q <= {er_low_q_product[23:2], er_low_q_product[0]};
    index_1 <= cor_index;
  end

  // Sum the high parts
  logic signed [20:0] re_high_sum;
  logic signed [20:0] im_high_sum;
  logic signed [18:0] es_high_sum;
  logic signed [24:0] er_high_sum;

  assign re_high_sum = 21'(re_high_i) + 21'(re_high_q);
  assign im_high_sum = 21'(im_high_qi) - 21'(im_high_iq);
  assign es_high_sum = 19'(es_high_i) + 19'(es_high_q);
  assign er_high_sum = 25'(er_high_i) + 25'(er_high_q);

  // Restore bit 1 of the low energy products
  logic signed [17:0] es_low_i_word;
  logic signed [17:0] es_low_q_word;
  logic signed [23:0] er_low_i_word;
  logic signed [23:0] er_low_q_word;

  assign es_low_i_word = {es_low_i[16:1], 1'b0, es_low_i[0]};
  assign es_low_q_word = {es_low_q[16:1], 1'b0, es_low_q[0]};
  assign er_low_i_word = {er_low_i[22:1], 1'b0, er_low_i[0]};
  assign er_low_q_word = {er_low_q[22:1], 1'b0, er_low_q[0]};

  // Add the low parts
  logic signed [28:0] re_sum;
  logic signed [28:0] im_sum;
  logic signed [23:0] es_sum;
  logic signed [31:0] er_sum;

  assign re_sum = (29'(re_high_sum) <<< 8) + 29'(re_low_i) + 29'(re_low_q);
  assign im_sum = (29'(im_high_sum) <<< 8) + 29'(im_low_qi) - 29'(im_low_iq);
  assign es_sum = (24'(es_high_sum) <<< 6) + 24'(es_low_i_word) + 24'(es_low_q_word);
  assign er_sum = (32'(er_high_sum) <<< 8) + 32'(er_low_i_word) + 32'(er_low_q_word);

  // Register the products
  always_ff @(posedge clk) begin
    prod_re <= re_sum;
    prod_im <= im_sum;
    prod_es <= es_sum;
    prod_er <= er_sum;
    prod_index <= index_1;
  end

  // Delay the sample flags
  logic valid_1;
  logic first_1;
  logic last_1;

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
      prod_valid <= 1'b0;
      prod_first <= 1'b0;
      prod_last <= 1'b0;
    end else begin
      valid_1 <= cor_valid;
      first_1 <= cor_first;
      last_1 <= cor_last;
      prod_valid <= valid_1;
      prod_first <= first_1;
      prod_last <= last_1;
    end
  end

  // Delay the events
  logic        start_1;
  logic [7:0]  start_pulse_1;
  logic [8:0]  start_length_1;
  logic [8:0]  start_stride_1;
  logic [16:2] start_stride_sq_1;
  logic        end_1;
  logic [7:0]  end_pulse_1;
  logic [11:0] end_samples_1;
  logic [1:0]  end_flags_1;

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      start_1 <= 1'b0;
      end_1 <= 1'b0;
      prod_start <= 1'b0;
      prod_end <= 1'b0;
    end else begin
      start_1 <= cor_start;
      end_1 <= cor_end;
      prod_start <= start_1;
      prod_end <= end_1;
    end
  end

  always_ff @(posedge clk) begin
    start_pulse_1 <= cor_start_pulse;
    start_length_1 <= cor_start_length;
    start_stride_1 <= cor_start_stride;
    start_stride_sq_1 <= cor_start_stride_sq;
    end_pulse_1 <= cor_end_pulse;
    end_samples_1 <= cor_end_samples;
    end_flags_1 <= cor_end_flags;
    prod_start_pulse <= start_pulse_1;
    prod_start_length <= start_length_1;
    prod_start_stride <= start_stride_1;
    prod_start_stride_sq <= start_stride_sq_1;
    prod_end_pulse <= end_pulse_1;
    prod_end_samples <= end_samples_1;
    prod_end_flags <= end_flags_1;
  end

endmodule
