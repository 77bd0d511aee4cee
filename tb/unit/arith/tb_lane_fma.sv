// Multiply-add unit testbench

module tb_lane_fma;

  logic clk = 1'b0;
  logic rst_n;
  logic in_valid;
  logic in_first;
  logic in_last;
  logic in_skip;
  logic [31:0] in_weight;
  logic [31:0] in_operand;
  logic out_valid;
  logic [31:0] out_sum;

  lane_fma u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_skip(in_skip),
    .in_weight(in_weight),
    .in_operand(in_operand),
    .out_valid(out_valid),
    .out_sum(out_sum)
  );

  always #5 clk = ~clk;

  logic [31:0] expected [$];
  int received = 0;
  int errors = 0;

  // Compare every finished sum with the next expected one
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (received >= expected.size()) begin
        errors++;
        $display("MISMATCH unexpected sum %08h", out_sum);
      end else if (out_sum !== expected[received]) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH sum %0d (component %0d): got %08h, expected %08h",
                   received, received % 4, out_sum, expected[received]);
        end
      end
      received++;
    end
  end

  initial begin
    string directory;
    int file;
    int valid;
    int first;
    int last;
    int skip;
    logic [31:0] weight;
    logic [31:0] operand;
    logic [31:0] value;
    int cycles;

    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "missing +dir=DIRECTORY");
    end
    file = $fopen({directory, "/fma.exp"}, "r");
    while ($fscanf(file, "%h\n", value) == 1) begin
      expected.push_back(value);
    end
    $fclose(file);
    $display("  %0d sums expected", expected.size());

    // Reset with the inputs toggling
    rst_n = 1'b0;
    in_valid = 1'b1;
    in_first = 1'b0;
    in_last = 1'b1;
    in_skip = 1'b0;
    in_weight = 32'h3F800000;
    in_operand = 32'h3F800000;
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    in_valid = 1'b0;
    repeat (3) @(posedge clk);

    // Drive one term a cycle
    file = $fopen({directory, "/fma.vec"}, "r");
    cycles = 0;
    while ($fscanf(file, "%d %d %d %d %h %h\n", valid, first, last, skip, weight, operand) == 6) begin
      #1;
      in_valid = valid[0];
      in_first = first[0];
      in_last = last[0];
      in_skip = skip[0];
      in_weight = weight;
      in_operand = operand;
      @(posedge clk);
      cycles++;
      if (cycles % 5000 == 0) begin
        $display("  %0d cycles driven, %0d sums checked, %0d mismatches", cycles, received, errors);
      end
    end
    $fclose(file);
    #1;
    in_valid = 1'b0;
    repeat (12) @(posedge clk);
    if (received != expected.size()) begin
      errors++;
      $display("MISMATCH %0d sums received, %0d expected", received, expected.size());
    end
    $display("RESULT lane_fma checked=%0d mismatches=%0d", expected.size(), errors);
    $finish;
  end

endmodule
