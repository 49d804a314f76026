// Correlator and window bank unit testbench

module window_tb #(
  parameter int ACC_COUNT = 16
);

  localparam int DEPTH = 1 << 17;

  logic clk;
  logic clk_rst;

  initial begin
    clk = 1'b0;
    clk_rst = 1'b1;
    forever #5 clk = ~clk;
  end

  // Load the stimulus and the expected beats
  logic [139:0] stimulus [DEPTH];
  logic [227:0] expected_products [DEPTH];
  logic [263:0] expected_windows [DEPTH];
  string        folder;

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      $fatal(1, "window_tb: no +data folder");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/products.hex"}, expected_products);
    $readmemh({folder, "/windows.hex"}, expected_windows);
  end

  // Drive the correlator inputs
  logic               cor_valid;
  logic               cor_first;
  logic               cor_last;
  logic               cor_start;
  logic               cor_end;
  logic [10:0]        cor_index;
  logic signed [11:0] cor_i;
  logic signed [11:0] cor_q;
  logic signed [15:0] ref_i;
  logic signed [15:0] ref_q;
  logic [7:0]         cor_start_pulse;
  logic [8:0]         cor_start_length;
  logic [8:0]         cor_start_stride;
  logic [16:2]        cor_start_stride_sq;
  logic [7:0]         cor_end_pulse;
  logic [11:0]        cor_end_samples;
  logic [1:0]         cor_end_flags;
  logic [134:0]       beat;

  assign {cor_end_flags, cor_end_samples, cor_end_pulse, cor_start_stride_sq, cor_start_stride, cor_start_length,
          cor_start_pulse, ref_q, ref_i, cor_q, cor_i, cor_index, cor_end, cor_start, cor_last, cor_first,
          cor_valid} = beat;

  // Connect the units
  logic               prod_valid;
  logic [10:0]        prod_index;
  logic               prod_first;
  logic               prod_last;
  logic signed [28:0] prod_re;
  logic signed [28:0] prod_im;
  logic [23:0]        prod_es;
  logic [31:0]        prod_er;
  logic               prod_start;
  logic [7:0]         prod_start_pulse;
  logic [8:0]         prod_start_length;
  logic [8:0]         prod_start_stride;
  logic [16:2]        prod_start_stride_sq;
  logic               prod_end;
  logic [7:0]         prod_end_pulse;
  logic [11:0]        prod_end_samples;
  logic [1:0]         prod_end_flags;

  pca_correlator u_correlator (.*);

  logic               scan_en = 1'b0;
  logic               win_valid;
  logic [6:0]         win_position;
  logic signed [36:0] win_re;
  logic signed [36:0] win_im;
  logic [32:0]        win_es;
  logic [40:0]        win_er;
  logic               win_start;
  logic [7:0]         win_start_pulse;
  logic [8:0]         win_start_length;
  logic [8:0]         win_start_stride;
  logic [16:2]        win_start_stride_sq;
  logic               win_end;
  logic [7:0]         win_end_pulse;
  logic [11:0]        win_end_samples;
  logic [7:0]         win_end_windows;
  logic [1:0]         win_end_flags;

  pca_window_bank #(.ACC_COUNT(ACC_COUNT)) u_bank (.*);

  // Pack the outputs as the stimulus script does, with idle fields zero
  logic [227:0] product_beat;
  logic [263:0] window_beat;
  int           cycle;

  always_comb begin
    product_beat = {
      3'b0,
      prod_end ? {prod_end_flags, prod_end_samples, prod_end_pulse} : 22'd0, prod_end,
      prod_start ? {prod_start_stride_sq, prod_start_stride, prod_start_length, prod_start_pulse} : 41'd0, prod_start,
      prod_valid ? {prod_er, prod_es, prod_im, prod_re, prod_index, prod_last, prod_first} : 127'd0, prod_valid,
      32'(cycle)};
    window_beat = {
      3'd0,
      win_end ? {win_end_flags, win_end_windows, win_end_samples, win_end_pulse} : 30'd0, win_end,
      win_start ? {win_start_stride_sq, win_start_stride, win_start_length, win_start_pulse} : 41'd0, win_start,
      win_valid ? {win_er, win_es, win_im, win_re, win_position} : 155'd0, win_valid,
      32'(cycle)};
  end

  // Run the stimulus and compare every beat in order
  int product_count;
  int window_count;
  int product_next;
  int window_next;
  int errors;

  initial begin
    beat = '0;
    errors = 0;
    product_next = 1;
    window_next = 1;
    repeat (4) @(negedge clk);
    clk_rst = 1'b0;
    product_count = int'(expected_products[0]);
    window_count = int'(expected_windows[0]);
    $display("window_tb: ACC_COUNT %0d, %0d clocks, %0d product beats, %0d window beats",
             ACC_COUNT, int'(stimulus[0]), product_count, window_count);

    for (cycle = 0; cycle < int'(stimulus[0]) + 8; cycle++) begin
      @(negedge clk);
      beat = (cycle < int'(stimulus[0])) ? stimulus[cycle + 1][134:0] : '0;
      #1;
      if ($isunknown({prod_valid, prod_start, prod_end, win_valid, win_start, win_end})) begin
        errors++;
        $error("window_tb: unknown valid or event at clock %0d", cycle);
      end
      if (prod_valid || prod_start || prod_end) begin
        if (product_next > product_count || product_beat !== expected_products[product_next]) begin
          errors++;
          if (errors < 10) begin
            $error("window_tb: product beat %0d at clock %0d is %h, expected %h", product_next, cycle,
                   product_beat, expected_products[product_next]);
          end
        end
        product_next++;
      end
      if (win_valid || win_start || win_end) begin
        if (window_next > window_count || window_beat !== expected_windows[window_next]) begin
          errors++;
          if (errors < 10) begin
            $error("window_tb: window beat %0d at clock %0d is %h, expected %h", window_next, cycle,
                   window_beat, expected_windows[window_next]);
          end
        end
        window_next++;
      end
      if (cycle % 20000 == 0) begin
        $display("window_tb: clock %0d, %0d product beats and %0d window beats checked", cycle,
                 product_next - 1, window_next - 1);
      end
    end

    // Check that nothing is missing
    if (product_next != product_count + 1 || window_next != window_count + 1) begin
      errors++;
      $error("window_tb: %0d of %0d product beats and %0d of %0d window beats seen", product_next - 1,
             product_count, window_next - 1, window_count);
    end

    if (errors == 0) begin
      $display("window_tb: PASS, %0d product beats and %0d window beats", product_count, window_count);
    end else begin
      $display("window_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
