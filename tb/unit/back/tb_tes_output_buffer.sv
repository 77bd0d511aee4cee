// Output buffer unit testbench

module tb_tes_output_buffer;
  import tes_pkg::*;

  localparam int TIMEOUT_CYCLES = 20000;
  localparam int WATCHDOG_CYCLES = 200000;

  logic gclk = 1'b0;
  logic rst_n;

  // Design ports
  logic result_valid;
  logic [7:0] result_slot;
  logic result_high;
  logic [127:0] result_data;
  logic out_valid;
  logic [255:0] out_data;
  logic out_ready;
  logic slot_free;

  always #5 gclk = ~gclk;

  tes_output_buffer u_dut (
    .gclk(gclk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_high(result_high),
    .result_data(result_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .slot_free(slot_free)
  );

  // Expected beats by sequence number
  logic [255:0] expected [int];

  // Producer state
  int allocated;
  int points_allocated;
  int pending_beat [$];
  bit pending_high [$];
  int write_rate;
  bit allocating;

  // Consumer state
  int ready_rate;
  int received;
  int freed;
  logic last_valid;
  logic last_ready;
  logic [255:0] last_data;

  // Checks and statistics
  int errors;
  int cycle;
  int writes;
  int collisions;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Allocate a point's beats when the slots allow it
  task automatic step_allocate();
    int beats;
    int attributes;
    if (!allocating) begin
      return;
    end
    attributes = $urandom_range(8, 1);
    beats = 1 + attributes / 2;
    if (allocated - freed + beats > OUT_SLOTS) begin
      return;
    end
    for (int beat = 0; beat < beats; beat++) begin
      expected[allocated + beat] = {$urandom(), $urandom(), $urandom(), $urandom(),
                                    $urandom(), $urandom(), $urandom(), $urandom()};
      pending_beat.push_back(allocated + beat);
      pending_high.push_back(1'b0);
      pending_beat.push_back(allocated + beat);
      pending_high.push_back(1'b1);
    end
    allocated += beats;
    points_allocated++;
  endtask

  // Write one random pending half-beat
  task automatic step_write();
    int pick;
    int sequence_number;
    result_valid <= 1'b0;
    if (pending_beat.size() == 0 || $urandom_range(99, 0) >= write_rate) begin
      return;
    end
    pick = $urandom_range(pending_beat.size() - 1, 0);
    pick = ($urandom_range(1, 0) == 0) ? 0 : pick;
    sequence_number = pending_beat[pick];
    result_valid <= 1'b1;
    result_slot <= 8'(sequence_number % OUT_SLOTS);
    result_high <= pending_high[pick];
    result_data <= pending_high[pick] ? expected[sequence_number][255:128]
                                      : expected[sequence_number][127:0];
    pending_beat.delete(pick);
    pending_high.delete(pick);
    writes++;
  endtask

  // Check the port and drive out_ready
  task automatic step_port();
    if (last_valid && !last_ready) begin
      if (!out_valid) begin
        fail("out_valid dropped without a transfer");
      end else if (out_data != last_data) begin
        fail("out_data changed without a transfer");
      end
    end
    if (out_valid && out_ready) begin
      if (!expected.exists(received)) begin
        fail($sformatf("beat %0d was never written", received));
      end else begin
        if (out_data != expected[received]) begin
          fail($sformatf("beat %0d: got %h, expected %h", received, out_data, expected[received]));
        end
        expected.delete(received);
      end
      received++;
    end
    if (slot_free) begin
      freed++;
      if (freed > received) begin
        fail("slot freed before its beat left");
      end
    end
    if (u_dut.head_ready && u_dut.write_valid) begin
      collisions++;
    end
    last_valid = out_valid;
    last_ready = out_ready;
    last_data = out_data;
    out_ready <= ($urandom_range(99, 0) < ready_rate);
  endtask

  always @(posedge gclk) begin
    if (rst_n) begin
      cycle++;
      step_port();
      step_allocate();
      step_write();
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FAIL tes_output_buffer: watchdog at cycle %0d, %0d errors", cycle, errors);
      $finish;
    end
  end

  // Wait until every allocated beat has left
  task automatic drain(input string phase);
    int start;
    start = cycle;
    allocating = 1'b0;
    while ((received < allocated || freed < allocated) && cycle - start < TIMEOUT_CYCLES) begin
      @(posedge gclk);
    end
    if (received < allocated || freed < allocated) begin
      fail($sformatf("%s: %0d of %0d beats left, %0d freed", phase, received, allocated, freed));
    end
    $display("%s: %0d points, %0d beats out, %0d half-beat writes, %0d reads held by a write, cycle %0d",
             phase, points_allocated, received, writes, collisions, cycle);
  endtask

  // Run one traffic phase
  task automatic run_phase(input string phase, input int cycles, input int write_percent,
                           input int ready_percent);
    write_rate = write_percent;
    ready_rate = ready_percent;
    allocating = 1'b1;
    repeat (cycles) @(posedge gclk);
    drain(phase);
  endtask

  // Measure the drain rate of a full buffer with out_ready high
  task automatic run_burst();
    int start;
    int beats;
    ready_rate = 0;
    write_rate = 100;
    allocating = 1'b1;
    while (allocated - freed < OUT_SLOTS - 8) begin
      @(posedge gclk);
    end
    allocating = 1'b0;
    while (pending_beat.size() > 0) begin
      @(posedge gclk);
    end
    repeat (8) @(posedge gclk);
    if (!out_valid) begin
      fail("out_valid waits for out_ready");
    end
    beats = allocated - received;
    start = cycle;
    ready_rate = 100;
    while (received < allocated) begin
      @(posedge gclk);
    end
    $display("burst: %0d beats in %0d cycles", beats, cycle - start);
    if (cycle - start > beats + 4) begin
      fail($sformatf("burst took %0d cycles for %0d beats", cycle - start, beats));
    end
    drain("burst");
  endtask

  initial begin
    rst_n = 1'b0;
    result_valid = 1'b0;
    result_slot = 8'd0;
    result_high = 1'b0;
    result_data = '0;
    out_ready = 1'b0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    $display("tes_output_buffer: random write order, back-pressure and collisions");
    repeat (4) @(negedge gclk);
    rst_n = 1'b1;

    run_phase("random", 4000, 60, 70);
    run_phase("back-pressure", 4000, 80, 10);
    run_phase("writes every cycle", 3000, 100, 100);
    run_phase("light writes", 3000, 20, 100);
    run_burst();
    run_phase("stop and go", 4000, 90, 50);

    // Reset in mid-traffic and start again
    write_rate = 70;
    ready_rate = 50;
    allocating = 1'b1;
    repeat (500) @(posedge gclk);
    @(negedge gclk);
    rst_n = 1'b0;
    result_valid = 1'b0;
    @(negedge gclk);
    if (out_valid) begin
      fail("out_valid high during reset");
    end
    repeat (3) @(negedge gclk);
    expected.delete();
    pending_beat.delete();
    pending_high.delete();
    allocated = 0;
    received = 0;
    freed = 0;
    last_valid = 1'b0;
    rst_n = 1'b1;
    run_phase("after reset", 3000, 60, 70);

    if (errors == 0) begin
      $display("PASS tes_output_buffer");
    end else begin
      $display("FAIL tes_output_buffer: %0d errors", errors);
    end
    $finish;
  end

endmodule
