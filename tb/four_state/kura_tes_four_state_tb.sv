// Kura-TES four-state reset check
`timescale 1ns / 1ps

module kura_tes_four_state_tb;

  localparam real GCLK_PERIOD_NS = 1.111;
  localparam real SCLK_PERIOD_NS = 0.909;
  localparam integer RESET_LENGTH_GCLK = 16;
  localparam integer CHECK_GCLK_CYCLES = 600;
  localparam integer ATTRIBUTES = 2;
  localparam integer MAX_BEATS = 64;

  // Design ports, with no initial value on the design side
  reg gclk;
  reg sclk;
  reg gclk_rst_n;
  reg sclk_rst_n;
  reg scan_en;
  reg test_mode;
  reg [66:0] scan_in;
  wire [66:0] scan_out;
  reg in_valid;
  reg [255:0] in_data;
  wire in_ready;
  wire out_valid;
  wire [255:0] out_data;
  reg out_ready;

  kura_tes dut (
    .gclk(gclk),
    .sclk(sclk),
    .gclk_rst_n(gclk_rst_n),
    .sclk_rst_n(sclk_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready)
  );

  // Stream and expected output
  reg [255:0] send_beats [0:MAX_BEATS-1];
  reg [255:0] expect_beats [0:MAX_BEATS-1];
  integer send_count;
  integer expect_count;
  integer send_index;
  integer check_index;
  integer released;
  integer failures;
  integer gclk_checks;
  integer sclk_checks;
  integer random_seed;

  // Report a failure, stopping after a few
  task report_failure(input [8*96-1:0] message);
    begin
      failures = failures + 1;
      $display("[%0.3f ns] FOUR-STATE FAIL %0s", $realtime, message);
      if (failures >= 8) begin
        $finish;
      end
    end
  endtask

  function [31:0] random_normal_fp32(input integer unused);
    reg [31:0] value;
    begin
      value = $random(random_seed);
      value[30:23] = 8'd100 + value[30:23] % 8'd55;
      random_normal_fp32 = value;
    end
  endfunction

  // Add a factor-1 patch whose points are its corner control points
  task add_corner_patch(input quad, input [31:0] patch_id);
    reg [127:0] control_points [0:1][0:15];
    reg [255:0] beat;
    integer count;
    integer a;
    integer p;
    integer c;
    integer corner;
    reg [16:0] u;
    reg [16:0] v;
    begin
      count = quad ? 16 : 10;

      // Send the configuration, the header and the control points
      beat = 256'd0;
      beat[255:254] = 2'b10;
      beat[2] = quad;
      beat[6:4] = ATTRIBUTES - 1;
      send_beats[send_count] = beat;
      send_count = send_count + 1;
      beat = 256'd0;
      beat[255:254] = 2'b01;
      beat[253] = quad;
      beat[223:192] = patch_id;
      for (p = 0; p < 6; p = p + 1) begin
        beat[32*p +: 32] = 32'h3F80_0000;
      end
      send_beats[send_count] = beat;
      send_count = send_count + 1;
      for (a = 0; a < ATTRIBUTES; a = a + 1) begin
        for (p = 0; p < count; p = p + 1) begin
          control_points[a][p] = {random_normal_fp32(0), random_normal_fp32(0), random_normal_fp32(0), random_normal_fp32(0)};
        end
        for (p = 0; p < count; p = p + 2) begin
          send_beats[send_count] = {control_points[a][p+1], control_points[a][p]};
          send_count = send_count + 1;
        end
      end

      // Expect the corners in generator order
      for (c = 0; c < (quad ? 4 : 3); c = c + 1) begin
        if (quad) begin
          corner = c == 0 ? 0 : c == 1 ? 3 : c == 2 ? 15 : 12;
          u = (c == 1 || c == 2) ? 17'h10000 : 17'h00000;
          v = (c == 2 || c == 3) ? 17'h10000 : 17'h00000;
        end else begin
          corner = c == 0 ? 0 : c == 1 ? 3 : 9;
          u = c == 0 ? 17'h10000 : 17'h00000;
          v = c == 1 ? 17'h10000 : 17'h00000;
        end
        beat = 256'd0;
        beat[127:0] = control_points[0][corner];
        beat[159:128] = patch_id;
        beat[175:160] = c;
        beat[192:176] = u;
        beat[209:193] = v;
        beat[210] = 1'b1;
        beat[211] = quad;
        beat[212] = c == (quad ? 3 : 2);
        expect_beats[expect_count] = beat;
        expect_count = expect_count + 1;
        expect_beats[expect_count] = {128'd0, control_points[1][corner]};
        expect_count = expect_count + 1;
      end
    end
  endtask

  // Generate both clocks at unrelated phases
  initial begin
    gclk = 1'b0;
    #0.347;
    forever begin
      #(GCLK_PERIOD_NS / 2.0) gclk = ~gclk;
    end
  end

  initial begin
    sclk = 1'b0;
    #0.213;
    forever begin
      #(SCLK_PERIOD_NS / 2.0) sclk = ~sclk;
    end
  end

  // Check the sclk outputs and drive the stream
  always @(posedge sclk) begin
    if (released) begin
      sclk_checks = sclk_checks + 1;
      if (^in_ready === 1'bx) begin
        report_failure("in_ready is unknown");
      end
      if (^scan_out === 1'bx) begin
        report_failure("scan_out is unknown at an sclk edge");
      end
      if (in_valid && in_ready === 1'b1) begin
        send_index = send_index + 1;
      end
      if (send_index < send_count) begin
        in_valid <= 1'b1;
        in_data <= send_beats[send_index];
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // Check the gclk outputs and the output stream
  always @(posedge gclk) begin
    if (released) begin
      gclk_checks = gclk_checks + 1;
      if (^out_valid === 1'bx) begin
        report_failure("out_valid is unknown");
      end
      if (^scan_out === 1'bx) begin
        report_failure("scan_out is unknown at a gclk edge");
      end
      if (out_valid === 1'b1 && out_ready) begin
        if (check_index >= expect_count) begin
          report_failure("unexpected output beat");
        end else if (out_data !== expect_beats[check_index]) begin
          $display("[%0.3f ns] expected %h", $realtime, expect_beats[check_index]);
          $display("[%0.3f ns] received %h", $realtime, out_data);
          report_failure("output beat differs");
        end else begin
          $display("[%0.3f ns] beat %0d of %0d correct", $realtime, check_index + 1, expect_count);
        end
        check_index = check_index + 1;
      end
      if (gclk_checks % 100 == 0) begin
        $display("[%0.3f ns] %0d gclk and %0d sclk cycles checked, %0d beats sent", $realtime, gclk_checks, sclk_checks,
                 send_index);
      end
    end
  end

  // Hold both pins for the minimum length, then watch every cycle
  initial begin
    random_seed = 7;
    failures = 0;
    released = 0;
    gclk_checks = 0;
    sclk_checks = 0;
    send_count = 0;
    expect_count = 0;
    send_index = 0;
    check_index = 0;
    add_corner_patch(1'b1, 32'h0000_0A01);
    add_corner_patch(1'b0, 32'h0000_0A02);
    gclk_rst_n = 1'b0;
    sclk_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 67'd0;
    in_valid = 1'b0;
    in_data = 256'd0;
    out_ready = 1'b1;
    $display("[%0.3f ns] reset held for %0d gclk periods from all unknown", $realtime, RESET_LENGTH_GCLK);
    #(RESET_LENGTH_GCLK * GCLK_PERIOD_NS);
    gclk_rst_n = 1'b1;
    sclk_rst_n = 1'b1;
    released = 1;
    $display("[%0.3f ns] reset released, %0d beats to send, %0d beats expected", $realtime, send_count, expect_count);
    wait (gclk_checks == CHECK_GCLK_CYCLES);
    if (check_index != expect_count) begin
      report_failure("not every expected beat came out");
    end
    if (failures == 0) begin
      $display("[%0.3f ns] FOUR-STATE PASS: %0d gclk and %0d sclk cycles with known outputs, %0d beats correct", $realtime,
               gclk_checks, sclk_checks, check_index);
    end
    $finish;
  end

endmodule
