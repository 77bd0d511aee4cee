// Reset sequence testbench

module tb_reset_seq;

  timeunit 1ps;
  timeprecision 100fs;

  localparam real SCLK_PERIOD = 909.0;
  localparam real GCLK_PERIOD = 1111.0;
  localparam real MINIMUM_PIN = 16.0 * GCLK_PERIOD;
  localparam int OFFSETS = 50;

  logic sclk = 1'b0;
  logic gclk = 1'b0;
  logic gclk_rst_n = 1'b0;
  logic sclk_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic sclk_rst_int_n;
  logic gclk_rst_int_n;
  logic gclk_flush;
  logic fifo_read_rst_n;
  logic in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic in_ready;
  logic rd_valid;
  logic [255:0] rd_data;
  logic rd_ready = 1'b0;

  int seed = 1;
  int errors = 0;
  int sent = 0;
  int received = 0;
  logic [255:0] expected [$];

  // Figures over the run
  real pin_fall_time = 0.0;
  real sclk_close_time = 0.0;
  real gclk_reset_start_time = 0.0;
  real worst_ready_latency = 0.0;
  real worst_reset_latency = 0.0;
  real least_close_to_flush = 1.0e9;
  int least_reset_cycles = 1000000;
  int least_flush_cycles = 1000000;
  int reset_cycles = 0;
  int flush_cycles = 0;
  int full_resets = 0;
  logic full_reset_seen = 1'b0;
  logic measure_latency = 1'b0;
  logic full_length = 1'b0;
  logic checking = 1'b0;
  real gclk_pin_fall_time = 0.0;
  real power_up_reset_end = 0.0;
  real deposit_time = 0.0;
  real worst_random_start = 0.0;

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

  assign fifo_read_rst_n = gclk_rst_int_n & ~gclk_flush;

  tes_input_fifo dut_fifo (
    .sclk(sclk),
    .sclk_rst_n(sclk_rst_int_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .gclk(gclk),
    .gclk_rst_n(fifo_read_rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_ready(rd_ready)
  );

  // Run the two clocks at unrelated phases
  initial begin
    #(313.7);
    forever begin
      #(SCLK_PERIOD / 2.0) sclk = ~sclk;
    end
  end

  initial begin
    #(71.3);
    forever begin
      #(GCLK_PERIOD / 2.0) gclk = ~gclk;
    end
  end

  // Stop a run that hangs
  initial begin
    #(2.0e9);
    $display("ERROR: watchdog expired");
    $display("tb_reset_seq: FAIL");
    $finish;
  end

  // Offer a new beat whenever one is taken, in reset too
  always @(posedge sclk) begin
    if (in_valid && in_ready) begin
      if (checking && (!dut_fifo.write_open || gclk_flush || !gclk_rst_int_n)) begin
        $display("ERROR: beat taken at %0t while a side is in reset", $time);
        errors++;
      end
      expected.push_back(in_data);
      sent++;
      in_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), sent};
    end
  end

  // Read with random ready and compare
  always @(posedge gclk) begin
    if (fifo_read_rst_n === 1'b1 && checking && in_valid) begin
      if (rd_valid && rd_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR: beat read from an empty FIFO at %0t", $time);
          errors++;
        end else begin
          if (rd_data !== expected[0]) begin
            $display("ERROR: read %h at %0t, expected %h", rd_data[31:0], $time, expected[0][31:0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        received++;
      end
    end
    rd_ready <= ($urandom_range(99) < 70);
  end

  // Forget the beats that the read-side reset clears
  always @(negedge fifo_read_rst_n) begin
    expected.delete();
  end

  // Time in_ready from a pin falling in normal operation
  always @(negedge gclk_rst_n or negedge sclk_rst_n) begin
    if (in_ready === 1'b1 && (gclk_rst_n ^ sclk_rst_n) && full_length) begin
      pin_fall_time = $realtime;
      measure_latency = 1'b1;
    end
  end

  always @(negedge dut_fifo.write_open) begin
    sclk_close_time = $realtime;
  end

  always @(negedge in_ready) begin
    if (measure_latency) begin
      measure_latency = 1'b0;
      if ($realtime - pin_fall_time > 3.0 * SCLK_PERIOD) begin
        $display("ERROR: in_ready fell %0.0f ps after the pin", $realtime - pin_fall_time);
        errors++;
      end
      if ($realtime - pin_fall_time > worst_ready_latency) begin
        worst_ready_latency = $realtime - pin_fall_time;
      end
    end
  end

  // Start the gclk side only behind a closed sclk side
  always @(posedge gclk_flush or negedge gclk_rst_int_n) begin
    if (checking && (gclk_flush === 1'b1 || gclk_rst_int_n === 1'b0)) begin
      if (in_ready !== 1'b0 || dut_fifo.write_open !== 1'b0) begin
        $display("ERROR: gclk side in reset at %0t before the sclk side", $time);
        errors++;
      end
    end
  end

  always @(posedge gclk_flush) begin
    if ($realtime - sclk_close_time < least_close_to_flush && sclk_close_time > 0.0 && full_length) begin
      least_close_to_flush = $realtime - sclk_close_time;
    end
  end

  always @(negedge gclk_rst_n) begin
    gclk_pin_fall_time = $realtime;
  end

  always @(negedge gclk_rst_int_n) begin
    if (deposit_time > 0.0 && $realtime - deposit_time > worst_random_start) begin
      worst_random_start = $realtime - deposit_time;
    end
    deposit_time = 0.0;
    if (full_length && $realtime - gclk_pin_fall_time > worst_reset_latency) begin
      worst_reset_latency = $realtime - gclk_pin_fall_time;
    end
  end

  // Count reset and flush lengths, and check the flush covers the reset
  always @(posedge gclk) begin
    if (gclk_rst_int_n === 1'b0) begin
      reset_cycles++;
      full_reset_seen <= 1'b1;
      if (checking && gclk_flush !== 1'b1) begin
        $display("ERROR: gclk reset without flush at %0t", $time);
        errors++;
      end
    end
    if (gclk_flush === 1'b1) begin
      flush_cycles++;
    end
  end

  always @(posedge gclk_rst_int_n) begin
    if (power_up_reset_end == 0.0) begin
      power_up_reset_end = $realtime;
    end
  end

  // Open in_ready only after the gclk side is out of reset
  always @(posedge in_ready) begin
    if (checking && gclk_flush !== 1'b0 || gclk_rst_int_n !== 1'b1) begin
      $display("ERROR: in_ready rose at %0t with the gclk side in reset", $time);
      errors++;
    end
  end

  // Wait until both sides run again and a beat has gone through
  task automatic settle(input string name);
    int sent_before;
    int received_before;
    repeat (80) @(posedge gclk);
    sent_before = sent;
    received_before = received;
    repeat (40) @(posedge gclk);
    if (dut_reset.sclk_state != dut_reset.SCLK_RUN || dut_reset.gclk_state != dut_reset.GCLK_RUN) begin
      $display("ERROR: %s: sequence did not complete, sclk state %0d, gclk state %0d",
               name, dut_reset.sclk_state, dut_reset.gclk_state);
      errors++;
    end
    if (sent == sent_before || received == received_before) begin
      $display("ERROR: %s: no traffic after the reset", name);
      errors++;
    end
  endtask

  // Drive one reset pulse on the chosen pins
  task automatic pulse(input int pins, input real offset, input real length, input real stagger);
    @(posedge gclk);
    #(offset);
    full_reset_seen = 1'b0;
    reset_cycles = 0;
    flush_cycles = 0;
    if (pins == 1) begin
      gclk_rst_n = 1'b0;
      #(length);
      gclk_rst_n = 1'b1;
    end else if (pins == 2) begin
      sclk_rst_n = 1'b0;
      #(length);
      sclk_rst_n = 1'b1;
    end else begin
      gclk_rst_n = 1'b0;
      #(stagger);
      sclk_rst_n = 1'b0;
      #(length - stagger);
      gclk_rst_n = 1'b1;
      #(stagger);
      sclk_rst_n = 1'b1;
    end
  endtask

  // Run every pin case at each offset
  initial begin
    string names [3];
    int bad_before;
    names[0] = "gclk_rst_n";
    names[1] = "sclk_rst_n";
    names[2] = "both pins";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Power up with both pins low for the minimum length
    // Registers start at random values, so checks begin once the pins have reached both
    // domains, and the sender starts after the release.
    #(4.0 * GCLK_PERIOD);
    checking = 1'b1;
    #(MINIMUM_PIN - 4.0 * GCLK_PERIOD);
    gclk_rst_n = 1'b1;
    sclk_rst_n = 1'b1;
    wait (in_ready === 1'b1);
    expected.delete();
    in_valid = 1'b1;
    $display("tb_reset_seq: power-up gclk reset ended at %0.1f ns, in_ready rose at %0.1f ns",
             power_up_reset_end / 1000.0, $realtime / 1000.0);
    settle("power-up");
    $display("tb_reset_seq: power-up done, %0d errors", errors);

    // Minimum-length pulses at many offsets
    full_length = 1'b1;
    for (int pins = 1; pins <= 3; pins++) begin
      int least_reset;
      int least_flush;
      bad_before = errors;
      least_reset = 1000000;
      least_flush = 1000000;
      for (int step = 0; step < OFFSETS; step++) begin
        pulse(pins, step * GCLK_PERIOD / OFFSETS, MINIMUM_PIN, (pins == 3) ? $urandom_range(3000) : 0.0);
        settle(names[pins - 1]);
        if (pins != 2 && !full_reset_seen) begin
          $display("ERROR: %s at offset %0d gave no gclk reset", names[pins - 1], step);
          errors++;
        end
        if (pins == 2 && full_reset_seen) begin
          $display("ERROR: sclk_rst_n alone reset the gclk logic");
          errors++;
        end
        if (pins != 2 && reset_cycles < least_reset) begin
          least_reset = reset_cycles;
        end
        if (flush_cycles < least_flush) begin
          least_flush = flush_cycles;
        end
      end
      if (pins != 2) begin
        full_resets += OFFSETS;
        if (least_reset < least_reset_cycles) begin
          least_reset_cycles = least_reset;
        end
      end
      if (least_flush < least_flush_cycles) begin
        least_flush_cycles = least_flush;
      end
      $display("tb_reset_seq: %s, %0d offsets at 16 gclk periods, shortest gclk reset %0d cycles, shortest flush %0d cycles, %0d errors",
               names[pins - 1], OFFSETS, (pins == 2) ? 0 : least_reset, least_flush, errors - bad_before);
    end

    // Restart from random sequencer states with both pins low for the minimum length
    full_length = 1'b0;
    bad_before = errors;
    for (int trial = 0; trial < 64; trial++) begin
      in_valid = 1'b0;
      repeat (100) @(posedge gclk);
      #($urandom_range(1110) * 1.0);
      checking = 1'b0;
      gclk_rst_n = 1'b0;
      sclk_rst_n = 1'b0;
      dut_reset.sclk_state = 2'(trial % 4);
      dut_reset.gclk_state = 2'(trial / 4 % 4);
      dut_reset.sclk_ack = 1'($urandom_range(1));
      dut_reset.sclk_hold_n = 1'($urandom_range(1));
      dut_reset.gclk_busy = 1'($urandom_range(1));
      dut_reset.gclk_full = 1'($urandom_range(1));
      dut_reset.gclk_flush_reg = 1'($urandom_range(1));
      dut_reset.gclk_reset_reg_n = 1'($urandom_range(1));
      dut_reset.hold_count = 5'($urandom_range(31));
      dut_reset.release_count = 2'($urandom_range(3));
      dut_reset.active_count = 3'($urandom_range(7));
      dut_reset.u_ack_to_gclk.meta = dut_reset.sclk_ack;
      dut_reset.u_ack_to_gclk.q = dut_reset.sclk_ack;
      dut_reset.u_busy_to_sclk.meta = dut_reset.gclk_busy;
      dut_reset.u_busy_to_sclk.q = dut_reset.gclk_busy;
      if (trial % 16 == 13) begin
        dut_reset.sclk_ack = 1'b1;
        dut_reset.hold_count = 5'd0;
        dut_reset.u_ack_to_gclk.meta = 1'b1;
        dut_reset.u_ack_to_gclk.q = 1'b1;
        dut_reset.u_busy_to_sclk.meta = 1'b0;
        dut_reset.u_busy_to_sclk.q = 1'b0;
      end
      deposit_time = $realtime;
      #(4.0 * GCLK_PERIOD);
      checking = 1'b1;
      full_reset_seen = 1'b0;
      #(MINIMUM_PIN - 4.0 * GCLK_PERIOD);
      gclk_rst_n = 1'b1;
      sclk_rst_n = 1'b1;
      wait (in_ready === 1'b1);
      expected.delete();
      in_valid = 1'b1;
      settle("random start state");
      if (!full_reset_seen) begin
        $display("ERROR: random start state %0d gave no gclk reset", trial);
        errors++;
      end
    end
    $display("tb_reset_seq: 64 random sequencer states with both pins held 16 gclk periods, gclk reset at most %0.1f ns after the pins, %0d errors",
             worst_random_start / 1000.0, errors - bad_before);

    // Short pulses that may reach one side only
    bad_before = errors;
    for (int trial = 0; trial < 120; trial++) begin
      real length;
      length = 200.0 + $urandom_range(4000) * 1.0;
      pulse($urandom_range(1, 3), $urandom_range(1110) * 1.0, length, $urandom_range(150) * 1.0);
      settle("short pulse");
    end
    $display("tb_reset_seq: 120 short pulses of 0.2 to 4.2 ns, %0d errors", errors - bad_before);

    // Pulses that land while the previous sequence is still releasing
    bad_before = errors;
    for (int trial = 0; trial < 60; trial++) begin
      pulse($urandom_range(1, 3), $urandom_range(1110) * 1.0, MINIMUM_PIN, $urandom_range(2000) * 1.0);
      #($urandom_range(1000, 16000) * 1.0);
      pulse($urandom_range(1, 3), $urandom_range(1110) * 1.0, 300.0 + $urandom_range(17776) * 1.0,
            $urandom_range(200) * 1.0);
      settle("back-to-back pulses");
    end
    $display("tb_reset_seq: 60 pairs of back-to-back pulses, %0d errors", errors - bad_before);

    $display("tb_reset_seq: in_ready fell at most %0.0f ps (%0.2f sclk periods) after a pin",
             worst_ready_latency, worst_ready_latency / SCLK_PERIOD);
    $display("tb_reset_seq: gclk reset started at most %0.0f ps (%0.2f gclk periods) after its pin",
             worst_reset_latency, worst_reset_latency / GCLK_PERIOD);
    $display("tb_reset_seq: at 16 gclk periods the flush started at least %0.0f ps after the write side closed", least_close_to_flush);
    $display("tb_reset_seq: at 16 gclk periods the gclk reset lasted at least %0d cycles over %0d pulses",
             least_reset_cycles, full_resets);
    $display("tb_reset_seq: %0d beats sent, %0d received, %0d errors", sent, received, errors);
    if (errors == 0) begin
      $display("tb_reset_seq: PASS");
    end else begin
      $display("tb_reset_seq: FAIL");
    end
    $finish;
  end

endmodule
