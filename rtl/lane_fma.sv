// Multiply-add accumulation unit

module lane_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_skip,
  input  logic [31:0] in_weight,
  input  logic [31:0] in_operand,
  output logic        out_valid,
  output logic [31:0] out_sum
);

  // Term product
  logic [31:0] product;

  lane_fp_mul u_multiplier (
    .clk(clk),
    .a(in_weight),
    .b(in_operand),
    .product(product)
  );

  // Delay the term controls to the adder input
  logic [2:0] add_delay;
  logic [2:0] first_delay;
  logic [6:0] last_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_delay <= 3'd0;
      first_delay <= 3'd0;
      last_delay <= 7'd0;
    end else begin
      add_delay <= {add_delay[1:0], in_valid & ~in_skip};
      first_delay <= {first_delay[1:0], in_valid & in_first};
      last_delay <= {last_delay[5:0], in_valid & in_last};
    end
  end

  // Pick the adder operands
  // An idle or skipped slot adds -0, which leaves every running sum bit for bit
  // unchanged, including a sum that was flushed to -0.
  logic [31:0] running_sum;
  logic [31:0] addend;
  logic [31:0] total;

  assign running_sum = first_delay[2] ? 32'd0 : total;
  assign addend = add_delay[2] ? product : 32'h80000000;

  // Four-stage accumulation loop
  lane_fp_add u_adder (
    .clk(clk),
    .a(running_sum),
    .b(addend),
    .sum(total)
  );

  assign out_valid = last_delay[6];
  assign out_sum = total;

endmodule
