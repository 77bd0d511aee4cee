// FP32 adder

module lane_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Operand fields
  logic a_zero;
  logic b_zero;
  logic a_infinity;
  logic b_infinity;
  logic a_nan;
  logic b_nan;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;

  // Take denormals as zeros
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_infinity = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_infinity = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];

  // Order the operands by exponent, then by mantissa when the exponents match
  logic [8:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic exponent_swap;
  logic mantissa_swap;
  logic swap;
  logic [7:0] difference;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;
  logic [23:0] far_mantissa;

  assign a_mantissa = {~a_zero, a_magnitude[22:0]};
  assign b_mantissa = {~b_zero, b_magnitude[22:0]};
  assign a_minus_b = {1'b0, a_magnitude[30:23]} - {1'b0, b_magnitude[30:23]};
  assign b_minus_a = b_magnitude[30:23] - a_magnitude[30:23];
  assign exponent_swap = a_minus_b[8];
  assign difference = exponent_swap ? b_minus_a : a_minus_b[7:0];
  assign mantissa_swap = a_minus_b == 9'd0 && b_mantissa > a_mantissa;
  assign swap = exponent_swap | mantissa_swap;
  assign far_mantissa = exponent_swap ? a_mantissa : b_mantissa;

  // Shift the smaller operand right, keeping guard and round bits
  logic too_far;
  logic [25:0] shifted;
  logic [23:0] lost_mask;
  logic sticky;
  logic [25:0] aligned;

  assign too_far = |difference[7:5];
  assign shifted = too_far ? 26'd0 : {far_mantissa, 2'b00} >> difference[4:0];

  // Collect the bits shifted past the round bit into the sticky bit
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      lost_mask[i] = too_far || 5'(i + 2) < difference[4:0];
    end
  end

  assign sticky = |(far_mantissa & lost_mask);

  // Equal exponents need no shift, so the mantissa order picks the smaller one
  assign aligned = mantissa_swap ? {a_mantissa, 2'b00} : shifted;

  // Subtract when the signs differ
  logic subtract;

  assign subtract = a[31] ^ b[31];

  // Stage 1: align
  logic [23:0] large_mantissa_1;
  logic [26:0] addend_1;
  logic [7:0] exponent_1;
  logic sign_1;
  logic subtract_1;
  logic nan_1;
  logic infinity_1;
  logic infinity_sign_1;
  logic negative_zero_1;

  always_ff @(posedge clk) begin
    large_mantissa_1 <= swap ? b_mantissa : a_mantissa;
    addend_1 <= {aligned, sticky};
    exponent_1 <= swap ? b_magnitude[30:23] : a_magnitude[30:23];
    sign_1 <= swap ? b[31] : a[31];
    subtract_1 <= subtract;
    nan_1 <= a_nan | b_nan | (a_infinity & b_infinity & subtract);
    infinity_1 <= a_infinity | b_infinity;
    infinity_sign_1 <= a_infinity ? a[31] : b[31];
    negative_zero_1 <= a_zero & b_zero & a[31] & b[31];
  end

  // Add or subtract with the sticky bit lowest
  // The sticky bit stands in for every bit below the round bit. The difference
  // never goes negative, because the larger magnitude was put first.
  logic [27:0] raw_sum;

  assign raw_sum = {1'b0, large_mantissa_1, 3'd0} + ({1'b0, addend_1} ^ {28{subtract_1}}) + {27'd0, subtract_1};

  // Stage 2: add
  logic [27:0] sum_2;
  logic [7:0] exponent_2;
  logic sign_2;
  logic nan_2;
  logic infinity_2;
  logic infinity_sign_2;
  logic negative_zero_2;

  always_ff @(posedge clk) begin
    sum_2 <= raw_sum;
    exponent_2 <= exponent_1;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    infinity_2 <= infinity_1;
    infinity_sign_2 <= infinity_sign_1;
    negative_zero_2 <= negative_zero_1;
  end

  // Count leading zeros
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (sum_2[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  // Shift the leading one to the top
  logic [27:0] normalized;
  logic [9:0] normalized_exponent;

  assign normalized = sum_2 << leading_zeros;
  assign normalized_exponent = {2'b00, exponent_2} + 10'd1 - {5'd0, leading_zeros};

  // Stage 3: normalize
  logic [23:0] kept_3;
  logic guard_3;
  logic sticky_3;
  logic [9:0] exponent_3;
  logic exact_zero_3;
  logic sign_3;
  logic nan_3;
  logic infinity_3;
  logic infinity_sign_3;
  logic negative_zero_3;

  always_ff @(posedge clk) begin
    kept_3 <= normalized[27:4];
    guard_3 <= normalized[3];
    sticky_3 <= |normalized[2:0];
    exponent_3 <= normalized_exponent;
    exact_zero_3 <= sum_2 == 28'd0;
    sign_3 <= sign_2;
    nan_3 <= nan_2;
    infinity_3 <= infinity_2;
    infinity_sign_3 <= infinity_sign_2;
    negative_zero_3 <= negative_zero_2;
  end

  // Round the fraction, a carry out leaves it zero
  logic round_up;
  logic carry;
  logic [22:0] incremented;
  logic [22:0] fraction;

  assign round_up = guard_3 & (sticky_3 | kept_3[0]);
  assign carry = round_up & (&kept_3);
  assign incremented = kept_3[22:0] + 23'd1;
  assign fraction = round_up ? incremented : kept_3[22:0];

  // Judge flush and overflow with and without the rounding carry
  logic [9:0] exponent_carried;
  logic [7:0] biased;
  logic flush;
  logic overflow;

  assign exponent_carried = exponent_3 + 10'd1;
  assign biased = carry ? exponent_carried[7:0] : exponent_3[7:0];
  assign flush = carry ? (exponent_carried[9] | exponent_carried == 10'd0)
                       : (exponent_3[9] | exponent_3 == 10'd0);
  assign overflow = carry ? (!exponent_carried[9] && exponent_carried >= 10'd255)
                          : (!exponent_3[9] && exponent_3 >= 10'd255);

  // Select special results, exact zeros, overflow and flush
  logic [31:0] result;

  always_comb begin
    if (nan_3) begin
      result = 32'h7FC00000;
    end else if (infinity_3) begin
      result = {infinity_sign_3, 31'h7F800000};
    end else if (exact_zero_3) begin
      result = {negative_zero_3, 31'd0};
    end else if (flush) begin
      result = {sign_3, 31'd0};
    end else if (overflow) begin
      result = {sign_3, 31'h7F800000};
    end else begin
      result = {sign_3, biased, fraction};
    end
  end

  // Stage 4: round
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
