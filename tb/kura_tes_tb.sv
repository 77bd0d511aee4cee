// Kura-TES top-level testbench

module kura_tes_tb;

  typedef logic [255:0] beat_t;

  localparam int MAX_FILE_BEATS = 65536;
  localparam real SCLK_PERIOD_NS = 0.909;
  localparam int RESET_LENGTH_GCLK = 16;

  // A port register may still update on the third edge after a pin falls, through a two-flop
  // synchronizer, so in_ready and out_valid are judged low only from the fourth edge on.
  localparam int SCLK_EDGES_TO_CLOSE = 3;
  localparam int GCLK_EDGES_TO_IDLE = 3;
  localparam int WATCHDOG_GCLK_CYCLES = 20000;
  localparam int IDLE_TAIL_GCLK_CYCLES = 300;
  localparam int PROGRESS_BEATS = 1000;
  localparam int PROGRESS_PATCHES = 10;
  // Scale the sustained bound with an inner quad point's lane cycles: 64, 32 or 24
  localparam real CYCLES_PER_POINT_LIMIT = tes_pkg::NUM_FMA == 1 ? 16.4 : tes_pkg::NUM_FMA == 3 ? 6.15 : 8.2;

  localparam int CUT_NONE = 0;
  localparam int CUT_ANY_BEAT = 1;
  localparam int CUT_PATCH = 2;

  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;

  // Design ports
  logic gclk = 1'b0;
  logic sclk = 1'b0;
  logic gclk_rst_n = 1'b0;
  logic sclk_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [66:0] scan_in = '0;
  logic [66:0] scan_out;
  logic in_valid = 1'b0;
  beat_t in_data = '0;
  logic in_ready;
  logic out_valid;
  beat_t out_data;
  logic out_ready = 1'b0;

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

  // Run settings
  string test_name = "random";
  string cases_folder = "tests/cases";
  int seed = 1;
  real gclk_period_ns = 1.111;
  real timeout_ns = 400000.0;
  int gap_percent = 0;
  int ready_percent = 100;
  bit ready_long_stalls = 1'b0;
  bit ready_bursts = 1'b0;
  int sweep_offsets = 50;

  // Random numbers
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // Streams to send, split into segments
  beat_t send_beats[$];
  bit send_is_header[$];
  int send_segment_start[$];
  int send_segment_end[$];

  // Expected output, split into the same segments
  beat_t expect_beats[$];
  bit expect_first[$];
  bit expect_patch_end[$];
  int expect_segment_start[$];
  int expect_segment_end[$];
  int expect_segment_cut[$];
  int expect_segment_patches[$];
  string segment_name[$];

  // Beats as received, by expected index
  beat_t received_beats[int];

  // Vector files
  beat_t file_in [0:MAX_FILE_BEATS-1];
  beat_t file_out [0:MAX_FILE_BEATS-1];
  logic [31:0] file_count [0:1];
  logic [63:0] pair_words [0:MAX_FILE_BEATS-1];

  // Driver state
  int send_segment = -1;
  int send_index = 0;
  int send_limit = 0;
  bit restart_pending = 1'b0;
  bit start_pending = 1'b0;
  bit filler_enable = 1'b0;
  int beats_sent = 0;
  int segment_beats_sent = 0;
  int patches_sent = 0;
  int filler_beats_sent = 0;
  int sclk_cycle = 0;
  int sclk_reset_edges = 0;

  // Checker state
  bit failed = 1'b0;
  bit checks_armed = 1'b0;
  int check_segment = 0;
  int check_index = 0;
  int beats_checked = 0;
  int patches_checked = 0;
  int gclk_cycle = 0;
  int gclk_reset_edges = 0;
  bit hold_pending = 1'b0;
  beat_t hold_data = '0;
  bit force_ready_low = 1'b0;
  int stall_remaining = 0;
  int release_remaining = 0;
  bit arm_point_cut = 1'b0;
  bit point_cut_ready = 1'b0;
  int resets_applied = 0;
  int progress_count = 0;
  int last_progress_count = 0;
  int quiet_cycles = 0;

  // Throughput figure
  int figure_first_patch = 0;
  int figure_last_patch = 0;
  int figure_points = 0;
  int figure_start_cycle = 0;
  int figure_end_cycle = 0;
  real figure_start_ns = 0.0;
  real figure_end_ns = 0.0;

  // Report the first failure and stop
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0.3f ns] BENCH FAIL %s", $realtime, message);
    end
    $finish;
  endtask

  // Format a beat for a message
  function automatic string describe_beat(input beat_t beat, input bit first);
    if (first) begin
      return $sformatf("patch 0x%08h point %0d u 0x%05h v 0x%05h edge %0b quad %0b last %0b top %011h attr0 %032h",
                       beat[159:128], beat[175:160], beat[192:176], beat[209:193], beat[210], beat[211],
                       beat[212], beat[255:213], beat[127:0]);
    end
    return $sformatf("high %032h low %032h", beat[255:128], beat[127:0]);
  endfunction

  // Stop on a missing vector file
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open vector file %s", path));
    end
    $fclose(handle);
  endtask

  // Build input beats
  function automatic beat_t config_beat(input int mode, input bit quad, input int attributes);
    beat_t beat;
    beat = '0;
    beat[255:254] = 2'b10;
    beat[1:0] = 2'(mode);
    beat[2] = quad;
    beat[6:4] = 3'(attributes - 1);
    return beat;
  endfunction

  function automatic beat_t header_beat(input logic [31:0] patch_id, input bit quad, input logic [31:0] factor);
    beat_t beat;
    beat = '0;
    beat[255:254] = 2'b01;
    beat[253] = quad;
    beat[223:192] = patch_id;
    for (int k = 0; k < 6; k++) begin
      beat[32*k +: 32] = factor;
    end
    return beat;
  endfunction

  function automatic logic [31:0] random_normal_fp32();
    logic [31:0] value;
    value[31] = random_word() % 2 == 1;
    value[30:23] = 8'(100 + random_below(55));
    value[22:0] = 23'(random_word());
    return value;
  endfunction

  // Annotate and append the file arrays as one segment
  task automatic add_segment(input string name, input int in_count, input int out_count);
    logic [31:0] header_id[$];
    int header_attributes[$];
    bit configured;
    int remaining;
    int attributes;
    bit quad;
    bit is_header;
    int header_index;
    int found;
    int point_beats;
    int out_index;
    int base;
    int patches;
    bit annotated;

    // Walk the input framing as the parser does
    configured = 1'b0;
    remaining = 0;
    attributes = 1;
    quad = 1'b0;
    send_segment_start.push_back(send_beats.size());
    for (int i = 0; i < in_count; i++) begin
      is_header = 1'b0;
      if (remaining > 0) begin
        remaining--;
      end else if (file_in[i][255:254] == 2'b10) begin
        configured = 1'b1;
        attributes = int'(file_in[i][6:4]) + 1;
        quad = file_in[i][2];
      end else if (file_in[i][255:254] == 2'b01 && configured) begin
        is_header = 1'b1;
        header_id.push_back(file_in[i][223:192]);
        header_attributes.push_back(attributes);
        remaining = (quad ? 8 : 5) * attributes;
      end
      send_beats.push_back(file_in[i]);
      send_is_header.push_back(is_header);
    end
    send_segment_end.push_back(send_beats.size());

    // Mark point and patch boundaries, matching points to headers by patch ID
    base = expect_beats.size();
    expect_segment_start.push_back(base);
    for (int i = 0; i < out_count; i++) begin
      expect_beats.push_back(file_out[i]);
      expect_first.push_back(1'b0);
      expect_patch_end.push_back(1'b0);
    end
    annotated = 1'b1;
    header_index = 0;
    out_index = 0;
    patches = 0;
    while (out_index < out_count && annotated) begin
      found = -1;
      for (int h = header_index; h < header_id.size() && found < 0; h++) begin
        if (header_id[h] == file_out[out_index][159:128]) begin
          found = h;
        end
      end
      if (found < 0) begin
        annotated = 1'b0;
      end else begin
        header_index = found;
        point_beats = 1 + header_attributes[found] / 2;
        expect_first[base + out_index] = 1'b1;
        if (file_out[out_index][212]) begin
          if (out_index + point_beats - 1 < out_count) begin
            expect_patch_end[base + out_index + point_beats - 1] = 1'b1;
          end
          header_index = found + 1;
          patches++;
        end
        out_index += point_beats;
      end
    end

    // Fall back to one beat a point when the headers do not explain the output
    if (!annotated) begin
      $display("[%0.3f ns] note: output of segment %s does not match its headers at beat %0d, taking one beat a point",
               $realtime, name, out_index);
      patches = 0;
      for (int i = 0; i < out_count; i++) begin
        expect_first[base + i] = 1'b1;
        expect_patch_end[base + i] = file_out[i][212];
        patches += int'(file_out[i][212]);
      end
    end
    expect_segment_end.push_back(expect_beats.size());
    expect_segment_cut.push_back(CUT_NONE);
    expect_segment_patches.push_back(patches);
    segment_name.push_back(name);
    $display("[%0.3f ns] segment %0d (%s): %0d input beats, %0d headers, %0d output beats, %0d patches",
             $realtime, segment_name.size() - 1, name, in_count, header_id.size(), out_count, patches);
  endtask

  // Load one stream of a case from its vector files
  task automatic load_case_stream(input string case_name, input string stream_name);
    string prefix;
    int in_count;
    int out_count;
    prefix = {cases_folder, "/", case_name, "/", stream_name};
    require_file({prefix, ".count.hex"});
    file_count[0] = '0;
    file_count[1] = '0;
    $readmemh({prefix, ".count.hex"}, file_count);
    in_count = int'(file_count[0]);
    out_count = int'(file_count[1]);
    if (in_count > MAX_FILE_BEATS || out_count > MAX_FILE_BEATS || in_count <= 0) begin
      fail($sformatf("bad beat counts %0d and %0d in %s.count.hex", in_count, out_count, prefix));
    end
    require_file({prefix, ".in.hex"});
    $readmemh({prefix, ".in.hex"}, file_in);
    if (out_count > 0) begin
      require_file({prefix, ".out.hex"});
      $readmemh({prefix, ".out.hex"}, file_out);
    end
    add_segment({case_name, "/", stream_name}, in_count, out_count);
  endtask

  // Build a short stream of patches at factor 1, whose points are the corner control points
  task automatic build_corner_stream(input string name, input int patch_count);
    int in_count;
    int out_count;
    int mode;
    bit quad;
    int attributes;
    logic [31:0] patch_id;
    logic [127:0] control_points [0:7][0:15];
    int corner_count;
    int corner_point [0:3];
    logic [16:0] corner_u [0:3];
    logic [16:0] corner_v [0:3];
    beat_t beat;

    // Pick a configuration whose factor 1 gives one segment per edge
    mode = random_below(3);
    quad = random_word() % 2 == 1;
    attributes = 1 + random_below(3);
    in_count = 0;
    out_count = 0;
    file_in[in_count] = config_beat(mode, quad, attributes);
    in_count++;

    // Place the corners in generator order
    if (quad) begin
      corner_count = 4;
      corner_point = '{0, 3, 15, 12};
      corner_u = '{17'h00000, 17'h10000, 17'h10000, 17'h00000};
      corner_v = '{17'h00000, 17'h00000, 17'h10000, 17'h10000};
    end else begin
      corner_count = 3;
      corner_point = '{0, 3, 9, 0};
      corner_u = '{17'h10000, 17'h00000, 17'h00000, 17'h00000};
      corner_v = '{17'h00000, 17'h10000, 17'h00000, 17'h00000};
    end

    for (int patch = 0; patch < patch_count; patch++) begin
      patch_id = {8'hC0, 24'(random_word())};
      file_in[in_count] = header_beat(patch_id, quad, FP32_ONE);
      in_count++;

      // Send the control points two to a beat, attribute by attribute
      for (int a = 0; a < attributes; a++) begin
        for (int p = 0; p < (quad ? 16 : 10); p++) begin
          control_points[a][p] = {random_normal_fp32(), random_normal_fp32(), random_normal_fp32(), random_normal_fp32()};
        end
        for (int pair = 0; pair < (quad ? 8 : 5); pair++) begin
          file_in[in_count] = {control_points[a][2*pair+1], control_points[a][2*pair]};
          in_count++;
        end
      end

      // Expect each corner as exactly its control point
      for (int c = 0; c < corner_count; c++) begin
        beat = '0;
        beat[127:0] = control_points[0][corner_point[c]];
        beat[159:128] = patch_id;
        beat[175:160] = 16'(c);
        beat[192:176] = corner_u[c];
        beat[209:193] = corner_v[c];
        beat[210] = 1'b1;
        beat[211] = quad;
        beat[212] = c == corner_count - 1;
        file_out[out_count] = beat;
        out_count++;
        for (int extra = 1; extra <= attributes / 2; extra++) begin
          beat = '0;
          beat[127:0] = control_points[2*extra-1][corner_point[c]];
          if (2 * extra < attributes) begin
            beat[255:128] = control_points[2*extra][corner_point[c]];
          end
          file_out[out_count] = beat;
          out_count++;
        end
      end
    end
    add_segment(name, in_count, out_count);
  endtask

  // Generate gclk
  initial begin : gclk_source
    real next_edge_ns;
    next_edge_ns = 0.347;
    forever begin
      #(next_edge_ns - $realtime);
      gclk = ~gclk;
      next_edge_ns = next_edge_ns + gclk_period_ns / 2.0;
    end
  end

  // Generate sclk at an unrelated phase
  initial begin : sclk_source
    real next_edge_ns;
    next_edge_ns = 0.213;
    forever begin
      #(next_edge_ns - $realtime);
      sclk = ~sclk;
      next_edge_ns = next_edge_ns + SCLK_PERIOD_NS / 2.0;
    end
  end

  // Input side: check the port, count transfers and drive the next beat
  always @(posedge sclk) begin : input_side
    bit accepted;
    bit offered;
    beat_t filler;

    sclk_cycle++;
    if (!gclk_rst_n || !sclk_rst_n) begin
      sclk_reset_edges++;
    end else begin
      sclk_reset_edges = 0;
    end

    // Check in_ready
    if (checks_armed && $isunknown(in_ready)) begin
      fail("in_ready is unknown");
    end
    if (sclk_reset_edges > SCLK_EDGES_TO_CLOSE && in_ready !== 1'b0) begin
      fail($sformatf("in_ready is high %0d sclk edges after a reset pin fell (in_valid %0b)", sclk_reset_edges, in_valid));
    end

    // Count the beat taken at this edge
    accepted = in_valid && in_ready === 1'b1;
    if (accepted) begin
      progress_count++;
      if (send_index < send_limit) begin
        if (send_is_header[send_index]) begin
          patches_sent++;
          if (patches_sent % PROGRESS_PATCHES == 0) begin
            $display("[%0.3f ns] sent %0d patches, %0d beats", $realtime, patches_sent, beats_sent + 1);
          end
        end
        send_index++;
        beats_sent++;
        segment_beats_sent++;
      end else begin
        filler_beats_sent++;
      end
    end
    offered = in_valid && !accepted;

    // Move to the next stream three edges into a reset, or when the current one is done
    if (restart_pending && sclk_reset_edges >= SCLK_EDGES_TO_CLOSE) begin
      restart_pending = 1'b0;
      offered = 1'b0;
      send_segment++;
      send_index = send_segment_start[send_segment];
      send_limit = send_segment_end[send_segment];
      segment_beats_sent = 0;
      in_valid <= 1'b1;
      in_data <= send_beats[send_index];
    end else if (start_pending && !offered && send_index >= send_limit) begin
      start_pending = 1'b0;
      send_segment++;
      send_index = send_segment_start[send_segment];
      send_limit = send_segment_end[send_segment];
      segment_beats_sent = 0;
      in_valid <= 1'b1;
      in_data <= send_beats[send_index];
    end else if (offered) begin
      in_valid <= 1'b1;
    end else if (send_index < send_limit && !random_percent(gap_percent)) begin
      in_valid <= 1'b1;
      in_data <= send_beats[send_index];
    end else if (send_index >= send_limit && filler_enable) begin

      // Offer reserved beats between streams, so that in_valid stays high; the parser drops them
      filler = {random_word(), random_word(), random_word(), random_word(),
                random_word(), random_word(), random_word(), random_word()};
      filler[255:254] = 2'b00;
      in_valid <= 1'b1;
      in_data <= filler;
    end else begin
      in_valid <= 1'b0;
    end
  end

  // Tell whether the checker may leave a segment at a position
  function automatic bit may_leave(input int segment, input int position);
    bit at_patch_boundary;
    at_patch_boundary = position == expect_segment_start[segment] || expect_patch_end[position - 1];
    return position == expect_segment_end[segment]
        || expect_segment_cut[segment] == CUT_ANY_BEAT
        || (expect_segment_cut[segment] == CUT_PATCH && at_patch_boundary);
  endfunction

  // Compare one output beat with the expected stream
  task automatic check_beat(input beat_t beat);
    int segment;
    int position;
    bit found;
    bit searching;

    // Take the beat from the current segment, or from a later one where the earlier ones may stop
    segment = check_segment;
    position = check_index;
    found = 1'b0;
    searching = 1'b1;
    while (searching) begin
      if (position < expect_segment_end[segment] && beat === expect_beats[position]) begin
        found = 1'b1;
        searching = 1'b0;
      end else if (may_leave(segment, position) && segment < send_segment) begin
        segment++;
        position = expect_segment_start[segment];
      end else begin
        searching = 1'b0;
      end
    end

    // Report where each skipped segment stopped
    if (found) begin
      while (check_segment < segment) begin
        if (check_index < expect_segment_end[check_segment]) begin
          $display("[%0.3f ns] segment %s stops after %0d of %0d beats", $realtime, segment_name[check_segment],
                   check_index - expect_segment_start[check_segment],
                   expect_segment_end[check_segment] - expect_segment_start[check_segment]);
        end
        check_segment++;
        check_index = expect_segment_start[check_segment];
      end
      received_beats[position] = beat;
      check_index = position + 1;
    end else if (check_index >= expect_segment_end[check_segment]) begin
      fail($sformatf("unexpected output beat after %0d beats of segment %s: %s", check_index - expect_segment_start[check_segment],
                     segment_name[check_segment], describe_beat(beat, 1'b1)));
    end else if (expect_segment_cut[check_segment] == CUT_PATCH && !may_leave(check_segment, check_index)) begin
      $display("[%0.3f ns] expected %s", $realtime, describe_beat(expect_beats[check_index], expect_first[check_index]));
      $display("[%0.3f ns] received %s", $realtime, describe_beat(beat, expect_first[check_index]));
      fail($sformatf("output beat %0d of segment %s differs, inside a patch cut by an sclk reset (a cut patch must emit all or nothing)",
                     check_index - expect_segment_start[check_segment], segment_name[check_segment]));
    end else begin
      $display("[%0.3f ns] expected %s", $realtime, describe_beat(expect_beats[check_index], expect_first[check_index]));
      $display("[%0.3f ns] received %s", $realtime, describe_beat(beat, expect_first[check_index]));
      fail($sformatf("output beat %0d of segment %s differs (%0s beat of its point)", check_index - expect_segment_start[check_segment],
                     segment_name[check_segment], expect_first[check_index] ? "first" : "further"));
    end

    // Count patches and time the steady state
    if (expect_first[check_index - 1]) begin
      if (patches_checked >= figure_first_patch && patches_checked <= figure_last_patch) begin
        if (figure_points == 0) begin
          figure_start_cycle = gclk_cycle;
          figure_start_ns = $realtime;
        end
        figure_end_cycle = gclk_cycle;
        figure_end_ns = $realtime;
        figure_points++;
      end
    end
    if (expect_patch_end[check_index - 1]) begin
      patches_checked++;
    end
    beats_checked++;
    if (beats_checked % PROGRESS_BEATS == 0) begin
      $display("[%0.3f ns] checked %0d beats, %0d patches", $realtime, beats_checked, patches_checked);
    end
  endtask

  // Output side: check the port, compare beats and drive out_ready
  always @(posedge gclk) begin : output_side
    bit transfer;

    gclk_cycle++;
    if (!gclk_rst_n) begin
      gclk_reset_edges++;
    end else begin
      gclk_reset_edges = 0;
    end

    // Check out_valid and the held beat
    if (checks_armed && $isunknown(out_valid)) begin
      fail("out_valid is unknown");
    end
    if (gclk_reset_edges > GCLK_EDGES_TO_IDLE && out_valid !== 1'b0) begin
      fail($sformatf("out_valid is high %0d gclk edges into a gclk reset", gclk_reset_edges));
    end
    if (hold_pending && gclk_reset_edges == 0) begin
      if (out_valid !== 1'b1) begin
        fail("out_valid fell before its beat was taken");
      end
      if (out_data !== hold_data) begin
        $display("[%0.3f ns] held     %s", $realtime, describe_beat(hold_data, expect_first[check_index]));
        $display("[%0.3f ns] now      %s", $realtime, describe_beat(out_data, expect_first[check_index]));
        fail("out_data changed while out_valid was high and out_ready low");
      end
    end
    hold_pending = checks_armed && out_valid === 1'b1 && !out_ready;
    hold_data = out_data;

    // Compare a beat taken at this edge
    transfer = checks_armed && out_valid === 1'b1 && out_ready;
    if (transfer) begin
      progress_count++;
      check_beat(out_data);

      // Stall the port inside a point when a reset is to cut it there
      if (arm_point_cut && check_index < expect_segment_end[check_segment] && expect_first[check_index - 1]
          && !expect_first[check_index]) begin
        arm_point_cut = 1'b0;
        force_ready_low = 1'b1;
        point_cut_ready = 1'b1;
      end
    end

    // Stop a run that makes no progress
    if (progress_count != last_progress_count || !checks_armed) begin
      last_progress_count = progress_count;
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
      if (quiet_cycles > WATCHDOG_GCLK_CYCLES) begin
        fail($sformatf("watchdog: no transfer for %0d gclk cycles; sent %0d of %0d beats, checked %0d of %0d beats",
                       quiet_cycles, send_index, send_beats.size(), check_index, expect_beats.size()));
      end
    end
    if ($realtime > timeout_ns) begin
      fail($sformatf("watchdog: run longer than %0.0f ns; sent %0d of %0d beats, checked %0d of %0d beats",
                     timeout_ns, send_index, send_beats.size(), check_index, expect_beats.size()));
    end

    // Drive out_ready for the next edge
    if (!checks_armed || force_ready_low) begin
      out_ready <= 1'b0;
    end else if (stall_remaining > 0) begin
      stall_remaining--;
      out_ready <= 1'b0;
    end else if (ready_bursts && release_remaining > 0) begin
      release_remaining--;
      out_ready <= 1'b1;

    // Stall long enough to fill the output buffer, then drain it at full rate
    end else if (ready_bursts) begin
      stall_remaining = 400 + random_below(600);
      release_remaining = 300 + random_below(300);
      out_ready <= 1'b0;
    end else if (ready_long_stalls && random_percent(1)) begin
      stall_remaining = 50 + random_below(400);
      out_ready <= 1'b0;
    end else begin
      out_ready <= random_percent(ready_percent);
    end
  end

  // Pull reset pins for exactly the minimum length, cutting the stream being sent
  task automatic apply_reset(input bit reset_sclk, input bit reset_gclk);
    int cut_segment;
    cut_segment = send_segment;
    if (cut_segment + 1 >= send_segment_start.size()) begin
      fail("bench error: no stream to restart with after the reset");
    end
    expect_segment_cut[cut_segment] = reset_gclk ? CUT_ANY_BEAT : CUT_PATCH;
    restart_pending = 1'b1;
    progress_count++;
    resets_applied++;
    $display("[%0.3f ns] reset %s%s%s after %0d beats of segment %s, %0d beats checked", $realtime,
             reset_sclk ? "sclk_rst_n" : "", reset_sclk && reset_gclk ? " and " : "", reset_gclk ? "gclk_rst_n" : "",
             segment_beats_sent, segment_name[cut_segment], beats_checked);
    if (reset_sclk) begin
      sclk_rst_n = 1'b0;
    end
    if (reset_gclk) begin
      gclk_rst_n = 1'b0;
    end
    #(RESET_LENGTH_GCLK * gclk_period_ns);
    sclk_rst_n = 1'b1;
    gclk_rst_n = 1'b1;
    progress_count++;

    // A gclk reset clears every point of the cut stream
    if (reset_gclk && check_segment <= cut_segment) begin
      if (check_index < expect_segment_end[check_segment]) begin
        $display("[%0.3f ns] segment %s stops after %0d of %0d beats", $realtime, segment_name[check_segment],
                 check_index - expect_segment_start[check_segment],
                 expect_segment_end[check_segment] - expect_segment_start[check_segment]);
      end
      check_segment = cut_segment + 1;
      check_index = expect_segment_start[check_segment];
    end
    force_ready_low = 1'b0;
  endtask

  // Wait until the driver has sent a number of beats of its current stream
  task automatic wait_sent(input int beats);
    while (segment_beats_sent < beats && send_index < send_limit) begin
      @(posedge sclk);
    end
  endtask

  // Wait until every stream is sent and its output checked
  task automatic wait_done();
    while (restart_pending || start_pending || send_segment + 1 < send_segment_start.size() || send_index < send_limit
           || check_segment + 1 < expect_segment_start.size() || check_index < expect_segment_end[check_segment]) begin
      @(posedge gclk);
    end
  endtask

  // Send the loaded streams one after another, with no reset between them
  task automatic run_streams();
    for (int segment = 1; segment < send_segment_start.size(); segment++) begin
      while (restart_pending || start_pending || send_segment + 1 < segment || send_index < send_limit) begin
        @(posedge sclk);
      end
      $display("[%0.3f ns] starting stream %s after %0d beats", $realtime, segment_name[segment], beats_sent);
      start_pending = 1'b1;
    end
  endtask

  // Hold a reset pin mid-traffic, then restart with stream b
  task automatic run_reset_case(input bit reset_sclk, input bit reset_gclk);
    int in_count;
    in_count = send_segment_end[0] - send_segment_start[0];
    wait_sent(in_count / 4 + random_below(in_count / 2 + 1));

    // Cut a gclk reset between the two beats of one point
    if (reset_gclk && !reset_sclk) begin
      while (beats_checked == 0) begin
        @(posedge gclk);
      end
      arm_point_cut = 1'b1;
      wait (point_cut_ready);
      $display("[%0.3f ns] output stalled after the first beat of a point", $realtime);

      // Wait for the second beat to be offered, so that the reset must withdraw it
      @(posedge gclk);
      for (int cycle = 0; cycle < 1000 && out_valid !== 1'b1; cycle++) begin
        @(posedge gclk);
      end
      if (out_valid === 1'b1) begin
        $display("[%0.3f ns] second beat of the point held on the port", $realtime);
      end
      #((random_below(3000) + 137) * gclk_period_ns / 1000.0);
    end else begin
      #((random_below(3000) + 61) * SCLK_PERIOD_NS / 1000.0);
    end
    apply_reset(reset_sclk, reset_gclk);
    wait_done();
  endtask

  // Sweep the reset edges across the clock phases with in_valid high
  task automatic run_reset_sweep();
    int kind;
    int offset_index;
    int start_offset;
    bit mid_traffic;
    int total;
    real offset_ns;

    start_offset = random_below(sweep_offsets);
    total = 3 * sweep_offsets;
    wait_done();
    filler_enable = 1'b1;
    for (int k = 0; k < total; k++) begin
      kind = k / sweep_offsets;
      offset_index = (start_offset + k) % sweep_offsets;
      mid_traffic = k % 4 == 3;

      // Start a stream to cut, or keep sending filler beats
      if (mid_traffic) begin
        build_corner_stream($sformatf("cut%0d", k), 1);
        start_pending = 1'b1;
        while (start_pending) begin
          @(posedge sclk);
        end
        wait_sent(1 + random_below(send_limit - send_index));
      end
      build_corner_stream($sformatf("sweep%0d", k), 1 + random_below(2));

      // Place the falling edge at this step of the gclk period
      @(posedge gclk);
      offset_ns = (offset_index + 0.5) * gclk_period_ns / sweep_offsets;
      #(offset_ns);
      apply_reset(kind != 1, kind != 0);
      wait_done();
      repeat (4 + random_below(8)) begin
        @(posedge gclk);
      end
      if ((k + 1) % 10 == 0) begin
        $display("[%0.3f ns] sweep: %0d of %0d resets done, %0d beats checked", $realtime, k + 1, total, beats_checked);
      end
    end
    filler_enable = 1'b0;
  endtask

  // Check that paired points of a shared edge came out identical
  task automatic check_pairs(input string case_name);
    string prefix;
    int pair_count;
    int first_index;
    int second_index;
    bit first_beat;
    beat_t mask;
    prefix = {cases_folder, "/", case_name, "/pairs"};
    require_file({prefix, ".count.hex"});
    file_count[0] = '0;
    $readmemh({prefix, ".count.hex"}, file_count);
    pair_count = int'(file_count[0]);
    if (pair_count <= 0 || pair_count > MAX_FILE_BEATS) begin
      fail($sformatf("bad pair count %0d in %s.count.hex", pair_count, prefix));
    end
    require_file({prefix, ".hex"});
    $readmemh({prefix, ".hex"}, pair_words);
    for (int p = 0; p < pair_count && !failed; p++) begin
      first_index = int'(pair_words[p][63:32]);
      second_index = int'(pair_words[p][31:0]);
      if (!received_beats.exists(first_index) || !received_beats.exists(second_index)) begin
        fail($sformatf("pair %0d names beats %0d and %0d, which did not come out", p, first_index, second_index));
        return;
      end

      // Compare attribute 0 and the edge flag of a first beat, and the whole of a further beat
      first_beat = expect_first[first_index];
      mask = first_beat ? {45'h0, 1'b1, 82'h0, {128{1'b1}}} : {256{1'b1}};
      if (first_beat && !(received_beats[first_index][210] && received_beats[second_index][210])) begin
        fail($sformatf("shared-edge pair %0d: beats %0d and %0d are not both marked as edge points", p, first_index, second_index));
        return;
      end
      if ((received_beats[first_index] & mask) !== (received_beats[second_index] & mask)) begin
        $display("[%0.3f ns] beat %0d: %s", $realtime, first_index, describe_beat(received_beats[first_index], first_beat));
        $display("[%0.3f ns] beat %0d: %s", $realtime, second_index, describe_beat(received_beats[second_index], first_beat));
        fail($sformatf("shared-edge pair %0d differs: beats %0d and %0d", p, first_index, second_index));
        return;
      end
    end
    $display("[%0.3f ns] %0d shared-edge pairs identical", $realtime, pair_count);
  endtask

  // Report the steady-state throughput
  task automatic report_figure();
    real cycles_per_point;
    if (figure_points < 2) begin
      fail($sformatf("too few points (%0d) in the measured patches", figure_points));
    end
    cycles_per_point = real'(figure_end_cycle - figure_start_cycle) / real'(figure_points - 1);
    $display("[%0.3f ns] steady state: %0d points of patches %0d to %0d in %0d gclk cycles", $realtime, figure_points,
             figure_first_patch + 1, figure_last_patch + 1, figure_end_cycle - figure_start_cycle);
    $display("FIGURE cycles_per_point %0.3f", cycles_per_point);
    $display("FIGURE steady_start_ns %0.1f", figure_start_ns);
    $display("FIGURE steady_end_ns %0.1f", figure_end_ns);
    $display("FIGURE cycles %0d", gclk_cycle);
    if (cycles_per_point > CYCLES_PER_POINT_LIMIT) begin
      fail($sformatf("cycles_per_point %0.3f is above %0.1f", cycles_per_point, CYCLES_PER_POINT_LIMIT));
    end
  endtask

  // Main sequence
  initial begin : main_sequence
    int total_patches;

    // Read the run settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", gclk_period_ns));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("timeout_ns=%f", timeout_ns));
    void'($value$plusargs("sweep_offsets=%d", sweep_offsets));
    random_state = random_state ^ {32'(seed), 32'(seed) * 32'h9E37_79B9};
    repeat (8) begin
      void'(random_word());
    end
    $display("[%0.3f ns] test %s, seed %0d, gclk %0.3f ns, sclk %0.3f ns", $realtime, test_name, seed, gclk_period_ns,
             SCLK_PERIOD_NS);

    // Pick the traffic and load the vectors
    case (test_name)
      "random": begin
        gap_percent = 30;
        ready_percent = 80;
        load_case_stream("random", "a");
      end
      "shared_edges": begin
        gap_percent = 20;
        ready_percent = 90;
        load_case_stream("shared_edges", "a");
      end
      "culled": begin
        gap_percent = 10;
        ready_percent = 95;
        load_case_stream("culled", "a");
      end
      "backpressure": begin
        gap_percent = 10;
        ready_percent = 50;
        ready_long_stalls = 1'b1;
        load_case_stream("backpressure", "a");
      end
      "reset_sclk", "reset_gclk", "reset_both": begin
        gap_percent = 15;
        ready_percent = 90;
        load_case_stream(test_name, "a");
        load_case_stream(test_name, "b");
      end
      "reset_sweep": begin
        gap_percent = 0;
        ready_percent = 100;
        build_corner_stream("start", 2);
      end
      "workload": begin
        gap_percent = 0;
        ready_percent = 100;
        load_case_stream("workload", "a");
      end
      "fill_pressure": begin
        gap_percent = 0;
        ready_percent = 100;
        load_case_stream("fill_pressure", "a");
      end
      "contention": begin
        gap_percent = 0;
        ready_percent = 100;
        ready_bursts = 1'b1;
        load_case_stream("contention", "a");
      end
      "spread": begin
        gap_percent = 20;
        ready_percent = 85;
        load_case_stream("spread", "a");
        load_case_stream("weight_shifts", "a");
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // Measure the steady state from the 5th patch to the 35th
    total_patches = expect_segment_patches[0];
    figure_first_patch = total_patches >= 10 ? 4 : 0;
    figure_last_patch = total_patches >= 10 ? (total_patches - 2 < 34 ? total_patches - 2 : 34) : total_patches - 1;

    // Hold both pins from power-up for the minimum length
    restart_pending = 1'b1;
    #(RESET_LENGTH_GCLK * gclk_period_ns);
    sclk_rst_n = 1'b1;
    gclk_rst_n = 1'b1;
    checks_armed = 1'b1;
    $display("[%0.3f ns] reset released", $realtime);

    // Run the traffic
    case (test_name)
      "reset_sclk": run_reset_case(1'b1, 1'b0);
      "reset_gclk": run_reset_case(1'b0, 1'b1);
      "reset_both": run_reset_case(1'b1, 1'b1);
      "reset_sweep": run_reset_sweep();
      default: run_streams();
    endcase
    wait_done();

    // Check that nothing more comes out
    ready_long_stalls = 1'b0;
    ready_bursts = 1'b0;
    ready_percent = 100;
    repeat (IDLE_TAIL_GCLK_CYCLES) begin
      @(posedge gclk);
    end
    if (out_valid !== 1'b0 || in_ready !== 1'b1) begin
      fail($sformatf("block not idle at the end: out_valid %b in_ready %b", out_valid, in_ready));
    end
    $display("[%0.3f ns] %0d beats sent, %0d filler beats, %0d beats checked, %0d patches out, %0d resets", $realtime,
             beats_sent, filler_beats_sent, beats_checked, patches_checked, resets_applied);

    // Run the checks of the whole stream
    if (test_name == "shared_edges") begin
      check_pairs("shared_edges");
    end
    if (test_name == "workload") begin
      report_figure();
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
