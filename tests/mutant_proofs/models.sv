// Proof models of the kit cells

// Clock gate
// The proof scripts keep the gate as a cell and give its flops the gate's enable.
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

endmodule

// SRAM with free read data
// The read data are free at every step, and the proof harness says when two copies must read the same word.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);

  // Leave the outputs undriven, the proof script makes them free

endmodule

// Inverting multiplexer
module sky130_fd_sc_hd__mux2i_1 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire Y
);

  assign Y = ~(S ? A1 : A0);

endmodule
