// Lane testbench

module lane_tb;
  import tes_pkg::*;

  parameter int NUM_FMA_TB = 2;
  parameter string VECTORS = "vectors";
  parameter int RESET_AT = 0;

  localparam int LANE_ID = 2;
  localparam int MAX_ITEMS = 4096;
  localparam int CREDIT_DELAY = 8;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int RESET_CYCLES = 16;

  logic gclk = 1'b0;
  logic rst_n = 1'b0;

  always #5 gclk = ~gclk;

  // Lane under test
  logic spine_in_fill_valid = 1'b0;
  logic [7:0] spine_in_fill_group = '0;
  logic [255:0] spine_in_fill_data = '0;
  logic spine_in_cmd_valid = 1'b0;
  logic [POINT_CMD_BITS-1:0] spine_in_cmd = '0;
  logic spine_out_fill_valid;
  logic [7:0] spine_out_fill_group;
  logic [255:0] spine_out_fill_data;
  logic spine_out_cmd_valid;
  logic [POINT_CMD_BITS-1:0] spine_out_cmd;
  logic result_in_valid = 1'b0;
  logic [7:0] result_in_slot = '0;
  logic result_in_high = 1'b0;
  logic [127:0] result_in_data = '0;
  logic result_out_valid;
  logic [7:0] result_out_slot;
  logic result_out_high;
  logic [127:0] result_out_data;
  logic [3:0] credit_fill;
  logic credit_point;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  kura_lane #(
    .NUM_FMA(NUM_FMA_TB)
  ) u_lane (
    .gclk(gclk),
    .rst_n(rst_n),
    .lane_id(2'(LANE_ID)),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .spine_in_fill_valid(spine_in_fill_valid),
    .spine_in_fill_group(spine_in_fill_group),
    .spine_in_fill_data(spine_in_fill_data),
    .spine_in_cmd_valid(spine_in_cmd_valid),
    .spine_in_cmd(spine_in_cmd),
    .spine_out_fill_valid(spine_out_fill_valid),
    .spine_out_fill_group(spine_out_fill_group),
    .spine_out_fill_data(spine_out_fill_data),
    .spine_out_cmd_valid(spine_out_cmd_valid),
    .spine_out_cmd(spine_out_cmd),
    .result_in_valid(result_in_valid),
    .result_in_slot(result_in_slot),
    .result_in_high(result_in_high),
    .result_in_data(result_in_data),
    .result_out_valid(result_out_valid),
    .result_out_slot(result_out_slot),
    .result_out_high(result_out_high),
    .result_out_data(result_out_data),
    .credit_fill(credit_fill),
    .credit_point(credit_point)
  );

  // Vectors
  logic [279:0] fill_memory [MAX_ITEMS];
  logic [135:0] command_memory [MAX_ITEMS];
  logic [139:0] expected_memory [MAX_ITEMS];
  logic [31:0] count_memory [3];
  int fill_count;
  int command_count;
  int expected_count;

  initial begin
    // Stop if the command no longer fits the 112 bits that each command line gives it
    if (POINT_CMD_BITS > 112) begin
      $fatal(1, "lane tb: a point command of %0d bits does not fit command.hex", POINT_CMD_BITS);
    end
    $readmemh({VECTORS, "/fill.hex"}, fill_memory);
    $readmemh({VECTORS, "/command.hex"}, command_memory);
    $readmemh({VECTORS, "/expected.hex"}, expected_memory);
    $readmemh({VECTORS, "/count.hex"}, count_memory);
    fill_count = int'(count_memory[0]);
    command_count = int'(count_memory[1]);
    expected_count = int'(count_memory[2]);
    $display("lane tb: NUM_FMA %0d, %0d fill beats, %0d commands, %0d half-beats",
             NUM_FMA_TB, fill_count, command_count, expected_count);
  end

  // Bench state
  int cycle = 0;
  int fills_sent = 0;
  int commands_sent = 0;
  int own_sent = 0;
  int own_done = 0;
  int checked = 0;
  int errors = 0;
  int passed_through = 0;
  int bank_credits [4] = '{4, 4, 4, 4};
  int point_credits = POINT_CREDITS;
  logic [CREDIT_DELAY-1:0] credit_line = '0;
  int own_phase [MAX_ITEMS];
  int done_cycle [MAX_ITEMS];
  // Inputs driven at one edge appear at the outputs after the next one
  bit injected [2] = '{1'b0, 1'b0};
  logic [136:0] injected_value [2];
  bit spine_fill_sent [2] = '{1'b0, 1'b0};
  bit spine_cmd_sent [2] = '{1'b0, 1'b0};
  logic [263:0] spine_fill_value [2];
  logic [POINT_CMD_BITS-1:0] spine_cmd_value [2];

  function automatic int inject_percent(int phase);
    return (phase == 0) ? 40 : 25;
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      0: return "mixed points with fill and chain traffic";
      1: return "back-to-back inner quad points";
      default: return "back-to-back edge points";
    endcase
  endfunction

  function automatic bit is_own(logic [135:0] entry);
    point_cmd_t command;
    command = entry[POINT_CMD_BITS-1:0];
    return command.lane == 2'(LANE_ID);
  endfunction

  // Reset, then run until every half-beat is checked
  initial begin
    repeat (6) @(posedge gclk);
    @(negedge gclk);
    rst_n = 1'b1;
    $display("lane tb: reset released at cycle %0d", cycle);
  end

  always @(posedge gclk) begin
    bit send_fill;
    bit send_command;
    bit in_reset;
    int phase;

    cycle <= cycle + 1;

    // Reset in mid-traffic for the shortest allowed time, then replay the stream from its start
    in_reset = (RESET_AT != 0) && (cycle >= RESET_AT) && (cycle <= RESET_AT + RESET_CYCLES + 1);
    if (RESET_AT != 0 && cycle == RESET_AT) begin
      $display("lane tb: reset at cycle %0d after %0d half-beats", cycle, checked);
      rst_n <= 1'b0;
    end
    if (RESET_AT != 0 && cycle == RESET_AT + RESET_CYCLES) begin
      $display("lane tb: reset released at cycle %0d, replaying the stream", cycle);
      rst_n <= 1'b1;
      fills_sent = 0;
      commands_sent = 0;
      own_sent = 0;
      own_done = 0;
      checked = 0;
      bank_credits = '{4, 4, 4, 4};
      point_credits = POINT_CREDITS;
      credit_line <= '0;
    end

    // Expect every output quiet while the lane is held in reset
    if (in_reset && cycle >= RESET_AT + 3 && cycle <= RESET_AT + RESET_CYCLES) begin
      if (result_out_valid !== 1'b0 || spine_out_fill_valid !== 1'b0 || spine_out_cmd_valid !== 1'b0 ||
          credit_fill !== 4'd0 || credit_point !== 1'b0) begin
        $display("lane tb: ERROR output active in reset at cycle %0d", cycle);
        errors++;
      end
    end

    // Expect no unknown control output once the reset has taken effect
    if (rst_n && cycle > 8 && ^{result_out_valid, spine_out_fill_valid, spine_out_cmd_valid, credit_fill,
                               credit_point} === 1'bx) begin
      $display("lane tb: ERROR unknown control output at cycle %0d", cycle);
      errors++;
    end

    // Check the pass-through paths against the previous cycle's inputs
    if (rst_n && !in_reset) begin
      if (spine_out_fill_valid !== spine_fill_sent[1] ||
          (spine_fill_sent[1] && {spine_out_fill_group, spine_out_fill_data} !== spine_fill_value[1])) begin
        $display("lane tb: ERROR spine fill not passed at cycle %0d", cycle);
        errors++;
      end
      if (spine_out_cmd_valid !== spine_cmd_sent[1] || (spine_cmd_sent[1] && spine_out_cmd !== spine_cmd_value[1])) begin
        $display("lane tb: ERROR spine command not passed at cycle %0d", cycle);
        errors++;
      end
    end

    // Check the result chain
    if (in_reset) begin
      injected[1] = 1'b0;
    end else if (injected[1]) begin
      if (!result_out_valid || {result_out_slot, result_out_high, result_out_data} !== injected_value[1]) begin
        $display("lane tb: ERROR passing half-beat lost at cycle %0d", cycle);
        errors++;
      end
      passed_through++;
    end else if (result_out_valid === 1'b1) begin
      logic [139:0] expected;
      expected = expected_memory[checked];
      if (checked >= expected_count) begin
        $display("lane tb: ERROR unexpected half-beat slot %0d at cycle %0d", result_out_slot, cycle);
        errors++;
      end else if (result_out_slot !== expected[135:128] || result_out_high !== expected[136] ||
                   result_out_data !== expected[127:0]) begin
        $display("lane tb: ERROR half-beat %0d: got slot %0d high %0d data %032h, expected slot %0d high %0d data %032h",
                 checked, result_out_slot, result_out_high, result_out_data,
                 expected[135:128], expected[136], expected[127:0]);
        errors++;
      end
      checked++;
    end else if (rst_n && result_out_valid !== 1'b0) begin
      $display("lane tb: ERROR result_out_valid unknown at cycle %0d", cycle);
      errors++;
    end

    // Never read a bank word that still waits in the bank's write buffer
    for (int bank = 0; bank < 4; bank++) begin
      if (rst_n && u_lane.u_fill.bank_read_en[bank]) begin
        for (int i = 0; i < int'(u_lane.u_fill.pending[bank]); i++) begin
          if (u_lane.u_fill.entry_group[2'(u_lane.u_fill.read_pointer[bank] + 2'(i))] ==
              u_lane.u_fill.bank_address[bank]) begin
            $display("lane tb: ERROR bank %0d read of group %0d before its fill word at cycle %0d", bank,
                     u_lane.u_fill.bank_address[bank], cycle);
            errors++;
          end
        end
      end
    end

    // Return credits, point credits after the distributor's delay
    for (int bank = 0; bank < 4; bank++) begin
      if (credit_fill[bank] && !in_reset) begin
        bank_credits[bank]++;
      end
    end
    if (credit_point && !in_reset) begin
      done_cycle[own_done] = cycle;
      own_done++;
    end
    credit_line <= {credit_line[CREDIT_DELAY-2:0], credit_point && !in_reset};
    if (credit_line[CREDIT_DELAY-1] && !in_reset) begin
      point_credits++;
    end

    // Send the next fill beat when every bank has a credit
    send_fill = rst_n && (fills_sent < fill_count) && (bank_credits[0] > 0) && (bank_credits[1] > 0) &&
                (bank_credits[2] > 0) && (bank_credits[3] > 0) && ($urandom_range(99) >= 15) &&
                (int'(fill_memory[fills_sent][279:264]) <= commands_sent);
    spine_in_fill_valid <= send_fill;
    spine_fill_sent[1] = spine_fill_sent[0];
    spine_fill_value[1] = spine_fill_value[0];
    spine_fill_sent[0] = send_fill;
    if (send_fill) begin
      {spine_in_fill_group, spine_in_fill_data} <= fill_memory[fills_sent][263:0];
      spine_fill_value[0] = fill_memory[fills_sent][263:0];
      for (int bank = 0; bank < 4; bank++) begin
        bank_credits[bank]--;
      end
      fills_sent++;
    end

    spine_cmd_sent[1] = spine_cmd_sent[0];
    spine_cmd_value[1] = spine_cmd_value[0];

    // Send the next command once its patch's beats are out and a point credit is free
    send_command = 1'b0;
    phase = 0;
    if (rst_n && commands_sent < command_count) begin
      logic [135:0] entry;
      entry = command_memory[commands_sent];
      phase = int'(entry[119:112]);
      send_command = (int'(entry[135:120]) <= fills_sent) && (!is_own(entry) || point_credits > 0);
      if (phase == 0 && $urandom_range(99) < 20) begin
        send_command = 1'b0;
      end
      if (send_command) begin
        spine_in_cmd <= entry[POINT_CMD_BITS-1:0];
        spine_cmd_value[0] = entry[POINT_CMD_BITS-1:0];
        if (is_own(entry)) begin
          if (own_sent == 0 || own_phase[own_sent - 1] != phase) begin
            $display("lane tb: phase %0d (%s) starts at cycle %0d", phase, phase_name(phase), cycle);
          end
          own_phase[own_sent] = phase;
          own_sent++;
          point_credits--;
        end
        commands_sent++;
      end
    end
    spine_in_cmd_valid <= send_command;
    spine_cmd_sent[0] = send_command;

    // Occupy some result chain slots as upstream lanes would
    injected[1] = injected[0];
    injected_value[1] = injected_value[0];
    injected[0] = rst_n && ($urandom_range(99) < inject_percent(phase));
    result_in_valid <= injected[0];
    if (injected[0]) begin
      injected_value[0] = {8'($urandom), 1'($urandom), {$urandom, $urandom, $urandom, $urandom}};
      {result_in_slot, result_in_high, result_in_data} <= injected_value[0];
    end

    if (checked == expected_count && commands_sent == command_count && own_done == own_sent) begin
      finish_test();
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $display("lane tb: ERROR watchdog at cycle %0d, %0d of %0d half-beats checked", cycle, checked,
               expected_count);
      errors++;
      finish_test();
    end
  end

  // Cycles per point over the middle of a back-to-back phase
  function automatic real phase_rate(int phase);
    int first;
    int last;
    int seen;
    first = -1;
    last = -1;
    seen = 0;
    for (int i = 0; i < own_done; i++) begin
      if (own_phase[i] == phase) begin
        seen++;
        if (seen == 5) first = i;
        last = i;
      end
    end
    last = last - 2;
    if (first < 0 || last <= first) return 0.0;
    return real'(done_cycle[last] - done_cycle[first]) / real'(last - first);
  endfunction

  task automatic finish_test();
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_credits[bank] != 4) begin
        $display("lane tb: ERROR bank %0d holds %0d fill credits at the end", bank, bank_credits[bank]);
        errors++;
      end
    end
    $display("lane tb: %0d half-beats checked, %0d passed through, %0d points done, %0d cycles",
             checked, passed_through, own_done, cycle);
    $display("FIGURE inner_quad_cycles_per_point %0.2f", phase_rate(1));
    $display("FIGURE edge_cycles_per_point %0.2f", phase_rate(2));
    if (errors == 0) begin
      $display("lane tb: PASS");
    end else begin
      $display("lane tb: FAIL with %0d errors", errors);
    end
    $finish;
  endtask

endmodule
