// Brent-Kung parallel-prefix adder for the carry chains of the lane datapath.
module mlc_lane_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // The prefix tree is built on a power of two, so a width such as 40 is padded with zeros.
  function automatic int padded_width(input int width);
    int size;
    size = 1;
    while (size < width)
      size = size * 2;
    return size;
  endfunction

  localparam int SIZE = padded_width(WIDTH);

  function automatic logic [WIDTH-1:0] prefix_add(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic             carry
  );
    logic [SIZE-1:0]  group_generate;
    logic [SIZE-1:0]  group_propagate;
    logic [WIDTH-1:0] propagate;

    propagate = x ^ y;
    group_generate = '0;
    group_propagate = '0;
    group_generate[WIDTH-1:0] = x & y;
    group_propagate[WIDTH-1:0] = propagate;
    group_generate[0] = group_generate[0] | (propagate[0] & carry);

    // Up-sweep
    for (int span = 1; span < SIZE; span = span * 2) begin
      for (int index = 2 * span - 1; index < SIZE; index = index + 2 * span) begin
        group_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[index-span]);
        group_propagate[index] = group_propagate[index] & group_propagate[index-span];
      end
    end

    // Down-sweep
    for (int span = SIZE / 4; span >= 1; span = span / 2) begin
      for (int index = 3 * span - 1; index < SIZE; index = index + 2 * span)
        group_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[index-span]);
    end

    return propagate ^ {group_generate[WIDTH-2:0], carry};
  endfunction

  assign sum = prefix_add(left, right, carry_in);

endmodule
