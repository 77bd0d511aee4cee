// Input FIFO testbench

`timescale 1ps / 1ps

module tb_input_fifo;

  // Clocks and load, from plusargs
  int sclk_half = 455;
  int gclk_half = 556;
  int valid_percent = 100;
  int ready_percent = 100;
  int beats = 4000;
  int seed = 1;

  logic sclk = 1'b0;
  logic gclk = 1'b0;
  logic sclk_rst_n = 1'b0;
  logic gclk_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic in_ready;
  logic rd_valid;
  logic [255:0] rd_data;
  logic rd_ready = 1'b0;

  logic [255:0] expected [$];
  int sent = 0;
  int received = 0;
  int errors = 0;
  int sclk_cycles = 0;
  int gclk_cycles = 0;
  int ready_cycles = 0;
  int read_cycles = 0;
  int measuring = 0;

  tes_input_fifo dut (
    .sclk(sclk),
    .sclk_rst_n(sclk_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .gclk(gclk),
    .gclk_rst_n(gclk_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_ready(rd_ready)
  );

  // Run both clocks
  initial begin
    void'($value$plusargs("sclk_half=%d", sclk_half));
    void'($value$plusargs("gclk_half=%d", gclk_half));
    #(137);
    forever begin
      #(sclk_half) sclk = ~sclk;
    end
  end

  initial begin
    #(311);
    forever begin
      #(gclk_half) gclk = ~gclk;
    end
  end

  // Make a recognizable beat
  function automatic logic [255:0] make_beat(int index);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = $urandom();
    end
    value[31:0] = index;
    return value;
  endfunction

  // Send beats with random valid, holding each until it is taken
  always @(posedge sclk) begin
    if (sclk_rst_n) begin
      if (in_valid && in_ready) begin
        expected.push_back(in_data);
        sent++;
        in_valid <= 1'b0;
      end
      if (!in_valid || in_ready) begin
        if (sent < beats && $urandom_range(99) < valid_percent) begin
          in_valid <= 1'b1;
          in_data <= make_beat(sent);
        end
      end
      if (measuring != 0) begin
        sclk_cycles++;
        ready_cycles += int'(in_ready);
      end
    end
  end

  // Take beats with random ready and compare them
  always @(posedge gclk) begin
    if (gclk_rst_n) begin
      if (rd_valid && rd_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR: beat read from an empty FIFO at %0t", $time);
          errors++;
        end else begin
          if (rd_data !== expected[0]) begin
            $display("ERROR: beat %0d reads %h, expected %h", received, rd_data[31:0], expected[0][31:0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        received++;
      end
      rd_ready <= ($urandom_range(99) < ready_percent);
      if (measuring != 0) begin
        gclk_cycles++;
        read_cycles += int'(rd_valid & rd_ready);
      end
    end
  end

  initial begin
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("beats=%d", beats));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_input_fifo: sclk %0d ps, gclk %0d ps, valid %0d%%, ready %0d%%, %0d beats",
             2 * sclk_half, 2 * gclk_half, valid_percent, ready_percent, beats);

    // Reset both sides
    repeat (8) @(posedge gclk);
    gclk_rst_n = 1'b1;
    repeat (4) @(posedge sclk);
    sclk_rst_n = 1'b1;

    // Measure the steady state between a quarter and three quarters of the run
    wait (sent >= beats / 4);
    measuring = 1;
    wait (sent >= 3 * beats / 4);
    measuring = 0;
    $display("tb_input_fifo: steady state, in_ready high %0d of %0d sclk cycles, reads %0d of %0d gclk cycles",
             ready_cycles, sclk_cycles, read_cycles, gclk_cycles);

    // Drain
    fork
      wait (received >= beats);
      begin
        #((beats + 500) * 2 * (sclk_half + gclk_half));
        $display("ERROR: timeout, %0d of %0d beats received", received, beats);
        errors++;
      end
    join_any
    disable fork;
    repeat (10) @(posedge gclk);
    if (rd_valid) begin
      $display("ERROR: rd_valid high after the last beat");
      errors++;
    end

    // Report the throughput checks
    if (valid_percent == 100 && ready_percent == 100) begin
      if (sclk_half < gclk_half && read_cycles < gclk_cycles - 2) begin
        $display("ERROR: the read side missed cycles with data waiting");
        errors++;
      end
      if (sclk_half > gclk_half && ready_cycles < sclk_cycles - 2) begin
        $display("ERROR: in_ready dropped with a faster reader");
        errors++;
      end
    end

    $display("tb_input_fifo: %0d beats sent, %0d received, %0d errors", sent, received, errors);
    if (errors == 0) begin
      $display("tb_input_fifo: PASS");
    end else begin
      $display("tb_input_fifo: FAIL");
    end
    $finish;
  end

endmodule
