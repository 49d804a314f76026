// Release 2.0, the 100 MHz grade: Amplitude divider

module pca_result_divider (
  input  logic        clk,
  input  logic        load_parts,
  input  logic        load_fraction,
  input  logic        load_divisor,
  input  logic        load_triple,
  input  logic [15:0] er_mantissa,
  input  logic        load_dividend,
  input  logic        step,
  input  logic [16:0] dividend,
  output logic [13:0] quotient
);

  // Scale the energy by the CORDIC gain, 1 + 2694 / 2**14, over three clocks.
  // 2694 is 21 x 2**7 + 6, and each part is summed in its own clock.
  logic [20:0] part_high;
  logic [18:0] part_low;
  logic [27:0] product;
  logic [13:0] fraction;
  logic [16:0] divisor;
  logic [18:0] triple;

  always_ff @(posedge clk) begin
    if (load_parts) begin
      part_high <= ({5'd0, er_mantissa} << 4) + ({5'd0, er_mantissa} << 2) + {5'd0, er_mantissa};
      part_low <= ({3'd0, er_mantissa} << 2) + ({3'd0, er_mantissa} << 1);
    end
  end

  assign product = ({7'd0, part_high} << 7) + {9'd0, part_low};

  always_ff @(posedge clk) begin
    if (load_fraction) begin
      fraction <= 14'(product >> 14);
    end
  end

  always_ff @(posedge clk) begin
    if (load_divisor) begin
      divisor <= {1'b0, er_mantissa} + {3'd0, fraction};
    end
  end

  // Form three times the divisor one clock later
  always_ff @(posedge clk) begin
    if (load_triple) begin
      triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    end
  end

  // Compare the partial remainder with each multiple
  logic [18:0] remainder;
  logic [19:0] less_one;
  logic [19:0] less_two;
  logic [19:0] less_three;

  assign less_one = {1'b0, remainder} - {3'b000, divisor};
  assign less_two = {1'b0, remainder} - {2'b00, divisor, 1'b0};
  assign less_three = {1'b0, remainder} - {1'b0, triple};

  // Pick the largest multiple that fits
  logic [1:0]  digit;
  logic [18:0] rest;

  always_comb begin
    if (!less_three[19]) begin
      digit = 2'd3;
      rest = less_three[18:0];
    end else if (!less_two[19]) begin
      digit = 2'd2;
      rest = less_two[18:0];
    end else if (!less_one[19]) begin
      digit = 2'd1;
      rest = less_one[18:0];
    end else begin
      digit = 2'd0;
      rest = remainder;
    end
  end

  // Load the dividend, then shift in one radix-4 digit a clock.
  // The rest is below the divisor, so the two bits shifted out are zero.
  always_ff @(posedge clk) begin
    if (load_dividend) begin
      remainder <= {2'b00, dividend};
    end else if (step) begin
      remainder <= 19'({rest, 2'b00});
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      quotient <= {quotient[11:0], digit};
    end
  end

endmodule
