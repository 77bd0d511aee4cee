// FP32 multiplier

module lane_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // Operand fields
  logic a_zero;
  logic b_zero;
  logic a_infinity;
  logic b_infinity;
  logic a_nan;
  logic b_nan;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  // Take denormals as zeros
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_infinity = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_infinity = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign a_mantissa = {1'b1, a[22:0]};
  assign b_mantissa = {1'b1, b[22:0]};

  // Form the partial product rows and reduce them to carry-save form
  logic [1:0][47:0] product_rows;

  assign product_rows = reduce(a_mantissa, b_mantissa);

  // Stage 1: product in carry-save form
  logic [47:0] save_sum_1;
  logic [47:0] save_carry_1;
  logic [9:0] exponent_1;
  logic sign_1;
  logic nan_1;
  logic infinity_1;
  logic zero_1;

  always_ff @(posedge clk) begin
    save_sum_1 <= product_rows[0];
    save_carry_1 <= product_rows[1];
    exponent_1 <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    sign_1 <= a[31] ^ b[31];
    nan_1 <= a_nan | b_nan | (a_infinity & b_zero) | (a_zero & b_infinity);
    infinity_1 <= a_infinity | b_infinity;
    zero_1 <= a_zero | b_zero;
  end

  // Add the two rows and normalize by one place
  logic [47:0] full_product;
  logic [23:0] kept;
  logic guard;
  logic sticky;

  assign full_product = save_sum_1 + save_carry_1;

  assign kept = full_product[47] ? full_product[47:24] : full_product[46:23];
  assign guard = full_product[47] ? full_product[23] : full_product[22];
  assign sticky = full_product[47] ? |full_product[22:0] : |full_product[21:0];

  // Judge flush and overflow for each exponent increment ahead of rounding
  logic [2:0] flush_step;
  logic [2:0] overflow_step;

  for (genvar k = 0; k < 3; k++) begin : g_step
    logic [9:0] exponent_step;

    assign exponent_step = exponent_1 + 10'(k);
    assign flush_step[k] = exponent_step[9] | exponent_step == 10'd0;
    assign overflow_step[k] = !exponent_step[9] && exponent_step >= 10'd255;
  end

  // Stage 2: normalized product
  logic [23:0] kept_2;
  logic guard_2;
  logic sticky_2;
  logic shifted_2;
  logic [7:0] exponent_2;
  logic [2:0] flush_2;
  logic [2:0] overflow_2;
  logic sign_2;
  logic nan_2;
  logic infinity_2;
  logic zero_2;

  always_ff @(posedge clk) begin
    kept_2 <= kept;
    guard_2 <= guard;
    sticky_2 <= sticky;
    shifted_2 <= full_product[47];
    exponent_2 <= exponent_1[7:0];
    flush_2 <= flush_step;
    overflow_2 <= overflow_step;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    infinity_2 <= infinity_1;
    zero_2 <= zero_1;
  end

  // Round the fraction, a carry out leaves it zero
  logic round_up;
  logic carry;
  logic [22:0] incremented;
  logic [22:0] fraction;

  assign round_up = guard_2 & (sticky_2 | kept_2[0]);
  assign carry = round_up & (&kept_2);
  assign incremented = kept_2[22:0] + 23'd1;
  assign fraction = round_up ? incremented : kept_2[22:0];

  // Add the normalize shift and the rounding carry to the exponent
  logic [1:0] step;
  logic [7:0] biased;
  logic flush;
  logic overflow;

  assign step = {1'b0, shifted_2} + {1'b0, carry};
  assign biased = exponent_2 + {6'd0, step};
  assign flush = flush_2[step];
  assign overflow = overflow_2[step];

  // Select special results, overflow and flush
  logic [31:0] result;

  always_comb begin
    if (nan_2) begin
      result = 32'h7FC00000;
    end else if (infinity_2) begin
      result = {sign_2, 31'h7F800000};
    end else if (zero_2 | flush) begin
      result = {sign_2, 31'd0};
    end else if (overflow) begin
      result = {sign_2, 31'h7F800000};
    end else begin
      result = {sign_2, biased, fraction};
    end
  end

  // Stage 3: rounded product
  always_ff @(posedge clk) begin
    product <= result;
  end

  // Reduce one row per multiplier bit with carry-save adders, 24 16 11 8 6 4 3 2
  function automatic logic [1:0][47:0] reduce(logic [23:0] multiplicand, logic [23:0] multiplier);
    logic [23:0][47:0] rows;
    logic [15:0][47:0] level_1;
    logic [10:0][47:0] level_2;
    logic [7:0][47:0] level_3;
    logic [5:0][47:0] level_4;
    logic [3:0][47:0] level_5;
    logic [2:0][47:0] level_6;
    logic [1:0][47:0] level_7;
    for (int j = 0; j < 24; j++) begin
      rows[j] = multiplier[j] ? {24'd0, multiplicand} << j : 48'd0;
    end
    for (int k = 0; k < 8; k++) begin
      level_1[2 * k] = rows[3 * k] ^ rows[3 * k + 1] ^ rows[3 * k + 2];
      level_1[2 * k + 1] = carry_out(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
    end
    for (int k = 0; k < 5; k++) begin
      level_2[2 * k] = level_1[3 * k] ^ level_1[3 * k + 1] ^ level_1[3 * k + 2];
      level_2[2 * k + 1] = carry_out(level_1[3 * k], level_1[3 * k + 1], level_1[3 * k + 2]);
    end
    level_2[10] = level_1[15];
    for (int k = 0; k < 3; k++) begin
      level_3[2 * k] = level_2[3 * k] ^ level_2[3 * k + 1] ^ level_2[3 * k + 2];
      level_3[2 * k + 1] = carry_out(level_2[3 * k], level_2[3 * k + 1], level_2[3 * k + 2]);
    end
    level_3[6] = level_2[9];
    level_3[7] = level_2[10];
    for (int k = 0; k < 2; k++) begin
      level_4[2 * k] = level_3[3 * k] ^ level_3[3 * k + 1] ^ level_3[3 * k + 2];
      level_4[2 * k + 1] = carry_out(level_3[3 * k], level_3[3 * k + 1], level_3[3 * k + 2]);
    end
    level_4[4] = level_3[6];
    level_4[5] = level_3[7];
    for (int k = 0; k < 2; k++) begin
      level_5[2 * k] = level_4[3 * k] ^ level_4[3 * k + 1] ^ level_4[3 * k + 2];
      level_5[2 * k + 1] = carry_out(level_4[3 * k], level_4[3 * k + 1], level_4[3 * k + 2]);
    end
    level_6[0] = level_5[0] ^ level_5[1] ^ level_5[2];
    level_6[1] = carry_out(level_5[0], level_5[1], level_5[2]);
    level_6[2] = level_5[3];
    level_7[0] = level_6[0] ^ level_6[1] ^ level_6[2];
    level_7[1] = carry_out(level_6[0], level_6[1], level_6[2]);
    return level_7;
  endfunction

  function automatic logic [47:0] carry_out(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

endmodule
