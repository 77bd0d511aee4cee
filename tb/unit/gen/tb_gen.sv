// Factor processor and domain generator testbench

module tb_gen;
  import tes_pkg::*;

  localparam int MAX_PATCHES = 1 << 17;
  localparam int MAX_POINTS = 1 << 21;
  localparam int PARAMS_BITS = $bits(patch_params_t);
  localparam int POINT_BITS = $bits(point_t);

  logic gclk;
  logic rst_n;

  // Header side
  logic header_valid;
  header_entry_t header;
  logic header_ready;

  // Between the units
  logic params_valid;
  patch_params_t params;
  logic params_ready;

  // Point side
  logic point_valid;
  point_t point;
  logic point_ready;

  // Expected data
  logic [255:0] headers [MAX_PATCHES];
  logic [PARAMS_BITS-1:0] expected_params [MAX_PATCHES];
  logic [7:0] params_mask [MAX_PATCHES];
  logic [POINT_BITS-1:0] expected_points [MAX_POINTS];
  int first_point [MAX_PATCHES];
  int patch_total;
  int point_total;

  // Progress
  int sent;
  int params_seen;
  int points_seen;
  int patches_done;
  int errors;
  int stalls;
  int gaps;
  longint cycle;
  logic in_patch;
  int progress_step;

  // Traffic shape
  int valid_percent;
  int ready_percent;
  int seed;

  // Resets in mid-traffic
  int reset_period;
  int reset_length;
  int reset_left;
  int reset_limit;
  int reset_on_last;
  int resets;
  int restart;
  longint next_reset;

  tes_factor_proc u_factor_proc (
    .gclk(gclk),
    .rst_n(rst_n),
    .in_valid(header_valid),
    .in_entry(header),
    .in_ready(header_ready),
    .out_valid(params_valid),
    .out_params(params),
    .out_ready(params_ready)
  );

  tes_domain_gen u_domain_gen (
    .gclk(gclk),
    .rst_n(rst_n),
    .in_valid(params_valid),
    .in_params(params),
    .in_ready(params_ready),
    .out_valid(point_valid),
    .out_point(point),
    .out_ready(point_ready)
  );

  // Run the clock
  initial begin
    gclk = 1'b0;
    forever #5 gclk = ~gclk;
  end

  // Read the golden files
  task automatic load_files(input string folder);
    int file;
    int status;
    logic [255:0] header_word;
    logic [PARAMS_BITS-1:0] params_word;
    logic [7:0] mask_word;
    logic [POINT_BITS-1:0] point_word;
    int patch;

    file = $fopen({folder, "/headers.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "tb_gen: cannot open %s/headers.hex", folder);
    end
    patch_total = 0;
    while (!$feof(file) && patch_total < MAX_PATCHES) begin
      status = $fscanf(file, "%h\n", header_word);
      if (status == 1) begin
        headers[patch_total] = header_word;
        patch_total++;
      end
    end
    $fclose(file);

    file = $fopen({folder, "/params.hex"}, "r");
    for (int k = 0; k < patch_total; k++) begin
      status = $fscanf(file, "%h %h\n", params_word, mask_word);
      expected_params[k] = params_word;
      params_mask[k] = mask_word;
    end
    $fclose(file);

    file = $fopen({folder, "/points.hex"}, "r");
    point_total = 0;
    while (!$feof(file) && point_total < MAX_POINTS) begin
      status = $fscanf(file, "%h\n", point_word);
      if (status == 1) begin
        expected_points[point_total] = point_word;
        point_total++;
      end
    end
    $fclose(file);

    // Find where each patch starts, from the last flags
    first_point[0] = 0;
    patch = 0;
    for (int k = 0; k < point_total; k++) begin
      if (expected_points[k][0] && patch + 1 < MAX_PATCHES) begin
        patch++;
        first_point[patch] = k + 1;
      end
    end
    $display("tb_gen: %0d patches and %0d points loaded", patch_total, point_total);
  endtask

  // Compare parameters, skipping factors 4 and 5 of a triangle
  function automatic logic params_match(input patch_params_t got, input patch_params_t want, input logic [7:0] mask);
    logic match;
    logic [5:0][6:0] got_count;
    logic [5:0][6:0] want_count;
    logic [5:0][16:0] got_step;
    logic [5:0][16:0] want_step;
    got_count = got.count;
    want_count = want.count;
    got_step = got.step;
    want_step = want.step;
    match = got.position_symmetric == want.position_symmetric && got.position_canon_end == want.position_canon_end
            && got.symmetric == want.symmetric && got.canon_end == want.canon_end && got.base == want.base
            && got.attr_last == want.attr_last && got.quad == want.quad && got.patch_id == want.patch_id;
    for (int k = 0; k < 6; k++) begin
      if (mask[k] && (got_count[k] != want_count[k] || got_step[k] != want_step[k])) begin
        match = 1'b0;
      end
    end
    return match;
  endfunction

  // Drive headers
  always @(posedge gclk) begin
    int next;
    if (!rst_n) begin
      // Offer the restart patch through the reset, so it is taken in the first cycle after
      header_valid <= restart < patch_total;
      header <= headers[restart];
      sent <= restart;
    end else begin
      next = (header_valid && header_ready) ? sent + 1 : sent;
      sent <= next;
      if (!header_valid || header_ready) begin
        if (next < patch_total && $urandom_range(99) < valid_percent) begin
          header_valid <= 1'b1;
          header <= headers[next];
        end else begin
          header_valid <= 1'b0;
        end
      end
    end
  end

  // Reset in mid-traffic at random times, restarting at the first header not yet taken
  always @(posedge gclk) begin
    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      if (reset_left == 1) begin
        rst_n <= 1'b1;
      end
    end else if (reset_period > 0 && resets < reset_limit && cycle >= next_reset
                 && (reset_on_last == 0 || (point_valid && point_ready && point.last))) begin
      rst_n <= 1'b0;
      reset_left <= reset_length;
      restart <= (header_valid && header_ready) ? sent + 1 : sent;
      resets <= resets + 1;
      $display("tb_gen: reset %0d at cycle %0d, restarting at patch %0d", resets + 1, cycle,
               (header_valid && header_ready) ? sent + 1 : sent);
      next_reset <= cycle + reset_length + reset_period / 2 + $urandom_range(reset_period);
    end
  end

  // Check that nothing transfers in reset and no handshake is unknown after it
  always @(posedge gclk) begin
    if (rst_n && (^{header_ready, params_valid, params_ready, point_valid}) === 1'bx) begin
      errors++;
      $display("tb_gen: unknown handshake at cycle %0d: %b", cycle, {header_ready, params_valid, params_ready, point_valid});
    end
    if (!rst_n && ((header_valid && header_ready) || (params_valid && params_ready) || (point_valid && point_ready))) begin
      errors++;
      $display("tb_gen: transfer in reset at cycle %0d", cycle);
    end
  end

  // Check that offers hold until taken
  point_t last_point;
  patch_params_t last_params;
  logic point_waiting;
  logic params_waiting;
  always @(posedge gclk) begin
    if (rst_n && point_waiting && (!point_valid || point !== last_point)) begin
      errors++;
      $display("tb_gen: point offer changed before it was taken, cycle %0d", cycle);
    end
    if (rst_n && params_waiting && (!params_valid || params !== last_params)) begin
      errors++;
      $display("tb_gen: parameter offer changed before it was taken, cycle %0d", cycle);
    end
    point_waiting <= rst_n && point_valid && !point_ready;
    params_waiting <= rst_n && params_valid && !params_ready;
    last_point <= point;
    last_params <= params;
  end

  // Stall the point side at random
  always @(posedge gclk) begin
    point_ready <= $urandom_range(99) < ready_percent;
  end

  // Check parameters
  always @(posedge gclk) begin
    if (!rst_n) begin
      params_seen = restart;
    end else if (params_valid && params_ready) begin
      if (!params_match(params, expected_params[params_seen], params_mask[params_seen])) begin
        errors++;
        if (errors < 20) begin
          $display("tb_gen: params mismatch, patch %0d\n  got  %h\n  want %h", params_seen, params,
                   expected_params[params_seen]);
        end
      end
      params_seen++;
    end
  end

  // Check points and gaps inside a patch
  always @(posedge gclk) begin
    point_t want;
    if (!rst_n) begin
      points_seen = first_point[restart];
      patches_done = restart;
      in_patch <= 1'b0;
    end else begin
      if (in_patch && !point_valid) begin
        gaps++;
      end
      if (point_valid && !point_ready) begin
        stalls++;
      end
      if (point_valid && point_ready) begin
        if (points_seen >= point_total) begin
          errors++;
          $display("tb_gen: extra point %h", point);
        end else if (point !== expected_points[points_seen]) begin
          errors++;
          want = expected_points[points_seen];
          if (errors < 20) begin
            $display("tb_gen: point %0d (patch %0d) mismatch\n  got  u %0d v %0d edge %0b id %0d position rev %0b rev %0b idx %0d last %0b id %h\n  want u %0d v %0d edge %0b id %0d position rev %0b rev %0b idx %0d last %0b id %h",
                     points_seen, patches_done,
                     point.u, point.v, point.on_edge, point.edge_id, point.position_reverse, point.reverse,
                     point.point_index, point.last, point.patch_id,
                     want.u, want.v, want.on_edge, want.edge_id, want.position_reverse, want.reverse,
                     want.point_index, want.last, want.patch_id);
          end
        end
        points_seen++;
        in_patch <= !point.last;
        if (point.last) begin
          patches_done++;
          if (patches_done % progress_step == 0) begin
            $display("tb_gen: %0d of %0d patches, %0d points, %0d errors, cycle %0d", patches_done,
                     patch_total, points_seen, errors, cycle);
          end
        end
      end
    end
  end

  // Count cycles
  always @(posedge gclk) begin
    cycle <= cycle + 1;
  end

  // Run the test
  initial begin
    string folder;
    longint limit;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("valid=%d", valid_percent)) begin
      valid_percent = 100;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("reset_period=%d", reset_period)) begin
      reset_period = 0;
    end
    if (!$value$plusargs("reset_length=%d", reset_length)) begin
      reset_length = 16;
    end
    if (!$value$plusargs("resets=%d", reset_limit)) begin
      reset_limit = 40;
    end

    // Optionally land each reset on a patch's last point, just before the header is released
    if (!$value$plusargs("reset_on_last=%d", reset_on_last)) begin
      reset_on_last = 0;
    end
    $display("tb_gen: vectors %s, header valid %0d%%, point ready %0d%%, reset period %0d", folder, valid_percent,
             ready_percent, reset_period);
    load_files(folder);
    progress_step = patch_total / 10 + 1;

    // Reset
    cycle = 0;
    errors = 0;
    params_seen = 0;
    points_seen = 0;
    patches_done = 0;
    stalls = 0;
    gaps = 0;
    in_patch = 1'b0;
    resets = 0;
    restart = 0;
    next_reset = reset_period;
    point_ready = 1'b0;
    rst_n = 1'b0;
    reset_left = reset_length;

    // Wait for every point, with a watchdog
    limit = 64 * longint'(point_total) + 64 * longint'(patch_total) + 1000;
    while (points_seen < point_total && cycle < limit) begin
      @(posedge gclk);
    end
    repeat (50) @(posedge gclk);

    // Report
    if (points_seen != point_total || params_seen != patch_total) begin
      errors++;
      $display("tb_gen: incomplete, %0d of %0d points, %0d of %0d patches", points_seen, point_total,
               params_seen, patch_total);
    end
    if (gaps != 0) begin
      errors++;
      $display("tb_gen: %0d empty cycles inside patches", gaps);
    end
    $display("tb_gen: %0d patches, %0d points, %0d cycles, %0d stall cycles, %0d resets, %0d errors",
             patches_done, points_seen, cycle, stalls, resets, errors);
    if (errors == 0) begin
      $display("tb_gen: PASS");
    end else begin
      $display("tb_gen: FAIL");
    end
    $finish;
  end

endmodule
