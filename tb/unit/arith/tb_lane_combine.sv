// Combine testbench

module tb_lane_combine;

  parameter int NUM_FMA = 2;

  logic clk = 1'b0;
  logic rst_n;
  logic [NUM_FMA-1:0] in_valid;
  logic [NUM_FMA-1:0][31:0] in_sum;
  logic out_valid;
  logic [31:0] out_result;

  lane_combine #(
    .NUM_FMA(NUM_FMA)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sum(in_sum),
    .out_valid(out_valid),
    .out_result(out_result)
  );

  always #5 clk = ~clk;

  logic [31:0] expected [$];
  int received = 0;
  int errors = 0;

  // Compare every result with the next expected one
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (received >= expected.size()) begin
        errors++;
        $display("MISMATCH unexpected result %08h", out_result);
      end else if (out_result !== expected[received]) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH result %0d: got %08h, expected %08h", received, out_result, expected[received]);
        end
      end
      received++;
    end
  end

  initial begin
    string directory;
    int file;
    int valid;
    logic [31:0] value;
    int count;

    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "missing +dir=DIRECTORY");
    end
    file = $fopen($sformatf("%s/combine%0d.exp", directory, NUM_FMA), "r");
    while ($fscanf(file, "%h\n", value) == 1) begin
      expected.push_back(value);
    end
    $fclose(file);
    $display("  NUM_FMA %0d: %0d results expected", NUM_FMA, expected.size());

    rst_n = 1'b0;
    in_valid = '1;
    in_sum = '0;
    repeat (12) @(posedge clk);
    #1;
    rst_n = 1'b1;
    in_valid = '0;
    repeat (2) @(posedge clk);
    #1;

    // Drive one row of unit sums a cycle
    file = $fopen($sformatf("%s/combine%0d.vec", directory, NUM_FMA), "r");
    forever begin
      count = 0;
      for (int unit = 0; unit < NUM_FMA; unit++) begin
        count += $fscanf(file, "%d %h", valid, value);
        in_valid[unit] = valid[0];
        in_sum[unit] = value;
      end
      if (count != 2 * NUM_FMA) begin
        break;
      end
      @(posedge clk);
      #1;
    end
    $fclose(file);
    in_valid = '0;
    repeat (14) @(posedge clk);
    if (received != expected.size()) begin
      errors++;
      $display("MISMATCH %0d results received, %0d expected", received, expected.size());
    end
    $display("RESULT lane_combine_%0d checked=%0d mismatches=%0d", NUM_FMA, expected.size(), errors);
    $finish;
  end

endmodule
