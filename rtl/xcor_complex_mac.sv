module xcor_complex_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        operand_valid,
  input  logic        operand_first,
  input  logic        operand_last,
  input  logic [17:0] visibility_real,
  input  logic [17:0] visibility_imag,
  input  logic [17:0] gain_real,
  input  logic [17:0] gain_imag,
  output logic        sum_valid,
  output logic [47:0] sum_real,
  output logic [47:0] sum_imag
);

  // each multiplier's carry-save pair carries a bias of 0x5_5554_0000, so every
  // accumulate adds minus twice that, modulo 2^48
  localparam logic [47:0] BIAS_CORRECTION = 48'hFFF5_5558_0000;

  function automatic logic [95:0] carry_save(input logic [47:0] first,
                                             input logic [47:0] second,
                                             input logic [47:0] third);
    logic [46:0] majority;
    majority = (first[46:0] & second[46:0]) | (first[46:0] & third[46:0]) | (second[46:0] & third[46:0]);
    return {majority, 1'b0, first ^ second ^ third};
  endfunction

  // operand register
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_last;
  logic [17:0] stage1_visibility_real;
  logic [17:0] stage1_visibility_imag;
  logic [17:0] stage1_gain_real;
  logic [17:0] stage1_gain_imag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end
    else begin
      stage1_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_first <= operand_first;
    stage1_last <= operand_last;
    stage1_visibility_real <= visibility_real;
    stage1_visibility_imag <= visibility_imag;
    stage1_gain_real <= gain_real;
    stage1_gain_imag <= gain_imag;
  end

  // multiply to carry save
  logic [35:0] real_real_sum;
  logic [35:0] real_real_carry;
  logic [35:0] imag_imag_sum;
  logic [35:0] imag_imag_carry;
  logic [35:0] real_imag_sum;
  logic [35:0] real_imag_carry;
  logic [35:0] imag_real_sum;
  logic [35:0] imag_real_carry;

  xcor_booth_mul #(
    .NEGATE(1'b0)
  ) u_real_real (
    .multiplicand(stage1_visibility_real),
    .multiplier(stage1_gain_real),
    .sum(real_real_sum),
    .carry(real_real_carry)
  );

  xcor_booth_mul #(
    .NEGATE(1'b1)
  ) u_imag_imag (
    .multiplicand(stage1_visibility_imag),
    .multiplier(stage1_gain_imag),
    .sum(imag_imag_sum),
    .carry(imag_imag_carry)
  );

  xcor_booth_mul #(
    .NEGATE(1'b0)
  ) u_real_imag (
    .multiplicand(stage1_visibility_real),
    .multiplier(stage1_gain_imag),
    .sum(real_imag_sum),
    .carry(real_imag_carry)
  );

  xcor_booth_mul #(
    .NEGATE(1'b0)
  ) u_imag_real (
    .multiplicand(stage1_visibility_imag),
    .multiplier(stage1_gain_real),
    .sum(imag_real_sum),
    .carry(imag_real_carry)
  );

  // both products of a component and the bias correction are reduced to one carry-save pair
  // ahead of the register, so the accumulate stage keeps a single carry-save level.
  logic [47:0] real_level1_sum;
  logic [47:0] real_level1_carry;
  logic [47:0] real_level2_sum;
  logic [47:0] real_level2_carry;
  logic [47:0] real_product_sum;
  logic [47:0] real_product_carry;
  logic [47:0] imag_level1_sum;
  logic [47:0] imag_level1_carry;
  logic [47:0] imag_level2_sum;
  logic [47:0] imag_level2_carry;
  logic [47:0] imag_product_sum;
  logic [47:0] imag_product_carry;

  assign {real_level1_carry, real_level1_sum} = carry_save(48'(real_real_sum), 48'(real_real_carry), BIAS_CORRECTION);
  assign {real_level2_carry, real_level2_sum} = carry_save(real_level1_sum, real_level1_carry, 48'(imag_imag_sum));
  assign {real_product_carry, real_product_sum} = carry_save(real_level2_sum, real_level2_carry, 48'(imag_imag_carry));
  assign {imag_level1_carry, imag_level1_sum} = carry_save(48'(real_imag_sum), 48'(real_imag_carry), BIAS_CORRECTION);
  assign {imag_level2_carry, imag_level2_sum} = carry_save(imag_level1_sum, imag_level1_carry, 48'(imag_real_sum));
  assign {imag_product_carry, imag_product_sum} = carry_save(imag_level2_sum, imag_level2_carry, 48'(imag_real_carry));

  logic        stage2_valid;
  logic        stage2_first;
  logic        stage2_last;
  logic [47:0] stage2_real_sum;
  logic [47:0] stage2_real_carry;
  logic [47:0] stage2_imag_sum;
  logic [47:0] stage2_imag_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_real_sum <= real_product_sum;
    stage2_real_carry <= real_product_carry;
    stage2_imag_sum <= imag_product_sum;
    stage2_imag_carry <= imag_product_carry;
  end

  // compress and accumulate
  logic [47:0] real_base;
  logic [47:0] real_total_sum;
  logic [47:0] real_total_carry;
  logic [47:0] real_next;
  logic [47:0] imag_base;
  logic [47:0] imag_total_sum;
  logic [47:0] imag_total_carry;
  logic [47:0] imag_next;

  assign real_base = stage2_first ? 48'd0 : sum_real;
  assign imag_base = stage2_first ? 48'd0 : sum_imag;
  assign {real_total_carry, real_total_sum} = carry_save(stage2_real_sum, stage2_real_carry, real_base);
  assign {imag_total_carry, imag_total_sum} = carry_save(stage2_imag_sum, stage2_imag_carry, imag_base);

  xcor_prefix_adder #(
    .WIDTH(48)
  ) u_real_adder (
    .addend_a(real_total_sum),
    .addend_b(real_total_carry),
    .sum(real_next)
  );

  xcor_prefix_adder #(
    .WIDTH(48)
  ) u_imag_adder (
    .addend_a(imag_total_sum),
    .addend_b(imag_total_carry),
    .sum(imag_next)
  );

  // accumulators
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end
    else begin
      sum_valid <= stage2_valid && stage2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      sum_real <= real_next;
      sum_imag <= imag_next;
    end
  end

endmodule
