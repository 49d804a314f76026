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
  assign rst_out = test_mode ? ~rst_n_in : ~release_stage;

endmodule
