// Whole-block smoke testbench

module tb_kura_tes_smoke;
  import tes_pkg::*;

  localparam int MAX_BEATS = 16384;
  localparam int WATCHDOG_CYCLES = 200000;

  logic gclk = 1'b0;
  logic sclk = 1'b0;
  logic gclk_rst_n = 1'b0;
  logic sclk_rst_n = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic [255:0] out_data;
  logic out_ready = 1'b0;

  // Clocks in ps
  always #555 gclk = ~gclk;
  always #454 sclk = ~sclk;

  kura_tes u_dut (
    .gclk(gclk),
    .sclk(sclk),
    .gclk_rst_n(gclk_rst_n),
    .sclk_rst_n(sclk_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready)
  );

  logic [255:0] input_beats [MAX_BEATS];
  logic [255:0] expected_beats [MAX_BEATS];
  int input_count;
  int expected_count;
  int received;
  int errors;
  int cycle;
  int first_out_cycle;
  string input_path;
  string expected_path;

  // Read a hex file, skipping its comment lines
  task automatic read_hex(input string path, output logic [255:0] words [MAX_BEATS], output int count);
    int file;
    string line;
    logic [255:0] word;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() > 2 && line.substr(0, 1) != "//" && $sscanf(line, "%h", word) == 1) begin
        words[count] = word;
        count++;
      end
    end
    $fclose(file);
  endtask

  // Feed the input stream on sclk
  initial begin
    wait (gclk_rst_n && sclk_rst_n);
    @(negedge sclk);
    for (int beat = 0; beat < input_count; beat++) begin
      in_valid = 1'b1;
      in_data = input_beats[beat];

      // Sample in_ready away from the edge that takes the beat
      while (!in_ready) begin
        @(negedge sclk);
      end
      @(negedge sclk);
    end
    in_valid = 1'b0;
  end

  // Check every output beat against the model
  always @(posedge gclk) begin
    cycle++;
    if (out_valid && out_ready) begin
      if (received == 0) begin
        first_out_cycle = cycle;
      end
      if (received >= expected_count) begin
        errors++;
        $display("ERROR extra beat %h", out_data);
      end else if (out_data !== expected_beats[received]) begin
        errors++;
        $display("ERROR beat %0d: got      %h", received, out_data);
        $display("ERROR beat %0d: expected %h", received, expected_beats[received]);
      end
      if (expected_count <= 64 || received % 500 == 0) begin
        $display("cycle %0d: beat %0d patch %h point %0d u %0d v %0d edge %0d last %0d x %h",
                 cycle, received, out_data[159:128], out_data[175:160], out_data[192:176],
                 out_data[209:193], out_data[210], out_data[212], out_data[31:0]);
      end
      received++;
    end
  end

  initial begin
    if (!$value$plusargs("input=%s", input_path)) begin
      input_path = "smoke.in.hex";
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      expected_path = "smoke.out.hex";
    end
    read_hex(input_path, input_beats, input_count);
    read_hex(expected_path, expected_beats, expected_count);
    $display("smoke: %0d input beats, %0d output beats expected", input_count, expected_count);

    // Hold both resets for 20 gclk periods
    repeat (20) @(posedge gclk);
    gclk_rst_n <= 1'b1;
    sclk_rst_n <= 1'b1;
    out_ready <= 1'b1;

    while (received < expected_count && cycle < WATCHDOG_CYCLES) begin
      @(posedge gclk);
    end
    repeat (100) @(posedge gclk);
    if (received != expected_count) begin
      errors++;
      $display("ERROR %0d of %0d beats came out", received, expected_count);
    end
    $display("smoke: %0d beats out, first at cycle %0d, last at cycle %0d", received,
             first_out_cycle, cycle - 100);
    if (errors == 0) begin
      $display("PASS kura_tes smoke");
    end else begin
      $display("FAIL kura_tes smoke: %0d errors", errors);
    end
    $finish;
  end

endmodule
