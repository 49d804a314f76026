// Simulation model of the 256x32 SRAM macro

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 8;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input                   clk0;
  input                   csb0;
  input                   web0;
  input  [NUM_WMASKS-1:0] wmask0;
  input  [ADDR_WIDTH-1:0] addr0;
  input  [DATA_WIDTH-1:0] din0;
  output [DATA_WIDTH-1:0] dout0;
  input                   clk1;
  input                   csb1;
  input  [ADDR_WIDTH-1:0] addr1;
  output [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg [DATA_WIDTH-1:0] dout0_reg;

  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  reg                  collision_reg;
  reg [DATA_WIDTH-1:0] dout1_reg;

  integer byte_index;

  assign dout0 = dout0_reg;
  assign dout1 = dout1_reg;

  // Capture port 0 at the rising edge, and write or read it at the
  // falling edge. The output is unknown from the rising edge until the
  // read data arrive.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_reg <= csb0;
      web0_reg <= web0;
      wmask0_reg <= wmask0;
      addr0_reg <= addr0;
      din0_reg <= din0;
      dout0_reg <= {DATA_WIDTH{1'bx}};
    end
    else if (csb0_reg === 1'b0 && web0_reg === 1'b0) begin
      for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1) begin
        if (wmask0_reg[byte_index] === 1'b1)
          mem[addr0_reg][byte_index*8 +: 8] <= din0_reg[byte_index*8 +: 8];
        else if (wmask0_reg[byte_index] !== 1'b0)
          mem[addr0_reg][byte_index*8 +: 8] <= 8'bx;
      end
    end
    else if (csb0_reg === 1'b0 && web0_reg === 1'b1) begin
      dout0_reg <= mem[addr0_reg];
    end
    else if (csb0_reg !== 1'b1) begin
      // Spoil the word when the access kind is unknown
      mem[addr0_reg] <= {DATA_WIDTH{1'bx}};
    end
  end

  // Capture port 1 at the rising edge and read it at the falling edge.
  // A read of the word that port 0 writes at the same edge gives an
  // unknown word.
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_reg <= csb1;
      addr1_reg <= addr1;
      collision_reg <= ((!csb0 && !web0 && !csb1 && (addr0 == addr1)) !== 1'b0);
      dout1_reg <= {DATA_WIDTH{1'bx}};
    end
    else if (csb1_reg === 1'b0 && !collision_reg) begin
      dout1_reg <= mem[addr1_reg];
    end
  end

endmodule
