// Fixed-order combine of unit sums

module lane_combine #(
  parameter int NUM_FMA = tes_pkg::NUM_FMA
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [NUM_FMA-1:0]      in_valid,
  input  logic [NUM_FMA-1:0][31:0] in_sum,
  output logic                    out_valid,
  output logic [31:0]             out_result
);

  if (NUM_FMA == 1) begin : g_single

    // Pass the only sum through
    assign out_valid = in_valid[0];
    assign out_result = in_sum[0];

  end else if (NUM_FMA == 2) begin : g_pair

    // Add the two sums, which arrive together
    logic [3:0] valid_delay;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_delay <= 4'd0;
      end else begin
        valid_delay <= {valid_delay[2:0], in_valid[0]};
      end
    end

    lane_fp_add u_adder (
      .clk(clk),
      .a(in_sum[0]),
      .b(in_sum[1]),
      .sum(out_result)
    );

    assign out_valid = valid_delay[3];

  end else begin : g_triple

    // Line up unit 0 with unit 1, one cycle later
    logic [31:0] first_sum;

    always_ff @(posedge clk) begin
      first_sum <= in_sum[0];
    end

    logic [31:0] partial;

    lane_fp_add u_first_adder (
      .clk(clk),
      .a(first_sum),
      .b(in_sum[1]),
      .sum(partial)
    );

    // Hold unit 2 until the partial sum is ready
    logic [2:0][31:0] third_delay;

    always_ff @(posedge clk) begin
      third_delay <= {third_delay[1:0], in_sum[2]};
    end

    lane_fp_add u_second_adder (
      .clk(clk),
      .a(partial),
      .b(third_delay[2]),
      .sum(out_result)
    );

    // Track unit 0 through both adds
    logic [8:0] valid_delay;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_delay <= 9'd0;
      end else begin
        valid_delay <= {valid_delay[7:0], in_valid[0]};
      end
    end

    assign out_valid = valid_delay[8];

  end

endmodule
