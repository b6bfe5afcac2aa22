// Pipelined multiply-accumulate unit of the lane.
module mlc_mac (
  input  logic               clk,             // run clock of the lane
  input  logic               rst_n,
  input  logic signed [17:0] operand_a,
  input  logic signed [15:0] operand_b,
  input  logic signed [15:0] init,            // base of a first term, scaled by 2^15
  input  logic               first,
  input  logic               round,           // first term also adds the rounding bias 2^14
  input  logic               negate,
  output logic signed [39:0] accumulator,
  output logic signed [17:0] rounded_wide,    // sat18 of accumulator >>> 15
  output logic signed [15:0] rounded_narrow   // sat16 of accumulator >>> 15
);

  // BOOTH RECODING
  // Radix-4 digit j of b is -2 b[2j+1] + b[2j] + b[2j-1], kept as sign, one and two.
  logic [16:0] b_extended;
  logic [7:0]  digit_negative;
  logic [7:0]  digit_one;
  logic [7:0]  digit_two;

  assign b_extended = {operand_b, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : recode
    logic high;
    logic middle;
    logic low;

    assign high = b_extended[2*digit+2];
    assign middle = b_extended[2*digit+1];
    assign low = b_extended[2*digit];
    assign digit_negative[digit] = high;
    assign digit_one[digit] = middle ^ low;
    assign digit_two[digit] = (high & !middle & !low) | (!high & middle & low);
  end

  // OPERAND REGISTER
  logic signed [17:0] a_reg;
  logic [7:0]         negative_reg;
  logic [7:0]         one_reg;
  logic [7:0]         two_reg;
  logic signed [15:0] init_operand;
  logic               first_operand;
  logic               round_operand;
  logic               negate_operand;

  always_ff @(posedge clk) begin
    a_reg <= operand_a;
    negative_reg <= digit_negative;
    one_reg <= digit_one;
    two_reg <= digit_two;
    init_operand <= init;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_operand <= 1'b0;
      round_operand <= 1'b0;
      negate_operand <= 1'b0;
    end else begin
      first_operand <= first;
      round_operand <= round;
      negate_operand <= negate;
    end
  end

  // PARTIAL PRODUCTS
  // Row j is digit j times a, inverted when negative, with its sign bit flipped. The missing
  // +1 of each negative row sits in a free low bit of the next row, and the flipped sign
  // bits are paid back by one constant row, all modulo 2^40.
  localparam logic [39:0] SIGN_CORRECTION = 40'hFD_5558_0000;

  logic [19:0] a_single;
  logic [19:0] a_double;
  logic [39:0] rows [9];

  assign a_single = {{2{a_reg[17]}}, a_reg};
  assign a_double = {a_reg[17], a_reg, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : partial
    logic [19:0] multiple;
    logic [19:0] row;

    assign multiple = ({20{one_reg[digit]}} & a_single) | ({20{two_reg[digit]}} & a_double);
    assign row = multiple ^ {20{negative_reg[digit]}};

    if (digit == 0) begin : lowest
      assign rows[digit] = {20'b0, !row[19], row[18:0]};
    end else begin : upper
      assign rows[digit] = ({20'b0, !row[19], row[18:0]} << (2 * digit)) | (40'(negative_reg[digit-1]) << (2 * digit - 2));
    end
  end

  assign rows[8] = SIGN_CORRECTION | (40'(negative_reg[7]) << 14);

  // CARRY-SAVE TREE
  // Nine rows reduce to a sum and a carry in four full-adder levels. The carry-propagate
  // addition waits for the accumulator stage.
  function automatic logic [79:0] compress(
    input logic [39:0] x,
    input logic [39:0] y,
    input logic [39:0] z
  );
    logic [39:0] sum_bits;
    logic [39:0] carry_bits;
    sum_bits = x ^ y ^ z;
    carry_bits = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  logic [39:0] level1 [6];
  logic [39:0] level2 [4];
  logic [39:0] level3 [3];
  logic [39:0] product_sum_next;
  logic [39:0] product_carry_next;

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign {product_carry_next, product_sum_next} = compress(level3[0], level3[1], level3[2]);

  // PRODUCT REGISTER
  logic [39:0]        product_sum;
  logic [39:0]        product_carry;
  logic signed [15:0] init_product;
  logic               first_product;
  logic               round_product;
  logic               negate_product;

  always_ff @(posedge clk) begin
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
    init_product <= init_operand;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_product <= 1'b0;
      round_product <= 1'b0;
      negate_product <= 1'b0;
    end else begin
      first_product <= first_operand;
      round_product <= round_operand;
      negate_product <= negate_operand;
    end
  end

  // ACCUMULATOR
  // The sum is held as two 20-bit halves and the carry owed by the low half to the high half,
  // so no carry chain in the loop is longer than 20 bits. A negated product is
  // ~sum + ~carry + 2. One +1 fills the free low bit of the shifted carry, the other is the
  // carry in of the low half.
  logic [19:0] low_half;
  logic [19:0] high_half;
  logic        owed_carry;
  logic [39:0] base;
  logic        base_carry;
  logic [79:0] merged;
  logic [39:0] merged_sum;
  logic [39:0] merged_carry;
  logic [20:0] low_next;
  logic [19:0] high_next;

  assign base = first_product ? {{9{init_product[15]}}, init_product, round_product, 14'b0} : {high_half, low_half};
  assign base_carry = !first_product & owed_carry;
  assign merged = compress(base, product_sum ^ {40{negate_product}}, product_carry ^ {40{negate_product}});
  assign merged_sum = merged[39:0];
  assign merged_carry = merged[79:40] | {39'b0, negate_product};

  mlc_lane_adder #(
    .WIDTH (21)
  ) u_low_adder (
    .left     ({1'b0, merged_sum[19:0]}),
    .right    ({1'b0, merged_carry[19:0]}),
    .carry_in (negate_product),
    .sum      (low_next)
  );

  mlc_lane_adder #(
    .WIDTH (20)
  ) u_high_adder (
    .left     (merged_sum[39:20]),
    .right    (merged_carry[39:20]),
    .carry_in (base_carry),
    .sum      (high_next)
  );

  always_ff @(posedge clk) begin
    low_half <= low_next[19:0];
    owed_carry <= low_next[20];
    high_half <= high_next;
  end

  // WRITE-BACK VALUE
  assign accumulator = {high_half + {19'b0, owed_carry}, low_half};

  // SATURATION
  logic signed [24:0] rounded;
  logic               wide_fits;
  logic               narrow_fits;

  assign rounded = accumulator[39:15];
  assign wide_fits = rounded[24:17] == {8{rounded[17]}};
  assign narrow_fits = rounded[24:15] == {10{rounded[15]}};
  assign rounded_wide = wide_fits ? rounded[17:0] : (rounded[24] ? 18'sh20000 : 18'sh1FFFF);
  assign rounded_narrow = narrow_fits ? rounded[15:0] : (rounded[24] ? 16'sh8000 : 16'sh7FFF);

endmodule
