// Release 2.0, the 100 MHz grade: Ring-clock reset synchronizer

module pca_reset_sync_async (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic first_stage;
  logic release_stage;

  // Assert at once and release after two clocks
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage   <= 1'b0;
      release_stage <= 1'b0;
    end else begin
      first_stage   <= 1'b1;
      release_stage <= first_stage;
    end
  end

  // Bypass the synchronizer in test mode
  // The kit's inverting mux is instantiated, because synthesis otherwise builds the select from
  // gates with a consensus term that lets rst_n_in through with test_mode low.
  sky130_fd_sc_hd__mux2i_1 u_bypass (
    .A0 (release_stage),
    .A1 (rst_n_in),
    .S  (test_mode),
    .Y  (rst_out)
  );

endmodule
