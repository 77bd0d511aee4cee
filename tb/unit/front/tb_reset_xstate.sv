// Four-state start of the reset controller and FIFO

`timescale 1ps / 100fs

module tb_reset_xstate;

  logic sclk = 1'b0;
  logic gclk = 1'b0;
  logic gclk_rst_n = 1'b0;
  logic sclk_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic sclk_rst_int_n;
  logic gclk_rst_int_n;
  logic gclk_flush;
  logic in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic in_ready;
  logic rd_valid;
  logic [255:0] rd_data;
  logic rd_ready = 1'b1;
  int errors = 0;
  int received = 0;

  tes_reset_ctrl dut_reset (
    .gclk(gclk),
    .sclk(sclk),
    .gclk_rst_n(gclk_rst_n),
    .sclk_rst_n(sclk_rst_n),
    .test_mode(test_mode),
    .sclk_rst_int_n(sclk_rst_int_n),
    .gclk_rst_int_n(gclk_rst_int_n),
    .gclk_flush(gclk_flush)
  );

  tes_input_fifo dut_fifo (
    .sclk(sclk),
    .sclk_rst_n(sclk_rst_int_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .gclk(gclk),
    .gclk_rst_n(gclk_rst_int_n & ~gclk_flush),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_ready(rd_ready)
  );

  always #454.5 sclk = ~sclk;

  // Stop a run that hangs
  initial begin
    #(400000.0);
    $display("ERROR: watchdog expired");
    $display("tb_reset_xstate: FAIL");
    $finish;
  end

  initial begin
    #200.0;
    forever #555.5 gclk = ~gclk;
  end

  // Check that no control output is unknown
  task check_known(input string when);
    if ((^{sclk_rst_int_n, gclk_rst_int_n, gclk_flush, in_ready, rd_valid}) === 1'bx) begin
      $display("ERROR: %s: unknown control output, sclk_rst_int_n %b gclk_rst_int_n %b gclk_flush %b in_ready %b rd_valid %b",
               when, sclk_rst_int_n, gclk_rst_int_n, gclk_flush, in_ready, rd_valid);
      errors = errors + 1;
    end else begin
      $display("tb_reset_xstate: %s: sclk_rst_int_n %b gclk_rst_int_n %b gclk_flush %b in_ready %b rd_valid %b",
               when, sclk_rst_int_n, gclk_rst_int_n, gclk_flush, in_ready, rd_valid);
    end
  endtask

  always @(posedge gclk) begin
    if (rd_valid === 1'b1 && rd_ready) begin
      if (rd_data[31:0] !== received) begin
        $display("ERROR: read %h, expected %h", rd_data[31:0], received);
        errors = errors + 1;
      end
      received = received + 1;
    end
  end

  initial begin
    // Hold both pins for the minimum length from an all-unknown start
    #(16 * 1111.0);
    check_known("end of the power-up reset");
    gclk_rst_n = 1'b1;
    sclk_rst_n = 1'b1;
    #(60 * 1111.0);
    check_known("after release");
    if (in_ready !== 1'b1 || gclk_rst_int_n !== 1'b1 || gclk_flush !== 1'b0) begin
      $display("ERROR: block not running after release");
      errors = errors + 1;
    end

    // Send a few beats through
    for (int beat = 0; beat < 20; beat++) begin
      @(posedge sclk);
      in_valid <= 1'b1;
      in_data <= beat;
      @(posedge sclk);
      while (!in_ready) @(posedge sclk);
      in_valid <= 1'b0;
    end
    #(40 * 1111.0);
    if (received != 20) begin
      $display("ERROR: %0d of 20 beats arrived", received);
      errors = errors + 1;
    end
    $display("tb_reset_xstate: %0d beats through", received);

    // Let the pins act directly in test mode
    test_mode = 1'b1;
    gclk_rst_n = 1'b0;
    #1.0;
    if (sclk_rst_int_n !== 1'b0 || gclk_rst_int_n !== 1'b0 || gclk_flush !== 1'b1) begin
      $display("ERROR: test mode does not pass the pins");
      errors = errors + 1;
    end
    gclk_rst_n = 1'b1;
    #1.0;
    if (sclk_rst_int_n !== 1'b1 || gclk_rst_int_n !== 1'b1 || gclk_flush !== 1'b0) begin
      $display("ERROR: test mode does not pass the released pins");
      errors = errors + 1;
    end
    $display("tb_reset_xstate: test mode passes the pins");

    if (errors == 0) begin
      $display("tb_reset_xstate: PASS");
    end else begin
      $display("tb_reset_xstate: FAIL");
    end
    $finish;
  end

endmodule
