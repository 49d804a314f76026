// Release 2.0, the 100 MHz grade: Ring pass-through FIFO

module pca_ring_fifo (
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic       scan_en,
  input  logic       push,
  input  logic [8:0] push_data,
  input  logic       pop,
  output logic [8:0] head,
  output logic       empty
);

  localparam int DEPTH = 32;

  logic [8:0]       entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;
  logic [5:0]       count;
  logic             write_enable;
  logic             read_enable;

  // Qualify the requests
  // A full FIFO refuses the byte. The node's traffic bound keeps it below half full.
  assign write_enable = push && (count != 6'(DEPTH));
  assign read_enable  = pop && (count != 6'd0);

  // Store each entry behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    pca_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (write_enable && (write_pointer == 5'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clock[i])
    );

    logic [8:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // Move the pointers and the count
  always_ff @(posedge ring_clk or posedge ring_rst) begin
    if (ring_rst) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      count         <= 6'd0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 5'd1;
      end
      count <= count + 6'(write_enable) - 6'(read_enable);
    end
  end

  // Present the oldest entry
  assign head  = entry[read_pointer];
  assign empty = (count == 6'd0);

endmodule
