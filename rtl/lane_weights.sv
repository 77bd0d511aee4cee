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
  localparam logic [4:0] TRIANGLE_DONE_STEP = 5'd12;
  localparam logic [4:0] CLEAR_STEP = 5'd0;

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
  assign load_ready = (count != 2'd2) && (!active || step == LAST_STEP);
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

  assign set_done = active && (build_quad ? step == LAST_STEP : step == TRIANGLE_DONE_STEP);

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

  // The last two quad products are shown straight from the multipliers for one cycle, until
  // they are written, so that a set loaded back to back is complete 16 cycles after its load.
  assign front_valid = (count != 2'd0) && (complete[head] || (final_pair_out && build_entry == head));

  // Normalize the domain factors
  // Factors are u, 1 - u, v, 1 - v for a quad and u, v, w for a triangle. Each is held as a
  // 17-bit significand with its leading one at bit 16 and the shift that put it there.
  logic [3:0][16:0] raw_factor;
  logic [3:0][16:0] factor_significand;
  logic [3:0][4:0] factor_shift;
  logic [3:0] factor_zero;

  always_comb begin
    raw_factor[0] = load_u;
    raw_factor[1] = load_quad ? 17'h10000 - load_u : load_v;
    raw_factor[2] = load_quad ? load_v : 17'h10000 - load_u - load_v;
    raw_factor[3] = 17'h10000 - load_v;
  end

  for (genvar f = 0; f < 4; f++) begin : g_factor
    logic [4:0] shift;

    assign shift = leading_zeros(raw_factor[f]);

    always_ff @(posedge clk) begin
      if (load_taken) begin
        factor_significand[f] <= raw_factor[f] << shift;
        factor_shift[f] <= shift;
        factor_zero[f] <= raw_factor[f] == 17'd0;
      end
    end
  end

  // Pick the factors of each exact value
  // A value is c x y z scaled by 2^48. Quad values run B0 u, B0 v, B1 u, B1 v and so on,
  // triangle values run in control-point order.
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
  logic b_x;
  logic b_z;

  assign next_index = load_taken ? 4'd0 : value_index + 4'd1;
  assign next_quad = load_taken ? load_quad : build_quad;

  always_comb begin
    next_double = 1'b0;
    b_x = 1'b0;
    b_z = 1'b0;
    next_triple = 1'b0;
    if (next_quad) begin
      // Take a from factor 2 t and b from factor 2 t + 1 for axis t
      case (next_index[2:1])
        2'd0: {b_x, b_z, next_triple} = 3'b110;
        2'd1: {b_x, b_z, next_triple} = 3'b101;
        2'd2: {b_x, b_z, next_triple} = 3'b011;
        default: {b_x, b_z, next_triple} = 3'b000;
      endcase
      next_x = {next_index[0], b_x};
      next_y = {next_index[0], b_x};
      next_z = {next_index[0], b_z};
    end else begin
      case (next_index)
        4'd0: {next_x, next_y, next_z, next_triple} = {2'd0, 2'd0, 2'd0, 1'b0};
        4'd1: {next_x, next_y, next_z, next_triple} = {2'd0, 2'd0, 2'd1, 1'b1};
        4'd2: {next_x, next_y, next_z, next_triple} = {2'd1, 2'd1, 2'd0, 1'b1};
        4'd3: {next_x, next_y, next_z, next_triple} = {2'd1, 2'd1, 2'd1, 1'b0};
        4'd4: {next_x, next_y, next_z, next_triple} = {2'd0, 2'd0, 2'd2, 1'b1};
        4'd5: {next_x, next_y, next_z, next_triple} = {2'd0, 2'd1, 2'd2, 1'b1};
        4'd6: {next_x, next_y, next_z, next_triple} = {2'd1, 2'd1, 2'd2, 1'b1};
        4'd7: {next_x, next_y, next_z, next_triple} = {2'd2, 2'd2, 2'd0, 1'b1};
        4'd8: {next_x, next_y, next_z, next_triple} = {2'd2, 2'd2, 2'd1, 1'b1};
        default: {next_x, next_y, next_z, next_triple} = {2'd2, 2'd2, 2'd2, 1'b0};
      endcase
      next_double = next_index == 4'd5;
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

  always_ff @(posedge clk) begin
    if (load_taken || value_valid) begin
      value_index <= next_index;
      select_x <= next_x;
      select_y <= next_y;
      select_z <= next_z;
      triple_z <= next_triple;
      double_z <= next_double;
    end
  end

  // Stage 1: square or cross product of two factors
  logic [33:0] pair_product;
  logic [18:0] scaled_z;
  logic [5:0] total_shift;
  logic double_1;
  logic zero_1;
  logic [16:0] z_significand;

  assign z_significand = factor_significand[select_z];

  always_ff @(posedge clk) begin
    pair_product <= factor_significand[select_x] * factor_significand[select_y];
    scaled_z <= triple_z ? {1'b0, z_significand, 1'b0} + {2'b00, z_significand} : {2'b00, z_significand};
    total_shift <= {1'b0, factor_shift[select_x]} + {1'b0, factor_shift[select_y]} + {1'b0, factor_shift[select_z]};
    double_1 <= double_z;
    zero_1 <= factor_zero[select_x] | factor_zero[select_y] | factor_zero[select_z];
  end

  // Stage 2: exact value, below 2^53
  logic [52:0] exact_value;
  logic [7:0] base_exponent;
  logic zero_2;

  always_ff @(posedge clk) begin
    exact_value <= pair_product * scaled_z;
    base_exponent <= 8'd127 - {2'b00, total_shift} + {7'd0, double_1};
    zero_2 <= zero_1;
  end

  // Find the leading one among bits 52 to 48
  logic [2:0] lead;
  logic [23:0] kept;
  logic guard;
  logic sticky;
  logic [4:0] low_any;

  assign low_any[0] = |exact_value[23:0];
  for (genvar b = 1; b < 5; b++) begin : g_low
    assign low_any[b] = low_any[b - 1] | exact_value[23 + b];
  end

  always_comb begin
    if (exact_value[52]) begin
      lead = 3'd4;
    end else if (exact_value[51]) begin
      lead = 3'd3;
    end else if (exact_value[50]) begin
      lead = 3'd2;
    end else if (exact_value[49]) begin
      lead = 3'd1;
    end else begin
      lead = 3'd0;
    end
    case (lead)
      3'd4: {kept, guard, sticky} = {exact_value[52:28], low_any[4]};
      3'd3: {kept, guard, sticky} = {exact_value[51:27], low_any[3]};
      3'd2: {kept, guard, sticky} = {exact_value[50:26], low_any[2]};
      3'd1: {kept, guard, sticky} = {exact_value[49:25], low_any[1]};
      default: {kept, guard, sticky} = {exact_value[48:24], low_any[0]};
    endcase
  end

  // Round to nearest even
  logic round_up;
  logic [24:0] rounded;
  logic [7:0] exponent;
  logic [31:0] value_fp;

  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + {24'd0, round_up};
  assign exponent = base_exponent + {5'd0, lead} + {7'd0, rounded[24]};
  assign value_fp = zero_2 ? 32'd0 : {1'b0, exponent, rounded[22:0]};

  // Stage 3: rounded value
  logic [31:0] newest;

  always_ff @(posedge clk) begin
    newest <= value_fp;
  end

  // Keep the eight quad axis weights
  logic [7:0][31:0] axis_weight;

  always_ff @(posedge clk) begin
    if (active && build_quad && step >= 5'd3 && step <= 5'd10) begin
      axis_weight[step[2:0] - 3'd3] <= newest;
    end
  end

  // Issue the sixteen quad products on two multipliers
  // Product (i, j) is B_i(u) B_j(v), value 2 i times value 2 j + 1. The newest value is read
  // from its stage register in the step it appears.
  logic [1:0] issue_valid;
  logic [1:0][2:0] issue_a;
  logic [1:0][2:0] issue_b;
  logic [1:0][3:0] issue_word;
  logic [1:0] issue_a_newest;
  logic [1:0] issue_b_newest;
  logic [1:0] next_issue;
  logic [1:0][1:0] next_i;
  logic [1:0][1:0] next_j;
  logic [4:0] next_step;
  logic issue_last;
  logic next_last;

  assign next_step = load_taken ? 5'd0 : step + 5'd1;

  always_comb begin
    next_issue = 2'b00;
    next_i = '0;
    next_j = '0;
    next_last = 1'b0;
    case (next_step)
      5'd4: begin
        next_issue = 2'b01;
        {next_i[0], next_j[0]} = {2'd0, 2'd0};
      end
      5'd5: begin
        next_issue = 2'b01;
        {next_i[0], next_j[0]} = {2'd1, 2'd0};
      end
      5'd6: begin
        next_issue = 2'b11;
        {next_i[0], next_j[0], next_i[1], next_j[1]} = {2'd0, 2'd1, 2'd1, 2'd1};
      end
      5'd7: begin
        next_issue = 2'b11;
        {next_i[0], next_j[0], next_i[1], next_j[1]} = {2'd2, 2'd0, 2'd2, 2'd1};
      end
      5'd8: begin
        next_issue = 2'b11;
        {next_i[0], next_j[0], next_i[1], next_j[1]} = {2'd0, 2'd2, 2'd1, 2'd2};
      end
      5'd9: begin
        next_issue = 2'b11;
        {next_i[0], next_j[0], next_i[1], next_j[1]} = {2'd2, 2'd2, 2'd3, 2'd0};
      end
      5'd10: begin
        next_issue = 2'b11;
        {next_i[0], next_j[0], next_i[1], next_j[1]} = {2'd3, 2'd1, 2'd3, 2'd2};
      end
      5'd11: begin
        next_issue = 2'b11;
        {next_i[0], next_j[0], next_i[1], next_j[1]} = {2'd0, 2'd3, 2'd1, 2'd3};
      end
      5'd12: begin
        next_issue = 2'b11;
        {next_i[0], next_j[0], next_i[1], next_j[1]} = {2'd2, 2'd3, 2'd3, 2'd3};
        next_last = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 2'b00;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= (load_taken || active) && next_quad ? next_issue : 2'b00;
      issue_last <= (load_taken || active) && next_quad && next_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      issue_a[m] <= {next_i[m], 1'b0};
      issue_b[m] <= {next_j[m], 1'b1};
      issue_word[m] <= {next_j[m], next_i[m]};
      issue_a_newest[m] <= next_step == 5'd3 + {2'b00, next_i[m], 1'b0};
      issue_b_newest[m] <= next_step == 5'd4 + {2'b00, next_j[m], 1'b0};
    end
  end

  // Multipliers
  logic [1:0][31:0] operand_a;
  logic [1:0][31:0] operand_b;
  logic [1:0][31:0] product;

  for (genvar m = 0; m < 2; m++) begin : g_mul
    assign operand_a[m] = issue_a_newest[m] ? newest : axis_weight[issue_a[m]];
    assign operand_b[m] = issue_b_newest[m] ? newest : axis_weight[issue_b[m]];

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

  // Weight sets
  logic [1:0][15:0][31:0] weight_set;
  logic [15:0] write_word;
  logic [15:0][31:0] write_data;

  always_comb begin
    write_word = 16'd0;
    write_data = '0;
    if (build_quad) begin
      for (int m = 0; m < 2; m++) begin
        if (capture_valid[2][m]) begin
          write_word[capture_word[2][m]] = 1'b1;
          write_data[capture_word[2][m]] = product[m];
        end
      end
    end else if (active) begin
      if (step >= 5'd3 && step <= 5'd12) begin
        write_word[step[3:0] - 4'd3] = 1'b1;
        write_data[step[3:0] - 4'd3] = newest;
      end
      if (step == CLEAR_STEP) begin
        write_word[15:10] = 6'h3F;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (write_word[k]) begin
        weight_set[build_entry][k] <= write_data[k];
      end
    end
  end

  // Front set, with the last quad pair taken from the multipliers
  always_comb begin
    weight = weight_set[head];
    if (final_pair_out && build_entry == head) begin
      weight[14] = product[0];
      weight[15] = product[1];
    end
  end

  function automatic logic [4:0] leading_zeros(logic [16:0] x);
    logic [4:0] zeros;
    zeros = 5'd16;
    for (int b = 0; b < 17; b++) begin
      if (x[b]) begin
        zeros = 5'(16 - b);
      end
    end
    return zeros;
  endfunction

endmodule
