// Sample-clock reset synchronizer

module pca_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic first_stage;
  logic release_stage;

  // Sample the reset port twice
  // Both flops are plain, so the reset asserts and releases at clock edges.
  always_ff @(posedge clk) begin
    first_stage   <= rst_n_in;
    release_stage <= first_stage;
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
