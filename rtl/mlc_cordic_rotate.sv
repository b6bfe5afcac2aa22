// Iterative rotation CORDIC that gives the cosine and sine of the scaled phase.
module mlc_cordic_rotate (
  input  logic               clk,          // run clock of the lane
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [15:0] angle,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // ANGLE TABLE
  function automatic logic [15:0] arctangent(input logic [3:0] step);
    case (step)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      4'd13:   return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // ITERATION CONTROL
  logic [3:0] step;
  logic       active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
      active <= 1'b0;
    end else if (load) begin
      step <= 4'd0;
      active <= 1'b1;
    end else if (active) begin
      step <= step + 4'd1;
      active <= step != 4'd13;
    end
  end

  // START VALUES
  // Angles beyond a quarter turn start from the opposite vector, which is the flip of bit 15.
  logic outer;

  assign outer = angle[15] ^ angle[14];

  // ROTATION STEP
  // The sense is the sign of z: x loses y and y gains x for z >= 0, the reverse below.
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [15:0] z;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic               below;
  logic [17:0]        x_next;
  logic [17:0]        y_next;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign below = z[15];

  mlc_lane_adder #(
    .WIDTH (18)
  ) u_x_adder (
    .left     (x),
    .right    (y_shifted ^ {18{!below}}),
    .carry_in (!below),
    .sum      (x_next)
  );

  mlc_lane_adder #(
    .WIDTH (18)
  ) u_y_adder (
    .left     (y),
    .right    (x_shifted ^ {18{below}}),
    .carry_in (below),
    .sum      (y_next)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      x <= outer ? -18'sd19896 : 18'sd19896;
      y <= 18'sd0;
      z <= {angle[15] ^ outer, angle[14:0]};
    end else if (active) begin
      x <= x_next;
      y <= y_next;
      if (below)
        z <= z + arctangent(step);
      else
        z <= z - arctangent(step);
    end
  end

  // OUTPUT SATURATION
  logic cosine_fits;
  logic sine_fits;

  assign cosine_fits = x[17:15] == {3{x[15]}};
  assign sine_fits = y[17:15] == {3{y[15]}};
  assign cosine = cosine_fits ? x[15:0] : (x[17] ? 16'sh8000 : 16'sh7FFF);
  assign sine = sine_fits ? y[15:0] : (y[17] ? 16'sh8000 : 16'sh7FFF);

endmodule
