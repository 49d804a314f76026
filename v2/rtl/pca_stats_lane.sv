// Release 2.0, the 100 MHz grade: Statistics bank arithmetic

module pca_stats_lane #(
  parameter bit SIGNED_VALUE = 1'b1
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        capture,
  input  logic        square_value,
  input  logic [11:0] value_in,
  input  logic        first,
  input  logic        load_data,
  input  logic        write_value,
  input  logic        write_square,
  input  logic [31:0] p0_rdata,
  output logic [31:0] data,
  output logic [31:0] wdata
);

  // Stored square bits
  // A signed value squares to at most 2^22, so its square needs one bit fewer.
  localparam int SQUARE_BITS = SIGNED_VALUE ? 23 : 24;

  logic                   value_gclk;
  logic                   square_gclk;
  logic                   data_gclk;
  logic                   wdata_gclk;
  logic [11:0]            value_bits;
  logic signed [12:0]     value;
  logic [23:0]            value_square;
  logic [SQUARE_BITS-2:0] square_bits;
  logic [23:0]            square;
  logic [31:0]            base;
  logic [31:0]            addend;
  logic [31:0]            sum;

  // Capture the value
  pca_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (value_gclk)
  );

  always_ff @(posedge value_gclk) begin
    value_bits <= value_in;
  end

  // Extend the value to a signed 13-bit number
  assign value = $signed({SIGNED_VALUE & value_bits[11], value_bits});

  // Square the value in the clock after
  // Bit 1 of a square is always 0, so it is not stored.
  assign value_square = 24'(value * value);

  pca_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_value),
    .test_enable (scan_en),
    .gclk        (square_gclk)
  );

  always_ff @(posedge square_gclk) begin
    square_bits <= {value_square[SQUARE_BITS-1:2], value_square[0]};
  end

  assign square = 24'({square_bits[SQUARE_BITS-2:1], 1'b0, square_bits[0]});

  // Register the word read from port 0
  pca_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_data),
    .test_enable (scan_en),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    data <= p0_rdata;
  end

  // Start from zero at the first update of a run
  assign base = first ? 32'd0 : data;

  // Add the value or its square to the stored sum
  assign addend = write_square ? {8'd0, square} : 32'(value);
  assign sum = base + addend;

  // Register the write data at the macro
  pca_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (write_value | write_square),
    .test_enable (scan_en),
    .gclk        (wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    wdata <= sum;
  end

endmodule
