// Iterative vectoring CORDIC that gives the phase of the lag-one autocorrelation.
module mlc_cordic_vector (
  input  logic               clk,          // run clock of the lane
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [19:0] real_high,   // Rre >>> 16
  input  logic signed [19:0] imag_high,   // Rim >>> 16
  output logic signed [15:0] phase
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
  // The 36-bit sums shifted by 16 always fit 20 bits, so no saturation is needed.
  logic signed [21:0] x_start;
  logic signed [21:0] y_start;

  assign x_start = {{2{real_high[19]}}, real_high};
  assign y_start = {{2{imag_high[19]}}, imag_high};

  // ROTATION STEP
  // The sense is the sign of y: x gains y and y loses x for y >= 0, the reverse below.
  logic signed [21:0] x;
  logic signed [21:0] y;
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;
  logic               below;
  logic [21:0]        x_next;
  logic [21:0]        y_next;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign below = y[21];

  mlc_lane_adder #(
    .WIDTH (22)
  ) u_x_adder (
    .left     (x),
    .right    (y_shifted ^ {22{below}}),
    .carry_in (below),
    .sum      (x_next)
  );

  mlc_lane_adder #(
    .WIDTH (22)
  ) u_y_adder (
    .left     (y),
    .right    (x_shifted ^ {22{!below}}),
    .carry_in (!below),
    .sum      (y_next)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      if (x_start[21]) begin
        x <= -x_start;
        y <= -y_start;
        phase <= 16'sh8000;
      end else begin
        x <= x_start;
        y <= y_start;
        phase <= 16'sh0000;
      end
    end else if (active) begin
      x <= x_next;
      y <= y_next;
      if (below)
        phase <= phase - arctangent(step);
      else
        phase <= phase + arctangent(step);
    end
  end

endmodule
