// Release 2.0, the 100 MHz grade: Vectoring CORDIC

module pca_cordic (
  input  logic        clk,
  input  logic        load,
  input  logic        iterate,
  input  logic [17:0] load_x,
  input  logic [17:0] load_y,
  input  logic [19:0] load_angle,
  input  logic        load_backward,
  output logic [16:0] magnitude,
  output logic [15:0] phase
);

  // Iteration state
  logic [20:0]        x;
  logic signed [20:0] y;
  logic [19:0]        angle;
  logic               backward;
  logic [3:0]         index;

  // Drop the four low bits of x and the fraction bits of the angle
  assign magnitude = x[20:4];
  assign phase = angle[19:4];

  // Shift by the iteration index
  logic [20:0] shifted_x;
  logic [20:0] shifted_y;

  assign shifted_x = x >> index;
  assign shifted_y = 21'(y >>> index);

  // Turn toward the x axis
  logic forward;
  logic turn_up;

  assign forward = ~y[20];
  assign turn_up = forward ^ backward;

  // Look up atan(2**-i) of the next iteration, with 2*pi = 2**20
  logic [3:0]  next_index;
  logic [16:0] next_step;
  logic [16:0] step;

  assign next_index = load ? 4'd1 : index + 4'd1;

  always_comb begin
    case (next_index)
      4'd1:    next_step = 17'd77376;
      4'd2:    next_step = 17'd40884;
      4'd3:    next_step = 17'd20753;
      4'd4:    next_step = 17'd10417;
      4'd5:    next_step = 17'd5213;
      4'd6:    next_step = 17'd2607;
      4'd7:    next_step = 17'd1304;
      4'd8:    next_step = 17'd652;
      4'd9:    next_step = 17'd326;
      4'd10:   next_step = 17'd163;
      4'd11:   next_step = 17'd81;
      4'd12:   next_step = 17'd41;
      4'd13:   next_step = 17'd20;
      4'd14:   next_step = 17'd10;
      4'd15:   next_step = 17'd5;
      default: next_step = 17'd0;
    endcase
  end

  // Add or subtract each term with one adder and a carry in
  logic [20:0] x_term;
  logic [20:0] y_term;
  logic [19:0] angle_term;
  logic [20:0] x_next;
  logic [20:0] y_next;
  logic [19:0] angle_next;

  assign x_term = forward ? shifted_y : ~shifted_y;
  assign y_term = forward ? ~shifted_x : shifted_x;
  assign angle_term = turn_up ? {3'd0, step} : ~{3'd0, step};

  assign x_next = x + x_term + {20'd0, ~forward};
  assign y_next = y + y_term + {20'd0, forward};
  assign angle_next = angle + angle_term + {19'd0, ~turn_up};

  // Load a new vector or iterate
  always_ff @(posedge clk) begin
    if (load) begin
      x <= {1'b0, load_x, 2'b00};
      y <= {1'b0, load_y, 2'b00};
      angle <= load_angle;
      backward <= load_backward;
    end else if (iterate) begin
      x <= x_next;
      y <= y_next;
      angle <= angle_next;
    end
  end

  // Advance the index and its table entry together
  always_ff @(posedge clk) begin
    if (load || iterate) begin
      index <= next_index;
      step <= next_step;
    end
  end

endmodule
