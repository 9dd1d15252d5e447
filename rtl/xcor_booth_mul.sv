module xcor_booth_mul #(
  parameter bit NEGATE = 1'b0
) (
  input  logic [17:0] multiplicand,
  input  logic [17:0] multiplier,
  output logic [35:0] sum,
  output logic [35:0] carry
);

  // sum + carry is the product, negated when NEGATE is set, plus 0x5_5554_0000, with no
  // wrap. inverting each partial product's sign bit keeps the rows unsigned, and the
  // constant this leaves (2^18 for each of the nine rows) is taken off by the accumulator.

  localparam int DIGITS = 9;
  localparam int WIDTH = 36;

  logic [18:0]       multiplier_padded;
  logic [18:0]       multiplicand_wide;
  logic [DIGITS-1:0] digit_negative;
  logic [18:0]       partial [DIGITS];
  logic [WIDTH-1:0]  rows [DIGITS+1];

  function automatic logic [WIDTH+WIDTH-1:0] carry_save(input logic [WIDTH-1:0] first,
                                                     input logic [WIDTH-1:0] second,
                                                     input logic [WIDTH-1:0] third);
    logic [WIDTH-2:0] majority;
    majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
             | (second[WIDTH-2:0] & third[WIDTH-2:0]);
    return {majority, 1'b0, first ^ second ^ third};
  endfunction

  assign multiplier_padded = {multiplier, 1'b0};
  assign multiplicand_wide = {multiplicand[17], multiplicand};

  // radix-4 recoding and partial products
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0]  window;
    logic        digit_one;
    logic        digit_two;
    logic [18:0] magnitude;

    assign window = multiplier_padded[k+k+2:k+k];
    assign digit_one = window[1] ^ window[0];
    assign digit_two = (window[2] & !window[1] & !window[0]) | (!window[2] & window[1] & window[0]);
    assign digit_negative[k] = window[2] ^ NEGATE;
    assign magnitude = ({19{digit_one}} & multiplicand_wide) | ({19{digit_two}} & {multiplicand_wide[17:0], 1'b0});
    assign partial[k] = magnitude ^ {19{digit_negative[k]}};
  end

  // rows, each negation's +1 placed in the free low bits of the next row
  assign rows[0] = WIDTH'({!partial[0][18], partial[0][17:0]});

  for (genvar k = 1; k < DIGITS; k++) begin : g_row
    assign rows[k] = (WIDTH'({!partial[k][18], partial[k][17:0]}) << (k + k))
                   | (WIDTH'(digit_negative[k-1]) << (k + k - 2));
  end

  assign rows[DIGITS] = WIDTH'(digit_negative[DIGITS-1]) << (DIGITS + DIGITS - 2);

  // reduction tree, ten rows to two in five carry-save levels
  logic [WIDTH-1:0] level1_sum [3];
  logic [WIDTH-1:0] level1_carry [3];
  logic [WIDTH-1:0] level2_sum [2];
  logic [WIDTH-1:0] level2_carry [2];
  logic [WIDTH-1:0] level3_sum;
  logic [WIDTH-1:0] level3_carry;
  logic [WIDTH-1:0] level4_sum;
  logic [WIDTH-1:0] level4_carry;

  assign {level1_carry[0], level1_sum[0]} = carry_save(rows[0], rows[1], rows[2]);
  assign {level1_carry[1], level1_sum[1]} = carry_save(rows[3], rows[4], rows[5]);
  assign {level1_carry[2], level1_sum[2]} = carry_save(rows[6], rows[7], rows[8]);

  assign {level2_carry[0], level2_sum[0]} = carry_save(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign {level2_carry[1], level2_sum[1]} = carry_save(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign {level3_carry, level3_sum} = carry_save(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign {level4_carry, level4_sum} = carry_save(level3_sum, level3_carry, level2_carry[1]);
  assign {carry, sum} = carry_save(level4_sum, level4_carry, rows[DIGITS]);

endmodule
