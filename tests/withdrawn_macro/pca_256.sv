// Block with one current SRAM
module pca #(
  parameter int ACC_COUNT = 16
) (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  logic [31:0] unused_read;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(~select),
    .web0(~write),
    .wmask0(4'hF),
    .addr0(address),
    .din0(data_in),
    .dout0(data_out),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(8'h0),
    .dout1(unused_read)
  );

endmodule
