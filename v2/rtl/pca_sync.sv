// Release 2.0, the 100 MHz grade: Two-flop synchronizer

module pca_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic first_stage;

  // Sample the foreign signal twice
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      first_stage <= RESET_VALUE;
      q           <= RESET_VALUE;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end
  end

endmodule
