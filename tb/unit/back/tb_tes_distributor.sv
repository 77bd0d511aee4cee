// Distributor unit testbench

module tb_tes_distributor;
  import tes_pkg::*;

  localparam int PATCHES = 400;
  localparam int TIMEOUT_CYCLES = 200000;
  localparam int PHASE_CYCLES = 1500;

  logic gclk = 1'b0;
  logic rst_n;

  // Design ports
  logic alloc_valid;
  logic [6:0] alloc_groups;
  logic alloc_ready;
  logic [7:0] alloc_base;
  logic abandon;
  logic fill_valid;
  logic [7:0] fill_group;
  logic [255:0] fill_data;
  logic fill_ready;
  logic point_valid;
  point_t point;
  logic point_ready;
  logic spine_fill_valid;
  logic [7:0] spine_fill_group;
  logic [255:0] spine_fill_data;
  logic spine_cmd_valid;
  logic [POINT_CMD_BITS-1:0] spine_cmd;
  logic [3:0][3:0] credit_fill;
  logic [3:0] credit_point;
  logic slot_free;

  always #5 gclk = ~gclk;

  tes_distributor u_dut (
    .gclk(gclk),
    .rst_n(rst_n),
    .alloc_valid(alloc_valid),
    .alloc_groups(alloc_groups),
    .alloc_ready(alloc_ready),
    .alloc_base(alloc_base),
    .abandon(abandon),
    .fill_valid(fill_valid),
    .fill_group(fill_group),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .point_valid(point_valid),
    .point(point),
    .point_ready(point_ready),
    .spine_fill_valid(spine_fill_valid),
    .spine_fill_group(spine_fill_group),
    .spine_fill_data(spine_fill_data),
    .spine_cmd_valid(spine_cmd_valid),
    .spine_cmd(spine_cmd),
    .credit_fill(credit_fill),
    .credit_point(credit_point),
    .slot_free(slot_free)
  );

  // Patch bookkeeping, indexed by patch number
  int patch_base [PATCHES];
  int patch_groups [PATCHES];
  int patch_points [PATCHES];
  int patch_done [PATCHES];
  int patch_fills_before [PATCHES];
  bit patch_live [PATCHES];
  bit patch_quad [PATCHES];
  int patch_attributes [PATCHES];

  // Sender state
  int next_patch;
  int sender_state;
  int fill_index;
  int abandon_at;
  int expected_base;
  int spine_fills;
  int abandoned;
  int current;
  int header_queue [$];

  // Point source state
  int source_patch;
  int source_index;
  bit source_busy;
  point_t sent_points [$];

  // Lane models
  int lane_queue [4][$];
  int expected_lane;
  int expected_slot;
  int buffer_fill [4][4];
  int lane_rate [4];
  int drain_rate;
  logic [7:0][3:0] point_delay;
  logic [7:0][3:0][3:0] fill_delay;

  // Output slot model
  int beats_outstanding;
  int slot_rate;

  // Checks and statistics
  int errors;
  int cycle;
  int points_sent;
  int points_done;
  int point_stalls;
  int alloc_stalls;
  int fill_stalls;
  bit finished;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic bit overlaps(input int base_a, input int size_a, input int base_b, input int size_b);
    int offset;
    offset = (base_b - base_a + 256) % 256;
    if (offset < size_a) begin
      return 1'b1;
    end
    offset = (base_a - base_b + 256) % 256;
    return offset < size_b;
  endfunction

  // Check a grant against every patch that still holds storage
  task automatic check_grant(input int patch);
    for (int other = 0; other < patch; other++) begin
      if (patch_live[other] && overlaps(patch_base[patch], patch_groups[patch],
                                        patch_base[other], patch_groups[other])) begin
        fail($sformatf("patch %0d at %0d+%0d overlaps live patch %0d at %0d+%0d", patch,
                       patch_base[patch], patch_groups[patch], other, patch_base[other],
                       patch_groups[other]));
      end
    end
  endtask

  // Drive the parser side: requests, fills and abandons
  task automatic step_sender();
    abandon <= 1'b0;
    case (sender_state)
      0: begin
        if (next_patch < PATCHES && header_queue.size() < 6) begin
          current = next_patch;
          next_patch++;
          patch_quad[current] = ($urandom_range(1, 0) == 1);
          patch_attributes[current] = ($urandom_range(3, 0) == 0) ? 8 : $urandom_range(8, 1);
          patch_groups[current] = (patch_quad[current] ? 8 : 5) * patch_attributes[current];
          patch_points[current] = $urandom_range(12, 1);
          alloc_valid <= 1'b1;
          alloc_groups <= 7'(patch_groups[current]);
          sender_state = 1;
        end
      end
      1: begin
        if (alloc_valid && !alloc_ready) begin
          alloc_stalls++;
        end
        if (alloc_valid && alloc_ready) begin
          patch_base[current] = int'(alloc_base);
          if (patch_base[current] != expected_base) begin
            fail($sformatf("patch %0d base %0d, expected %0d", current, patch_base[current],
                           expected_base));
          end
          check_grant(current);
          patch_live[current] = 1'b1;
          alloc_valid <= 1'b0;
          fill_index = 0;
          abandon_at = ($urandom_range(9, 0) == 0) ? $urandom_range(patch_groups[current], 0) : -1;
          sender_state = 2;
        end
      end
      2: begin
        if (fill_valid && fill_ready) begin
          fill_index++;
        end
        if (fill_valid && !fill_ready) begin
          fill_stalls++;
        end
        if (fill_index == abandon_at) begin
          abandon <= 1'b1;
          fill_valid <= 1'b0;
          patch_live[current] = 1'b0;
          expected_base = patch_base[current];
          abandoned++;
          sender_state = 0;
        end else if (fill_index == patch_groups[current]) begin
          fill_valid <= 1'b0;
          patch_fills_before[current] = spine_fills + (fill_valid && fill_ready ? 1 : 0);
          expected_base = (patch_base[current] + patch_groups[current]) % 256;
          header_queue.push_back(current);
          sender_state = 0;
        end else if (!fill_valid || fill_ready) begin
          fill_valid <= ($urandom_range(3, 0) != 0);
          fill_group <= 8'((patch_base[current] + fill_index) % 256);
          fill_data <= {8{$urandom()}};
        end
      end
      default: begin
        sender_state = 0;
      end
    endcase
  endtask

  // Drive the point source: every point of each finished patch in turn
  task automatic step_source();
    point_t next;
    if (point_valid && point_ready) begin
      sent_points.push_back(point);
      source_index++;
      point_valid <= 1'b0;
      if (source_index == patch_points[source_patch]) begin
        source_busy = 1'b0;
      end
    end
    if (point_valid && !point_ready) begin
      point_stalls++;
    end
    if (!source_busy && header_queue.size() > 0) begin
      source_patch = header_queue.pop_front();
      source_index = 0;
      source_busy = 1'b1;
    end
    if (source_busy && (!point_valid || point_ready) && $urandom_range(4, 0) != 0) begin
      next = '0;
      next.u = 17'($urandom());
      next.v = 17'($urandom());
      next.base = 8'(patch_base[source_patch]);
      next.attr_last = 3'(patch_attributes[source_patch] - 1);
      next.quad = patch_quad[source_patch];
      next.on_edge = 1'($urandom());
      next.patch_id = 32'(source_patch);
      next.point_index = 16'(source_index);
      next.last = (source_index == patch_points[source_patch] - 1);
      point_valid <= 1'b1;
      point <= next;
    end
  endtask

  // Check the spine and feed the lane models
  task automatic step_spine();
    point_cmd_t command;
    point_t expected;
    int patch;
    if (spine_fill_valid) begin
      spine_fills++;
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < 4; bank++) begin
          buffer_fill[lane][bank]++;
          if (buffer_fill[lane][bank] > FILL_CREDITS) begin
            fail($sformatf("lane %0d bank %0d write buffer overflow", lane, bank));
          end
        end
      end
    end
    if (spine_cmd_valid) begin
      command = point_cmd_t'(spine_cmd);
      expected = sent_points.pop_front();
      patch = int'(command.point.patch_id);
      if (command.point != expected) begin
        fail("point fields changed on the spine");
      end
      if (int'(command.lane) != expected_lane) begin
        fail($sformatf("point sent to lane %0d, expected %0d", command.lane, expected_lane));
      end
      if (int'(command.slot) != expected_slot) begin
        fail($sformatf("slot %0d, expected %0d", command.slot, expected_slot));
      end
      if (spine_fills < patch_fills_before[patch]) begin
        fail($sformatf("point of patch %0d overtook its fill beats", patch));
      end
      if (lane_queue[command.lane].size() >= POINT_CREDITS) begin
        fail($sformatf("lane %0d has more than four points", command.lane));
      end
      lane_queue[command.lane].push_back(patch);
      expected_lane = (expected_lane + 1) % 4;
      expected_slot = (expected_slot + 1 + patch_attributes[patch] / 2) % 256;
      beats_outstanding += 1 + patch_attributes[patch] / 2;
      if (beats_outstanding > OUT_SLOTS) begin
        fail("more beats outstanding than output slots");
      end
      points_sent++;
    end
  endtask

  // Complete points and drain write buffers at each lane's own rate
  task automatic step_lanes();
    logic [3:0] done_now;
    logic [3:0][3:0] drained_now;
    int patch;
    done_now = '0;
    drained_now = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_queue[lane].size() > 0 && $urandom_range(99, 0) < lane_rate[lane]) begin
        patch = lane_queue[lane].pop_front();
        patch_done[patch]++;
        if (patch_done[patch] == patch_points[patch]) begin
          patch_live[patch] = 1'b0;
        end
        done_now[lane] = 1'b1;
        points_done++;
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (buffer_fill[lane][bank] > 0 && $urandom_range(99, 0) < drain_rate) begin
          buffer_fill[lane][bank]--;
          drained_now[lane][bank] = 1'b1;
        end
      end
    end

    // Delay lane k's credits by k + 2 cycles
    point_delay <= {point_delay[6:0], done_now};
    fill_delay <= {fill_delay[6:0], drained_now};
    for (int lane = 0; lane < 4; lane++) begin
      credit_point[lane] <= point_delay[lane + 1][lane];
      credit_fill[lane] <= fill_delay[lane + 1][lane];
    end

    // Free output slots at the port's rate
    slot_free <= 1'b0;
    if (beats_outstanding > 0 && $urandom_range(99, 0) < slot_rate) begin
      slot_free <= 1'b1;
      beats_outstanding--;
    end
  endtask

  // Change the lanes' speeds every phase
  task automatic new_phase();
    for (int lane = 0; lane < 4; lane++) begin
      lane_rate[lane] = $urandom_range(3, 0) == 0 ? 2 : $urandom_range(100, 10);
    end
    drain_rate = $urandom_range(100, 20);
    slot_rate = $urandom_range(3, 0) == 0 ? 5 : 100;
  endtask

  // Run the model each cycle
  always @(posedge gclk) begin
    if (rst_n) begin
      cycle++;
      step_spine();
      step_sender();
      step_source();
      step_lanes();
      if (cycle % PHASE_CYCLES == 0) begin
        new_phase();
        $display("cycle %0d: %0d patches granted, %0d abandoned, %0d points sent, %0d done",
                 cycle, next_patch, abandoned, points_sent, points_done);
      end
    end
  end

  // Check the idle state once everything has drained
  task automatic check_idle();
    if (u_dut.free_groups != 9'(GROUPS)) begin
      fail($sformatf("%0d groups free when idle", u_dut.free_groups));
    end
    if (u_dut.free_slots != 9'(OUT_SLOTS)) begin
      fail($sformatf("%0d slots free when idle", u_dut.free_slots));
    end
    if (u_dut.record_count != 4'd0) begin
      fail("free records left when idle");
    end
    if (!fill_ready || !point_ready) begin
      fail("credits not all returned when idle");
    end
  endtask

  initial begin
    rst_n = 1'b0;
    alloc_valid = 1'b0;
    alloc_groups = 7'd0;
    abandon = 1'b0;
    fill_valid = 1'b0;
    fill_group = 8'd0;
    fill_data = '0;
    point_valid = 1'b0;
    point = '0;
    credit_fill = '0;
    credit_point = '0;
    slot_free = 1'b0;
    point_delay = '0;
    fill_delay = '0;
    for (int patch = 0; patch < PATCHES; patch++) begin
      patch_done[patch] = 0;
      patch_live[patch] = 1'b0;
      patch_fills_before[patch] = 0;
    end
    lane_rate = '{100, 100, 100, 100};
    drain_rate = 100;
    slot_rate = 100;
    $display("tes_distributor: %0d patches with random abandons and lane speeds", PATCHES);
    repeat (4) @(posedge gclk);
    rst_n = 1'b1;

    // Check the reset state
    @(posedge gclk);
    if (alloc_base != 8'd0 || !alloc_ready) begin
      fail("allocation not empty after reset");
    end

    // Run until every patch is out and everything drained
    while (!finished && cycle < TIMEOUT_CYCLES) begin
      @(posedge gclk);
      if (next_patch == PATCHES && sender_state == 0 && header_queue.size() == 0 && !source_busy
          && !point_valid && points_done == points_sent && beats_outstanding == 0) begin
        finished = 1'b1;
      end
    end
    if (!finished) begin
      fail("timeout: the distributor stopped");
    end
    repeat (20) @(posedge gclk);
    check_idle();

    $display("patches %0d, abandoned %0d, points %0d, storage stalls %0d, point stalls %0d, fill stalls %0d, cycles %0d",
             PATCHES, abandoned, points_sent, alloc_stalls, point_stalls, fill_stalls, cycle);
    if (errors == 0) begin
      $display("PASS tes_distributor");
    end else begin
      $display("FAIL tes_distributor: %0d errors", errors);
    end
    $finish;
  end

endmodule
