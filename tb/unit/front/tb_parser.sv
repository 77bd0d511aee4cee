// Parser testbench

module tb_parser;

  import tes_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  logic gclk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;
  logic beat_valid = 1'b0;
  logic [255:0] beat_data = '0;
  logic beat_ready;
  logic alloc_valid;
  logic [6:0] alloc_groups;
  logic alloc_ready = 1'b0;
  logic [7:0] alloc_base = 8'd0;
  logic abandon;
  logic fill_valid;
  logic [7:0] fill_group;
  logic [255:0] fill_data;
  logic fill_ready = 1'b0;
  logic hdr_valid;
  header_entry_t hdr_entry;
  logic hdr_ready = 1'b0;

  // Stall percentages and forced stalls
  int stall = 0;
  int seed = 1;
  logic hold_alloc = 1'b0;
  logic hold_header = 1'b0;
  logic feed = 1'b1;

  // Stream and expectations
  logic [255:0] stream [$];
  logic [6:0] expected_groups [$];
  logic [255:0] expected_fill [$];
  int expected_fill_index [$];
  header_entry_t expected_entry [$];
  logic [7:0] granted_base [$];
  logic [7:0] current_base = 8'd0;
  int errors = 0;
  int allocs = 0;
  int fills = 0;
  int entries = 0;
  int abandons = 0;
  int taken = 0;
  int position_late = 0;

  // Reference configuration
  logic model_configured = 1'b0;
  logic [1:0] model_mode = 2'd0;
  logic model_quad = 1'b0;
  int model_attributes = 1;

  // Control points of the patch being built, [attribute][point]
  logic [127:0] points [8][16];

  tes_parser dut (
    .gclk(gclk),
    .rst_n(rst_n),
    .flush(flush),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_ready(beat_ready),
    .alloc_valid(alloc_valid),
    .alloc_groups(alloc_groups),
    .alloc_ready(alloc_ready),
    .alloc_base(alloc_base),
    .abandon(abandon),
    .fill_valid(fill_valid),
    .fill_group(fill_group),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .hdr_valid(hdr_valid),
    .hdr_entry(hdr_entry),
    .hdr_ready(hdr_ready)
  );

  initial begin
    forever begin
      #555 gclk = ~gclk;
    end
  end

  // Feed the stream with random gaps
  always @(posedge gclk) begin
    if (beat_valid && beat_ready && stream.size() != 0) begin
      void'(stream.pop_front());
      taken++;
    end
    if (beat_valid && !beat_ready && feed) begin
      beat_valid <= 1'b1;
    end else if (feed && stream.size() != 0 && $urandom_range(99) >= stall) begin
      beat_valid <= 1'b1;
      beat_data <= stream[0];
    end else begin
      beat_valid <= 1'b0;
    end
  end

  // Play the distributor and the header queue
  always @(posedge gclk) begin
    header_entry_t got_rest;
    header_entry_t want_rest;
    if (alloc_valid && alloc_ready) begin
      allocs++;
      if (expected_groups.size() == 0) begin
        $display("ERROR: unexpected storage request of %0d groups", alloc_groups);
        errors++;
      end else begin
        if (alloc_groups !== expected_groups[0]) begin
          $display("ERROR: request of %0d groups, expected %0d", alloc_groups, expected_groups[0]);
          errors++;
        end
        void'(expected_groups.pop_front());
      end
      granted_base.push_back(alloc_base);
      current_base = alloc_base;
      alloc_base <= alloc_base + 8'(alloc_groups);
    end

    if (fill_valid && fill_ready) begin
      fills++;
      if (expected_fill.size() == 0) begin
        $display("ERROR: unexpected fill beat %h", fill_data[31:0]);
        errors++;
      end else begin
        if (fill_data !== expected_fill[0] || fill_group !== 8'(current_base + expected_fill_index[0])) begin
          $display("ERROR: fill %h to group %0d, expected %h to group %0d", fill_data[31:0], fill_group,
                   expected_fill[0][31:0], 8'(current_base + expected_fill_index[0]));
          errors++;
        end
        void'(expected_fill.pop_front());
        void'(expected_fill_index.pop_front());
      end
    end

    if (hdr_valid && hdr_ready) begin
      entries++;
      if (expected_entry.size() == 0 || granted_base.size() == 0) begin
        $display("ERROR: unexpected header entry");
        errors++;
      end else begin
        expected_entry[0].base = granted_base[0];
        if (hdr_entry.patch_id < 100) begin
          $display("tb_parser: entry %0d, quad %0d, symmetric %b, canon_end %b, position symmetric %b, canon_end %b",
                   hdr_entry.patch_id, hdr_entry.quad, hdr_entry.symmetric, hdr_entry.canon_end,
                   hdr_entry.position_symmetric, hdr_entry.position_canon_end);
        end

        // Count entries with an edge that attribute 0 leaves symmetric and a later attribute decides
        if ((expected_entry[0].position_symmetric & ~expected_entry[0].symmetric) != 4'd0) begin
          position_late++;
        end

        if (hdr_entry !== expected_entry[0]) begin
          $display("ERROR: entry %0d: symmetric %b canon %b position symmetric %b canon %b base %0d, expected symmetric %b canon %b position symmetric %b canon %b base %0d",
                   hdr_entry.patch_id, hdr_entry.symmetric, hdr_entry.canon_end, hdr_entry.position_symmetric,
                   hdr_entry.position_canon_end, hdr_entry.base, expected_entry[0].symmetric,
                   expected_entry[0].canon_end, expected_entry[0].position_symmetric,
                   expected_entry[0].position_canon_end, expected_entry[0].base);

          // Show the whole entry when a field other than the edge order and base differs
          got_rest = hdr_entry;
          want_rest = expected_entry[0];
          {got_rest.position_symmetric, got_rest.position_canon_end, got_rest.symmetric, got_rest.canon_end} = '0;
          {want_rest.position_symmetric, want_rest.position_canon_end, want_rest.symmetric, want_rest.canon_end} = '0;
          got_rest.base = '0;
          want_rest.base = '0;
          if (got_rest !== want_rest) begin
            $display("ERROR: entry %0d fields differ: %h, expected %h", hdr_entry.patch_id, hdr_entry, expected_entry[0]);
          end
          errors++;
        end
        void'(expected_entry.pop_front());
        void'(granted_base.pop_front());
      end
    end

    if (abandon) begin
      abandons++;
    end

    alloc_ready <= !hold_alloc && ($urandom_range(99) >= stall);
    fill_ready <= ($urandom_range(99) >= stall);
    hdr_ready <= !hold_header && ($urandom_range(99) >= stall / 2);
  end

  // Decide a cull the way the interface description states it
  // A factor is above zero when it is positive, normal or infinite; denormals count as zero.
  function automatic logic factor_bad(logic [31:0] value);
    logic is_nan;
    logic above_zero;
    is_nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
    above_zero = !value[31] && (value[30:23] != 8'h00);
    return is_nan || !above_zero;
  endfunction

  // Compare an edge lexicographically over the attributes
  function automatic logic [1:0] edge_bits(int domain_quad, int edge_number, int attributes);
    int chain [4];
    if (domain_quad != 0) begin
      case (edge_number)
        0: chain = '{0, 1, 2, 3};
        1: chain = '{3, 7, 11, 15};
        2: chain = '{15, 14, 13, 12};
        default: chain = '{12, 8, 4, 0};
      endcase
    end else begin
      case (edge_number)
        0: chain = '{0, 1, 2, 3};
        1: chain = '{3, 6, 8, 9};
        default: chain = '{9, 7, 4, 0};
      endcase
    end
    for (int a = 0; a < attributes; a++) begin
      for (int depth = 0; depth < 2; depth++) begin
        logic [127:0] start_value;
        logic [127:0] end_value;
        start_value = points[a][chain[depth]];
        end_value = points[a][chain[3 - depth]];
        if (start_value != end_value) begin
          return {1'b0, end_value < start_value};
        end
      end
    end
    return 2'b10;
  endfunction

  // Append a configuration packet with noise in its reserved bits
  task automatic add_config(input int mode, input int quad, input int attributes);
    logic [255:0] beat;
    for (int word = 0; word < 8; word++) begin
      beat[32 * word +: 32] = $urandom();
    end
    beat[255:254] = KIND_CONFIG;
    beat[1:0] = 2'(mode);
    beat[2] = 1'(quad);
    beat[6:4] = 3'(attributes - 1);
    stream.push_back(beat);
    model_configured = 1'b1;
    model_mode = 2'(mode);
    model_quad = 1'(quad);
    model_attributes = attributes;
  endtask

  // Append a reserved beat
  task automatic add_reserved();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++) begin
      beat[32 * word +: 32] = $urandom();
    end
    beat[255:254] = ($urandom_range(1) == 0) ? 2'b00 : 2'b11;
    stream.push_back(beat);
  endtask

  // Append a patch made of the points array, with its expectations
  task automatic add_patch(input logic [5:0][31:0] factor, input int patch_id, input int header_quad);
    logic [255:0] beat;
    logic culled;
    int pairs;
    int index;
    header_entry_t entry;

    for (int word = 0; word < 8; word++) begin
      beat[32 * word +: 32] = $urandom();
    end
    beat[255:254] = KIND_HEADER;
    beat[253] = 1'(header_quad);
    beat[223:192] = patch_id;
    beat[191:0] = factor;
    stream.push_back(beat);

    culled = (header_quad != int'(model_quad)) || factor_bad(factor[0]) || factor_bad(factor[1])
           || factor_bad(factor[2]) || (model_quad && factor_bad(factor[3]));
    pairs = model_quad ? 8 : 5;
    if (model_configured && !culled) begin
      expected_groups.push_back(7'(pairs * model_attributes));
    end

    index = 0;
    for (int a = 0; a < model_attributes; a++) begin
      for (int p = 0; p < pairs; p++) begin
        beat = {points[a][2 * p + 1], points[a][2 * p]};
        stream.push_back(beat);
        if (model_configured && !culled) begin
          expected_fill.push_back(beat);
          expected_fill_index.push_back(index);
        end
        index++;
      end
    end

    if (model_configured && !culled) begin
      entry = '0;
      for (int e = 0; e < (model_quad ? 4 : 3); e++) begin
        logic [1:0] bits;
        logic [1:0] position_bits;
        bits = edge_bits(int'(model_quad), e, model_attributes);
        entry.symmetric[e] = bits[1];
        entry.canon_end[e] = bits[0];

        // Decide the position order from attribute 0 alone
        position_bits = edge_bits(int'(model_quad), e, 1);
        entry.position_symmetric[e] = position_bits[1];
        entry.position_canon_end[e] = position_bits[0];
      end
      entry.attr_last = 3'(model_attributes - 1);
      entry.quad = model_quad;
      entry.mode = model_mode;
      entry.patch_id = patch_id;
      entry.factor = factor;
      expected_entry.push_back(entry);
    end
  endtask

  // Fill the points from a small pool so that equal values are common
  task automatic random_points(input int pool);
    logic [127:0] values [4];
    for (int v = 0; v < 4; v++) begin
      values[v] = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    for (int a = 0; a < 8; a++) begin
      for (int k = 0; k < 16; k++) begin
        if (pool == 0) begin
          points[a][k] = {$urandom(), $urandom(), $urandom(), $urandom()};
        end else begin
          points[a][k] = values[$urandom_range(pool - 1)];
        end
      end
    end
  endtask

  // Give every odd control point a reserved kind, for beats that arrive unconfigured
  task automatic reserved_kinds();
    for (int a = 0; a < 8; a++) begin
      for (int k = 1; k < 16; k += 2) begin
        points[a][k][127:126] = 2'b11;
      end
    end
  endtask

  function automatic logic [5:0][31:0] good_factors();
    logic [5:0][31:0] factor;
    for (int k = 0; k < 6; k++) begin
      factor[k] = 32'h3F800000 + ($urandom_range(255) << 16);
    end
    return factor;
  endfunction

  // Wait until the stream is used up and every expectation is met
  task automatic drain(input string name);
    int waited;
    waited = 0;
    while ((stream.size() != 0 || expected_fill.size() != 0 || expected_entry.size() != 0
            || expected_groups.size() != 0) && waited < 20000) begin
      @(posedge gclk);
      waited++;
    end
    repeat (10) @(posedge gclk);
    if (waited >= 20000) begin
      $display("ERROR: %s: stuck with %0d beats, %0d fills, %0d entries, %0d requests left", name,
               stream.size(), expected_fill.size(), expected_entry.size(), expected_groups.size());
      errors++;
      stream.delete();
    end
    $display("tb_parser: %s done, %0d requests, %0d fill beats, %0d entries, %0d errors so far",
             name, allocs, fills, entries, errors);
  endtask

  // Flush for a few cycles and forget what was in flight
  task automatic do_flush();
    @(negedge gclk);
    feed = 1'b0;
    flush = 1'b1;
    stream.delete();
    repeat (6) @(negedge gclk);
    flush = 1'b0;
    beat_valid = 1'b0;
    expected_groups.delete();
    expected_fill.delete();
    expected_fill_index.delete();
    expected_entry.delete();
    granted_base.delete();
    model_configured = 1'b0;
    feed = 1'b1;
  endtask

  initial begin
    logic [5:0][31:0] factor;
    int abandons_before;
    int cycles;
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_parser: stall %0d%%, seed %0d", stall, seed);

    repeat (4) @(posedge gclk);
    rst_n = 1'b1;

    // Drop everything before the first configuration
    random_points(0);
    reserved_kinds();
    add_reserved();
    add_patch(good_factors(), 1, 1);
    points[0][1][127:126] = 2'b01;
    stream.push_back({points[0][1], points[0][0]});
    drain("beats before any configuration");

    // Quads with one attribute, hand-built edges
    add_config(0, 1, 1);
    random_points(0);
    points[0][3] = points[0][0];
    points[0][1] = {32'd5, 96'd0};
    points[0][2] = {32'd4, 96'd7};
    add_patch(good_factors(), 10, 1);
    random_points(0);
    points[0][15] = points[0][3];
    points[0][11] = points[0][7];
    add_patch(good_factors(), 11, 1);
    random_points(0);
    points[0][0] = {32'd1, 32'd0, 32'd0, 32'd9};
    points[0][3] = {32'd2, 32'd0, 32'd0, 32'd1};
    points[0][12] = {32'd1, 32'd0, 32'd0, 32'd8};
    add_patch(good_factors(), 12, 1);
    random_points(1);
    add_patch(good_factors(), 13, 1);
    drain("quad edges, one attribute");

    // A reserved beat between packets, then two attributes decided late
    add_reserved();
    add_config(2, 1, 2);
    random_points(0);
    points[0][15] = points[0][12];
    points[0][14] = points[0][13];
    points[0][0] = points[0][12];
    points[0][4] = points[0][8];
    add_patch(good_factors(), 20, 1);
    random_points(1);
    points[1][13] = {32'd3, 96'd0};
    add_patch(good_factors(), 21, 1);
    drain("quad edges, two attributes");

    // Triangles with equal corners and a palindromic edge
    add_config(3, 0, 3);
    random_points(0);
    points[0][9] = points[0][0];
    points[0][3] = points[0][9];
    points[0][6] = points[0][8];
    points[1][3] = points[1][9];
    points[1][6] = points[1][8];
    points[2][3] = points[2][9];
    points[2][6] = points[2][8];
    points[0][7] = {32'd1, 96'd0};
    points[0][4] = {32'd0, 96'd1};
    add_patch(good_factors(), 30, 0);
    random_points(1);
    add_patch(good_factors(), 31, 0);
    random_points(2);
    add_patch(good_factors(), 32, 0);
    drain("triangle edges");

    // Culls of every cause, with kept patches between them
    add_config(1, 1, 1);
    random_points(3);
    factor = good_factors();
    factor[0] = 32'h00000000;
    add_patch(factor, 40, 1);
    factor = good_factors();
    factor[1] = 32'hBF800000;
    add_patch(factor, 41, 1);
    factor = good_factors();
    factor[2] = 32'h7FC00001;
    add_patch(factor, 42, 1);
    factor = good_factors();
    factor[3] = 32'h80000000;
    add_patch(factor, 43, 1);
    factor = good_factors();
    factor[0] = 32'h00000010;
    add_patch(factor, 44, 1);
    add_patch(good_factors(), 45, 0);
    factor = good_factors();
    factor[4] = 32'h00000000;
    factor[5] = 32'hFFC00000;
    add_patch(factor, 46, 1);
    factor = good_factors();
    factor[1] = 32'h7F800000;
    add_patch(factor, 47, 1);
    add_config(0, 0, 1);
    factor = good_factors();
    factor[3] = 32'hBF800000;
    add_patch(factor, 48, 0);
    add_patch(good_factors(), 49, 1);
    drain("culls");
    if (entries != 12) begin
      $display("ERROR: %0d entries after the culls, expected 12", entries);
      errors++;
    end

    // Random patches and configuration changes
    for (int patch = 0; patch < 150; patch++) begin
      if ($urandom_range(3) == 0) begin
        add_config($urandom_range(3), $urandom_range(1), $urandom_range(1, 8));
      end
      if ($urandom_range(7) == 0) begin
        add_reserved();
      end
      random_points($urandom_range(3));
      factor = good_factors();
      if ($urandom_range(9) == 0) begin
        factor[$urandom_range(3)] = 32'h80000000;
      end
      add_patch(factor, 100 + patch, (($urandom_range(15) == 0) ? int'(!model_quad) : int'(model_quad)));
    end
    drain("random patches");

    // Flush in the middle of a patch: one abandon, configuration gone
    add_config(0, 1, 2);
    random_points(0);
    add_patch(good_factors(), 200, 1);
    wait (expected_fill.size() < 10);
    abandons_before = abandons;
    do_flush();
    repeat (4) @(posedge gclk);
    if (abandons != abandons_before + 1) begin
      $display("ERROR: %0d abandon pulses on a flush in mid-patch, expected 1", abandons - abandons_before);
      errors++;
    end
    reserved_kinds();
    add_patch(good_factors(), 201, 1);
    add_config(0, 1, 1);
    random_points(0);
    add_patch(good_factors(), 202, 1);
    drain("flush in mid-patch");

    // Flush while the entry waits for the queue
    hold_header = 1'b1;
    add_patch(good_factors(), 210, 1);
    wait (expected_fill.size() == 0 && stream.size() == 0);
    repeat (10) @(posedge gclk);
    abandons_before = abandons;
    do_flush();
    hold_header = 1'b0;
    repeat (4) @(posedge gclk);
    if (abandons != abandons_before + 1) begin
      $display("ERROR: no abandon for a patch whose entry was not written");
      errors++;
    end

    // Flush while the request waits for its grant
    hold_alloc = 1'b1;
    add_config(0, 0, 1);
    add_patch(good_factors(), 220, 0);
    repeat (20) @(posedge gclk);
    abandons_before = abandons;
    do_flush();
    hold_alloc = 1'b0;
    repeat (4) @(posedge gclk);
    if (abandons != abandons_before) begin
      $display("ERROR: abandon for a request that was never granted");
      errors++;
    end
    add_config(0, 0, 1);
    add_patch(good_factors(), 221, 0);
    drain("flush around the entry and the grant");

    // Count cycles for a long run with nothing stalling
    if (stall == 0) begin
      add_config(0, 1, 8);
      for (int patch = 0; patch < 8; patch++) begin
        random_points(0);
        add_patch(good_factors(), 300 + patch, 1);
      end
      cycles = 0;
      taken = 0;
      fork
        drain("full rate");
        while (stream.size() != 0) begin
          @(posedge gclk);
          cycles++;
        end
      join
      $display("tb_parser: full rate, %0d beats in %0d cycles", taken, cycles);
      if (cycles > taken + 2) begin
        $display("ERROR: the parser lost cycles with nothing stalling");
        errors++;
      end
    end

    // Expect a position order apart from the order of all attributes
    $display("tb_parser: %0d entries with a symmetric position edge that a later attribute decides", position_late);
    if (position_late == 0) begin
      $display("ERROR: no entry has a symmetric position edge that a later attribute decides");
      errors++;
    end

    $display("tb_parser: %0d requests, %0d fill beats, %0d entries, %0d abandons, %0d errors",
             allocs, fills, entries, abandons, errors);
    if (errors == 0) begin
      $display("tb_parser: PASS");
    end else begin
      $display("tb_parser: FAIL");
    end
    $finish;
  end

endmodule
