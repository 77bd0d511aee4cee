// Scan shift testbench

module scan_shift_tb;

  // Chain lengths, from the stitching report
  `include "scan_chains.svh"

  localparam time SHIFT_PERIOD = 10ns;
  localparam int CYCLES = 2 * DEPTH + 16;

  logic gclk = 1'b0;
  logic sclk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;
  logic [PORTS-1:0] pattern [CYCLES];
  int errors [PORTS];
  int checked [PORTS];
  int failed_chains;

  // Device under test
  // Only the clock, reset and test ports are driven; the data ports stay open.
`ifdef TOP_LEVEL
  kura_tes dut (
    .gclk(gclk),
    .sclk(sclk),
    .gclk_rst_n(1'b1),
    .sclk_rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  kura_lane dut (
    .gclk(gclk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Shift both clocks together at 100 MHz
  always #(SHIFT_PERIOD / 2) gclk = ~gclk;
  always #(SHIFT_PERIOD / 2) sclk = ~sclk;

  initial begin
    // Draw the pattern
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int port = 0; port < PORTS; port++) begin
        pattern[cycle][port] = 1'($urandom);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      errors[port] = 0;
      checked[port] = 0;
    end
    $display("scan: flushing %0d chains with %0d cycles of random bits", PORTS, CYCLES);

    // Apply each bit after the falling edge and compare just before the rising edge
    // Every SDFH passes on QN, so a chain of odd length returns its input inverted. A lane
    // chain's input stage at the top adds a cycle and no inversion.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge gclk);
      #1ns;
      for (int port = 0; port < PORTS; port++) begin
        int delay;
        logic expected;
        delay = DELAYS[port];
        if (cycle >= delay) begin
          expected = pattern[cycle - delay][port] ^ 1'(LENGTHS[port] % 2);
          checked[port]++;
          if (scan_out[port] !== expected) begin
            if (errors[port] == 0) begin
              $display("scan: chain %0d differs at cycle %0d: scan_out %b, expected %b", port, cycle, scan_out[port], expected);
            end
            errors[port]++;
          end
        end
      end
      scan_in = pattern[cycle];
      if (cycle % 200 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, CYCLES);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (errors[port] != 0 || checked[port] < DEPTH) begin
        failed_chains++;
      end
      $display("scan: chain %2d, %3d flops, %4d bits checked, %4d wrong", port, LENGTHS[port], checked[port], errors[port]);
    end
    if (failed_chains != 0) begin
      $display("scan: FAIL, %0d of %0d chains", failed_chains, PORTS);
      $fatal(1);
    end
    $display("scan: PASS, %0d chains", PORTS);
    $finish;
  end

endmodule
