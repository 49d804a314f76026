// Macro clock check

module macro_clock_check #(
  parameter string NAME = "macro",
  parameter bit    UNUSED = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic macro_clk,
  input  logic csb,
  input  logic web,
  output int   closed_writes,
  output int   closed_reads,
  output int   closed_in_reset,
  output int   reset_clocks,
  output int   clocks
);

  int   edges = 0;
  int   edges_seen = 0;
  int   clock_edges;
  logic selected = 1'b0;
  logic writing = 1'b0;
  logic in_reset = 1'b0;
  logic closing_due = 1'b0;
  logic closing_write = 1'b0;

  initial begin
    closed_writes = 0;
    closed_reads = 0;
    closed_in_reset = 0;
    reset_clocks = 0;
    clocks = 0;
  end

  // Count the macro clock's rising edges
  // The gate only passes the sample clock's high phase, so an edge while it is low is a glitch.
  always @(posedge macro_clk) begin
    edges++;
    if (!UNUSED && clk !== 1'b1)
      $error("macro clock check: %s rises at %0t while the sample clock is low", NAME, $time);
  end

  // Take the pins as the macro latches them at each sample clock edge
  always @(posedge clk) begin
    selected = csb !== 1'b1;
    writing = web !== 1'b1;
    in_reset = reset === 1'b1;
  end

  // Judge each clock at its falling edge
  always @(negedge clk) begin
    clock_edges = edges - edges_seen;
    edges_seen = edges;
    clocks++;

    if (UNUSED) begin
      if (selected)
        $error("macro clock check: %s is selected at %0t, but the port is never used", NAME, $time);
    end
    else begin
      if (clock_edges > 1)
        $error("macro clock check: %s rises %0d times in the clock at %0t", NAME, clock_edges, $time);

      // Check that the clock after a selected edge gives the closing edge
      if (closing_due) begin
        if (clock_edges == 0)
          $error("macro clock check: %s access not closed, no edge one clock after the selected edge (at %0t)",
                 NAME, $time);
        else if (closing_write)
          closed_writes++;
        else
          closed_reads++;
        if (in_reset)
          closed_in_reset++;
      end

      // Check that the clock runs in reset
      if (in_reset) begin
        reset_clocks++;
        if (clock_edges == 0)
          $error("macro clock check: %s gives no edge in a clock in reset (at %0t)", NAME, $time);
      end

      closing_due = clock_edges != 0 && selected;
      closing_write = writing;
    end
  end

endmodule
