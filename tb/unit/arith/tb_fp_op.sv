// FP32 operator testbench

module tb_fp_op;

  parameter int ADD = 0;

  localparam int LATENCY = ADD ? 4 : 3;

  logic clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] result;

  if (ADD) begin : g_add
    lane_fp_add u_dut (
      .clk(clk),
      .a(a),
      .b(b),
      .sum(result)
    );
  end else begin : g_mul
    lane_fp_mul u_dut (
      .clk(clk),
      .a(a),
      .b(b),
      .product(result)
    );
  end

  always #5 clk = ~clk;

  // Vectors, one pair a cycle
  logic [31:0] a_list [$];
  logic [31:0] b_list [$];
  logic [31:0] expected_list [$];

  initial begin
    string path;
    int file;
    int errors;
    int index;
    logic [31:0] next_a;
    logic [31:0] next_b;
    logic [31:0] next_expected;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h\n", next_a, next_b, next_expected) == 3) begin
      a_list.push_back(next_a);
      b_list.push_back(next_b);
      expected_list.push_back(next_expected);
    end
    $fclose(file);
    $display("  %0d vectors read", a_list.size());
    errors = 0;

    // Apply pair k before edge k and check it after edge k + LATENCY - 1
    for (int cycle = 0; cycle < a_list.size() + LATENCY - 1; cycle++) begin
      if (cycle < a_list.size()) begin
        a = a_list[cycle];
        b = b_list[cycle];
      end
      @(posedge clk);
      #1;
      index = cycle - (LATENCY - 1);
      if (index >= 0) begin
        if (result !== expected_list[index]) begin
          errors++;
          if (errors <= 20) begin
            $display("MISMATCH %08h %s %08h: got %08h, expected %08h",
                     a_list[index], ADD ? "+" : "*", b_list[index], result, expected_list[index]);
          end
        end
        if ((index + 1) % 100000 == 0) begin
          $display("  %0d results checked, %0d mismatches", index + 1, errors);
        end
      end
    end
    $display("RESULT %s checked=%0d mismatches=%0d", ADD ? "lane_fp_add" : "lane_fp_mul",
             a_list.size(), errors);
    $finish;
  end

endmodule
