// Bernstein weight queue

module lane_weights (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load_valid,
  output logic              load_ready,
  input  logic [16:0]       load_u,
  input  logic [16:0]       load_v,
  input  logic              load_quad,
  output logic              front_valid,
  input  logic              front_release,
  output logic [15:0][31:0] weight
);

  // Sequence steps, counted from the cycle after a load
  localparam logic [4:0] LAST_STEP = 5'd15;
  localparam logic [31:0] ONE = 32'h3F800000;

  // Queue state
  logic [1:0] count;
  logic head;
  logic build_entry;
  logic build_quad;
  logic active;
  logic [4:0] step;
  logic [1:0] complete;
  logic load_taken;
  logic final_pair_out;

  // Accept a load once the previous set has used every resource
  assign load_ready = rst_n && (count != 2'd2) && (!active || step == LAST_STEP);
  assign load_taken = load_valid && load_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
      build_entry <= 1'b0;
      build_quad <= 1'b0;
      active <= 1'b0;
      step <= 5'd0;
    end else begin
      count <= count + {1'b0, load_taken} - {1'b0, front_release};
      if (front_release) begin
        head <= !head;
      end
      if (load_taken) begin
        build_entry <= head ^ (count == 2'd1);
        build_quad <= load_quad;
        active <= 1'b1;
        step <= 5'd0;
      end else if (active) begin
        active <= (step != LAST_STEP);
        step <= step + 5'd1;
      end
    end
  end

  // Mark a set complete when its last weight is written
  logic set_done;

  assign set_done = active && step == LAST_STEP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (load_taken && (head ^ (count == 2'd1)) == e[0]) begin
          complete[e] <= 1'b0;
        end else if (set_done && build_entry == e[0]) begin
          complete[e] <= 1'b1;
        end
      end
    end
  end

  // The last two products are shown straight from the multipliers for one cycle, until they
  // are written, so that a set loaded back to back is complete 16 cycles after its load.
  assign front_valid = rst_n && (count != 2'd0) && (complete[head] || (final_pair_out && build_entry == head));

  // Normalize the domain factors to a leading one at bit 16
  // Factors 2 and 3 (1 - u and 1 - v, or w) are normalized a step after u and v, so the first
  // two values use u and v alone. The registers load whenever a load could be taken, which
  // keeps the load handshake off their enables.
  logic [1:0][16:0] late_factor;
  logic [3:0][16:0] raw_factor;
  logic [3:0][16:0] factor_significand;
  logic [3:0][4:0] factor_shift;
  logic [3:0] factor_zero;
  logic [3:0] factor_enable;

  always_ff @(posedge clk) begin
    if (load_ready) begin
      late_factor[0] <= load_quad ? 17'h10000 - load_u : 17'h10000 - load_u - load_v;
      late_factor[1] <= 17'h10000 - load_v;
    end
  end

  assign raw_factor = {late_factor, load_v, load_u};
  assign factor_enable = {{2{active && step == 5'd0}}, {2{load_ready}}};

  logic [1:0][16:0] early_significand;
  logic [1:0][9:0][2:0] early_digits;

  for (genvar f = 0; f < 4; f++) begin : g_factor
    logic [16:0] significand;
    logic [4:0] shift;

    assign {shift, significand} = normalize(raw_factor[f]);

    if (f < 2) begin : g_early
      assign early_significand[f] = significand;
      assign early_digits[f] = booth_digits({2'b00, significand});
    end

    always_ff @(posedge clk) begin
      if (factor_enable[f]) begin
        factor_significand[f] <= significand;
        factor_shift[f] <= shift;
        factor_zero[f] <= raw_factor[f] == 17'd0;
      end
    end
  end

  // Pick the factors of each exact value
  // A value is c x y z scaled by 2^48. Quad values run B3 u, B3 v, B0 u, B0 v, B2 u, B1 v,
  // B1 u, B2 v. Triangle values run 0, 1, 2, 3, 5, 4, 7, 6, 8, 9 so that each
  // multiplier takes every other one.
  logic [3:0] value_index;
  logic [3:0] next_index;
  logic value_valid;
  logic [1:0] select_x;
  logic [1:0] select_y;
  logic [1:0] select_z;
  logic triple_z;
  logic double_z;
  logic [1:0] next_x;
  logic [1:0] next_y;
  logic [1:0] next_z;
  logic next_triple;
  logic next_double;
  logic next_quad;

  assign next_index = load_taken ? 4'd0 : value_index + 4'd1;
  assign next_quad = load_taken ? load_quad : build_quad;

  always_comb begin
    next_double = 1'b0;
    if (next_quad) begin
      case (next_index[2:0])
        3'd0: {next_x, next_y, next_z, next_triple} = {2'd0, 2'd0, 2'd0, 1'b0};
        3'd1: {next_x, next_y, next_z, next_triple} = {2'd1, 2'd1, 2'd1, 1'b0};
        3'd2: {next_x, next_y, next_z, next_triple} = {2'd2, 2'd2, 2'd2, 1'b0};
        3'd3: {next_x, next_y, next_z, next_triple} = {2'd3, 2'd3, 2'd3, 1'b0};
        3'd4: {next_x, next_y, next_z, next_triple} = {2'd0, 2'd0, 2'd2, 1'b1};
        3'd5: {next_x, next_y, next_z, next_triple} = {2'd3, 2'd3, 2'd1, 1'b1};
        3'd6: {next_x, next_y, next_z, next_triple} = {2'd2, 2'd2, 2'd0, 1'b1};
        default: {next_x, next_y, next_z, next_triple} = {2'd1, 2'd1, 2'd3, 1'b1};
      endcase
    end else begin
      case (next_index)
        4'd0: {next_x, next_y, next_z, next_triple} = {2'd0, 2'd0, 2'd0, 1'b0};
        4'd1: {next_x, next_y, next_z, next_triple} = {2'd0, 2'd0, 2'd1, 1'b1};
        4'd2: {next_x, next_y, next_z, next_triple} = {2'd1, 2'd1, 2'd0, 1'b1};
        4'd3: {next_x, next_y, next_z, next_triple} = {2'd1, 2'd1, 2'd1, 1'b0};
        4'd4: {next_x, next_y, next_z, next_triple} = {2'd0, 2'd1, 2'd2, 1'b1};
        4'd5: {next_x, next_y, next_z, next_triple} = {2'd0, 2'd0, 2'd2, 1'b1};
        4'd6: {next_x, next_y, next_z, next_triple} = {2'd2, 2'd2, 2'd0, 1'b1};
        4'd7: {next_x, next_y, next_z, next_triple} = {2'd1, 2'd1, 2'd2, 1'b1};
        4'd8: {next_x, next_y, next_z, next_triple} = {2'd2, 2'd2, 2'd1, 1'b1};
        default: {next_x, next_y, next_z, next_triple} = {2'd2, 2'd2, 2'd2, 1'b0};
      endcase
      next_double = next_index == 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else if (load_taken) begin
      value_valid <= 1'b1;
    end else if (value_valid) begin
      value_valid <= build_quad ? value_index != 4'd7 : value_index != 4'd9;
    end
  end

  // Select the operands of stage 1 a cycle ahead, straight from the normalizers in the load cycle
  logic [16:0] x_operand;
  logic [9:0][2:0] y_digits;
  logic [16:0] z_significand;

  always_ff @(posedge clk) begin
    if (load_taken || value_valid) begin
      value_index <= next_index;
      select_x <= next_x;
      select_y <= next_y;
      select_z <= next_z;
      triple_z <= next_triple;
      double_z <= next_double;
      x_operand <= load_taken ? early_significand[next_x[0]] : factor_significand[next_x];
      y_digits <= load_taken ? early_digits[next_y[0]] : booth_digits({2'b00, factor_significand[next_y]});
      z_significand <= load_taken ? early_significand[next_z[0]] : factor_significand[next_z];
    end
  end

  // Scale z by its coefficient and normalize it to [2^18, 2^19)
  logic [18:0] z_tripled;
  logic [18:0] z_normal;
  logic [1:0] z_shift;

  assign z_tripled = {1'b0, z_significand, 1'b0} + {2'b00, z_significand};

  always_comb begin
    if (!triple_z) begin
      z_normal = {z_significand, 2'b00};
      z_shift = 2'd2;
    end else if (z_tripled[18]) begin
      z_normal = z_tripled;
      z_shift = 2'd0;
    end else begin
      z_normal = {z_tripled[17:0], 1'b0};
      z_shift = 2'd1;
    end
  end

  // Stage 1: product of x and y as carry-select blocks of 6 bits
  // The two tree rows are added in blocks, each with and without a carry in, so that stage 2
  // only has to chain six block carries before its own tree.
  logic [10:0][53:0] pair_rows;
  logic [1:0][53:0] pair_tree;
  logic [5:0][6:0] block_plain;
  logic [5:0][6:0] block_carried;
  logic [5:0][6:0] pair_plain;
  logic [5:0][6:0] pair_carried;
  logic [9:0][2:0] z_digits;
  logic [5:0] total_shift;
  logic double_1;
  logic zero_1;

  assign pair_rows = booth_select({17'd0, x_operand}, y_digits);
  assign pair_tree = reduce(pair_rows);

  for (genvar b = 0; b < 6; b++) begin : g_block
    logic [5:0] sum_row;
    logic [5:0] carry_row;

    assign sum_row = b == 5 ? {2'd0, pair_tree[0][33:30]} : pair_tree[0][6 * b +: 6];
    assign carry_row = b == 5 ? {2'd0, pair_tree[1][33:30]} : pair_tree[1][6 * b +: 6];
    assign block_plain[b] = {1'b0, sum_row} + {1'b0, carry_row};
    assign block_carried[b] = {1'b0, sum_row} + {1'b0, carry_row} + 7'd1;
  end

  always_ff @(posedge clk) begin
    pair_plain <= block_plain;
    pair_carried <= block_carried;
    z_digits <= booth_digits(z_normal);
    total_shift <= {1'b0, factor_shift[select_x]} + {1'b0, factor_shift[select_y]} + {1'b0, factor_shift[select_z]} + {4'd0, z_shift};
    double_1 <= double_z;
    zero_1 <= factor_zero[select_x] | factor_zero[select_y] | factor_zero[select_z];
  end

  // Stage 2: exact value in carry-save form, in [2^50, 2^53)
  logic [33:0] pair_product;
  logic [5:0] block_carry;
  logic [10:0][53:0] value_rows;
  logic [1:0][53:0] value_tree;
  logic [52:0] value_sum;
  logic [52:0] value_carry;
  logic [7:0] base_exponent;
  logic zero_2;

  assign block_carry[0] = 1'b0;

  for (genvar b = 0; b < 5; b++) begin : g_select
    assign block_carry[b + 1] = block_carry[b] ? pair_carried[b][6] : pair_plain[b][6];
    assign pair_product[6 * b +: 6] = block_carry[b] ? pair_carried[b][5:0] : pair_plain[b][5:0];
  end

  assign pair_product[33:30] = block_carry[5] ? pair_carried[5][3:0] : pair_plain[5][3:0];

  assign value_rows = booth_select(pair_product, z_digits);
  assign value_tree = reduce(value_rows);

  always_ff @(posedge clk) begin
    value_sum <= value_tree[0][52:0];
    value_carry <= value_tree[1][52:0];
    base_exponent <= 8'd129 - {2'b00, total_shift} + {7'd0, double_1};
    zero_2 <= zero_1;
  end

  // Round the fraction below each possible leading one, bit 52, 51 or 50
  // All three roundings run beside the leading-one test, which then only selects one.
  logic [52:0] exact_value;
  logic [2:0][22:0] fraction_at;
  logic [2:0] carry_at;
  logic [2:0][7:0] exponent_at;
  logic [25:0] low_value;
  logic low_any;

  assign exact_value = value_sum + value_carry;
  assign low_value = exact_value[25:0];
  assign low_any = |low_value;

  for (genvar l = 0; l < 3; l++) begin : g_lead
    logic [22:0] kept;
    logic guard;
    logic sticky;
    logic round_up;

    assign kept = exact_value[27 + l +: 23];
    assign guard = exact_value[26 + l];
    assign sticky = low_any | (l > 0 && |exact_value[26 +: (l > 0 ? l : 1)]);
    assign round_up = guard & (sticky | kept[0]);
    assign {carry_at[l], fraction_at[l]} = {1'b0, kept} + {23'd0, round_up};
    assign exponent_at[l] = base_exponent + 8'(l) + {7'd0, carry_at[l]};
  end

  // Select by the leading one
  logic [31:0] value_fp;
  logic [1:0] lead;

  assign lead = exact_value[52] ? 2'd2 : (exact_value[51] ? 2'd1 : 2'd0);
  assign value_fp = zero_2 ? 32'd0 : {1'b0, exponent_at[lead], fraction_at[lead]};

  // Stage 3: rounded value
  logic [31:0] newest;

  always_ff @(posedge clk) begin
    newest <= value_fp;
  end

  // Keep the eight quad axis weights in value order, without their zero sign bits
  logic [7:0][30:0] axis_weight;

  always_ff @(posedge clk) begin
    if (active && build_quad && step >= 5'd3 && step <= 5'd10) begin
      axis_weight[step[2:0] - 3'd3] <= newest[30:0];
    end
  end

  // Issue sixteen products on two multipliers, word 4 j + i on multiplier (i + j) mod 2
  // A quad word is B_i(u) B_j(v). A triangle word is its value times one, and an unused
  // triangle word is zero times one. Both domains issue words 13 and 9 last.
  logic [1:0] issue_valid;
  logic [1:0][3:0] issue_word;
  logic [1:0][2:0] issue_a;
  logic [1:0][2:0] issue_b;
  logic [1:0] issue_a_newest;
  logic [1:0] issue_b_newest;
  logic [1:0] issue_a_zero;
  logic issue_quad;
  logic [1:0] next_issue;
  logic [1:0][3:0] next_word;
  logic [1:0][2:0] next_a;
  logic [1:0][2:0] next_b;
  logic [1:0] next_a_zero;
  logic [4:0] next_step;
  logic issue_last;

  assign next_step = load_taken ? 5'd0 : step + 5'd1;

  always_comb begin
    next_issue = 2'b11;
    next_word = '0;
    next_a_zero = 2'b00;
    if (next_quad) begin
      case (next_step)
        5'd4: {next_word, next_issue} = {4'd0, 4'd15, 2'b01};
        5'd5: {next_word, next_issue} = {4'd12, 4'd0, 2'b10};
        5'd6: next_word = {4'd3, 4'd0};
        5'd7: next_word = {4'd14, 4'd2};
        5'd8: next_word = {4'd4, 4'd7};
        5'd9: next_word = {4'd6, 4'd5};
        5'd10: next_word = {4'd1, 4'd8};
        5'd11: next_word = {4'd11, 4'd10};
        5'd12: next_word = {4'd9, 4'd13};
        default: next_issue = 2'b00;
      endcase
    end else begin
      case (next_step)
        5'd3: {next_word, next_a_zero} = {4'd11, 4'd0, 2'b10};
        5'd4: {next_word, next_a_zero} = {4'd1, 4'd10, 2'b01};
        5'd5: {next_word, next_a_zero} = {4'd12, 4'd2, 2'b10};
        5'd6: {next_word, next_a_zero} = {4'd3, 4'd15, 2'b01};
        5'd7: {next_word, next_a_zero} = {4'd14, 4'd5, 2'b10};
        5'd8: {next_word, next_issue} = {4'd4, 4'd0, 2'b10};
        5'd9: {next_word, next_issue} = {4'd0, 4'd7, 2'b01};
        5'd10: {next_word, next_issue} = {4'd6, 4'd0, 2'b10};
        5'd11: {next_word, next_issue} = {4'd0, 4'd8, 2'b01};
        5'd12: {next_word, next_a_zero} = {4'd9, 4'd13, 2'b01};
        default: next_issue = 2'b00;
      endcase
    end
    next_a[0] = u_position(next_word[0][1:0]);
    next_b[0] = v_position(next_word[0][3:2]);
    next_a[1] = u_position(next_word[1][1:0]);
    next_b[1] = v_position(next_word[1][3:2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 2'b00;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= (load_taken || active) ? next_issue : 2'b00;
      issue_last <= (load_taken || active) && next_step == 5'd12;
    end
  end

  always_ff @(posedge clk) begin
    issue_quad <= next_quad;
    issue_word <= next_word;
    issue_a <= next_a;
    issue_b <= next_b;
    issue_a_zero <= next_a_zero;
    for (int m = 0; m < 2; m++) begin
      issue_a_newest[m] <= !next_quad || next_step == 5'd3 + {2'b00, next_a[m]};
      issue_b_newest[m] <= next_step == 5'd3 + {2'b00, next_b[m]};
    end
  end

  // Multipliers
  logic [1:0][31:0] operand_a;
  logic [1:0][31:0] operand_b;
  logic [1:0][31:0] product;

  for (genvar m = 0; m < 2; m++) begin : g_mul
    always_comb begin
      if (issue_a_zero[m]) begin
        operand_a[m] = 32'd0;
      end else if (issue_a_newest[m]) begin
        operand_a[m] = newest;
      end else begin
        operand_a[m] = {1'b0, axis_weight[issue_a[m]]};
      end
      if (!issue_quad) begin
        operand_b[m] = ONE;
      end else if (issue_b_newest[m]) begin
        operand_b[m] = newest;
      end else begin
        operand_b[m] = {1'b0, axis_weight[issue_b[m]]};
      end
    end

    lane_fp_mul u_mul (
      .clk(clk),
      .a(operand_a[m]),
      .b(operand_b[m]),
      .product(product[m])
    );
  end

  // Follow each product through the multiplier
  logic [2:0][1:0] capture_valid;
  logic [2:0][1:0][3:0] capture_word;
  logic [2:0] capture_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_last <= '0;
    end else begin
      capture_valid <= {capture_valid[1:0], issue_valid};
      capture_last <= {capture_last[1:0], issue_last};
    end
  end

  always_ff @(posedge clk) begin
    capture_word <= {capture_word[1:0], issue_word};
  end

  assign final_pair_out = capture_last[2];

  // Weight sets, each word written only by its own multiplier
  // Every weight is +0 or positive, so the sign bit is not stored.
  logic [1:0][15:0][30:0] weight_set;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar k = 0; k < 16; k++) begin : g_word
      localparam int MULTIPLIER = (k % 4 + k / 4) % 2;

      always_ff @(posedge clk) begin
        if (capture_valid[2][MULTIPLIER] && capture_word[2][MULTIPLIER] == 4'(k) && build_entry == e[0]) begin
          weight_set[e][k] <= product[MULTIPLIER][30:0];
        end
      end
    end
  end

  // Front set, with words 13 and 9 taken from the multipliers in the cycle before they are written
  logic bypass;
  logic [15:0][30:0] front_set;

  assign bypass = final_pair_out && build_entry == head;
  assign front_set = weight_set[head];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      weight[k] = {1'b0, front_set[k]};
    end
    if (bypass) begin
      weight[13] = {1'b0, product[0][30:0]};
      weight[9] = {1'b0, product[1][30:0]};
    end
  end

  // Place of B_i(u) and B_j(v) in the quad value order
  function automatic logic [2:0] u_position(logic [1:0] i);
    case (i)
      2'd0: return 3'd2;
      2'd1: return 3'd6;
      2'd2: return 3'd4;
      default: return 3'd0;
    endcase
  endfunction

  function automatic logic [2:0] v_position(logic [1:0] j);
    case (j)
      2'd0: return 3'd3;
      2'd1: return 3'd5;
      2'd2: return 3'd7;
      default: return 3'd1;
    endcase
  endfunction

  // Shift the leading one to bit 16 in five steps
  function automatic logic [21:0] normalize(logic [16:0] x);
    logic [16:0] value;
    logic [4:0] shift;
    value = x;
    shift[4] = value[16:1] == 16'd0;
    value = shift[4] ? {value[0], 16'd0} : value;
    shift[3] = value[16:9] == 8'd0;
    value = shift[3] ? {value[8:0], 8'd0} : value;
    shift[2] = value[16:13] == 4'd0;
    value = shift[2] ? {value[12:0], 4'd0} : value;
    shift[1] = value[16:15] == 2'd0;
    value = shift[1] ? {value[14:0], 2'd0} : value;
    shift[0] = !value[16];
    value = shift[0] ? {value[15:0], 1'b0} : value;
    return {shift, value};
  endfunction

  // Recode an unsigned multiplier into ten radix-4 digits: negative, one, two
  function automatic logic [9:0][2:0] booth_digits(logic [18:0] multiplier);
    logic [21:0] bits;
    logic [9:0][2:0] digits;
    bits = {2'b00, multiplier, 1'b0};
    for (int i = 0; i < 10; i++) begin
      digits[i] = {bits[2 * i + 2],
                   bits[2 * i + 1] ^ bits[2 * i],
                   (bits[2 * i + 2] & !bits[2 * i + 1] & !bits[2 * i]) | (!bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i])};
    end
    return digits;
  endfunction

  // Form the digit multiples of a 34-bit multiplicand as eleven rows modulo 2^54
  // Each row carries its inverted sign bit, and the last row holds the sum of the
  // sign corrections, -2^35 per digit, with the increment of the last negative digit.
  function automatic logic [10:0][53:0] booth_select(logic [33:0] multiplicand, logic [9:0][2:0] digits);
    logic [10:0][53:0] rows;
    logic [2:0] digit;
    logic [9:0] negative;
    logic [34:0] magnitude;
    logic [35:0] multiple;
    logic [53:0] row;
    for (int i = 0; i < 10; i++) begin
      digit = digits[i];
      negative[i] = digit[2];
    end
    row = 54'd0;
    for (int i = 0; i < 10; i++) begin
      row = row - (54'd1 << (35 + 2 * i));
    end
    row[18] = negative[9];
    rows[10] = row;
    for (int i = 0; i < 10; i++) begin
      digit = digits[i];
      magnitude = digit[0] ? {multiplicand, 1'b0} : (digit[1] ? {1'b0, multiplicand} : 35'd0);
      multiple = digit[2] ? ~{1'b0, magnitude} : {1'b0, magnitude};
      row = 54'({!multiple[35], multiple[34:0]}) << (2 * i);
      if (i > 0) begin
        row[2 * i - 2] = negative[i - 1];
      end
      rows[i] = row;
    end
    return rows;
  endfunction

  // Reduce eleven rows to two with carry-save adders, 11 8 6 4 3 2
  function automatic logic [1:0][53:0] reduce(logic [10:0][53:0] rows);
    logic [7:0][53:0] level_1;
    logic [5:0][53:0] level_2;
    logic [3:0][53:0] level_3;
    logic [2:0][53:0] level_4;
    for (int k = 0; k < 3; k++) begin
      level_1[2 * k] = rows[3 * k] ^ rows[3 * k + 1] ^ rows[3 * k + 2];
      level_1[2 * k + 1] = carry_out(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
    end
    level_1[6] = rows[9];
    level_1[7] = rows[10];
    for (int k = 0; k < 2; k++) begin
      level_2[2 * k] = level_1[3 * k] ^ level_1[3 * k + 1] ^ level_1[3 * k + 2];
      level_2[2 * k + 1] = carry_out(level_1[3 * k], level_1[3 * k + 1], level_1[3 * k + 2]);
    end
    level_2[4] = level_1[6];
    level_2[5] = level_1[7];
    for (int k = 0; k < 2; k++) begin
      level_3[2 * k] = level_2[3 * k] ^ level_2[3 * k + 1] ^ level_2[3 * k + 2];
      level_3[2 * k + 1] = carry_out(level_2[3 * k], level_2[3 * k + 1], level_2[3 * k + 2]);
    end
    level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
    level_4[1] = carry_out(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
    return {carry_out(level_4[0], level_4[1], level_4[2]), level_4[0] ^ level_4[1] ^ level_4[2]};
  endfunction

  function automatic logic [53:0] carry_out(logic [53:0] x, logic [53:0] y, logic [53:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

endmodule
