// Weight queue testbench

module tb_lane_weights;

  // Settings
  parameter string VECTORS = "vectors.hex";
  parameter int MAX_POINTS = 8192;
  parameter int BOUND = 16;

  logic clk;
  logic rst_n = 1'b0;
  logic load_valid;
  logic load_ready;
  logic [16:0] load_u;
  logic [16:0] load_v;
  logic load_quad;
  logic front_valid;
  logic front_release;
  logic [15:0][31:0] weight;

  lane_weights u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_u(load_u),
    .load_v(load_v),
    .load_quad(load_quad),
    .front_valid(front_valid),
    .front_release(front_release),
    .weight(weight)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Vectors: quad flag, u, v, then weights 15 down to 0
  logic [555:0] vectors [MAX_POINTS];
  int point_count;

  initial begin
    int file;
    string line;
    $readmemh(VECTORS, vectors);
    point_count = 0;
    file = $fopen(VECTORS, "r");
    while (point_count < MAX_POINTS && $fgets(line, file) > 0) begin
      point_count++;
    end
    $fclose(file);
  end

  // Bench state
  int cycle;
  int loaded;
  int released;
  int errors;
  int release_mode;
  int resets;
  int reset_length;
  bit reset_done;
  int load_cycle [$];
  int front_since;
  int max_latency;
  bit take;
  bit give;
  bit front_seen;

  // Drive the next point
  assign load_u = vectors[loaded][548:532];
  assign load_v = vectors[loaded][528:512];
  assign load_quad = vectors[loaded][552];

  task automatic report_error(string what);
    errors++;
    if (errors <= 10) begin
      $display("weights tb: ERROR cycle %0d point %0d: %s", cycle, released, what);
    end
  endtask

  // Check the front set every cycle
  always @(negedge clk) begin
    if (rst_n) begin
      if ((load_ready ^ front_valid) === 1'bx) begin
        report_error("load ready or front valid unknown");
      end
      if (front_valid) begin
        if (load_cycle.size() == 0) begin
          report_error("front valid with no set loaded");
        end else begin
          if (weight !== vectors[released][511:0]) begin
            for (int k = 0; k < 16; k++) begin
              if (weight[k] !== vectors[released][32 * k +: 32]) begin
                report_error($sformatf("quad %0d u %0d v %0d weight %0d is %08x, expected %08x",
                  vectors[released][552], vectors[released][548:532], vectors[released][528:512],
                  k, weight[k], vectors[released][32 * k +: 32]));
              end
            end
          end
          // Measure from the load when the set was already the front then
          if (!front_seen && front_since <= load_cycle[0] + 1 && cycle - load_cycle[0] > max_latency) begin
            max_latency = cycle - load_cycle[0];
          end
          front_seen = 1'b1;
        end
      end else if (load_cycle.size() != 0 && cycle - load_cycle[0] >= BOUND && cycle >= front_since) begin
        report_error($sformatf("set loaded in cycle %0d not complete after %0d cycles", load_cycle[0], BOUND));
      end
    end
  end

  // Release and load
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
    loaded = 0;
    released = 0;
    errors = 0;
    max_latency = 0;
    front_since = 0;
    front_seen = 1'b0;
    load_valid = 1'b0;
    front_release = 1'b0;
    release_mode = 0;
    resets = 0;
    reset_done = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    $display("weights tb: %0d points from %s", point_count, VECTORS);

    while (released < point_count) begin
      // Reset in mid-traffic now and then, and offer a load in the first cycle after
      if (released % 1000 == 500 && !reset_done) begin
        reset_done = 1'b1;
        reset_length = $urandom_range(1, 3);
        $display("weights tb: reset for %0d cycles at cycle %0d with %0d sets in the queue", reset_length,
          cycle, loaded - released);
        rst_n = 1'b0;
        load_valid = 1'b1;
        front_release = 1'b0;
        repeat (reset_length) begin
          @(negedge clk);
          if (load_ready || front_valid) begin
            report_error("load ready or front valid during reset");
          end
          @(posedge clk);
          #1;
        end
        rst_n = 1'b1;
        loaded = released;
        load_cycle.delete();
        front_since = cycle;
        front_seen = 1'b0;
        resets++;
      end
      if (released % 1000 == 501) begin
        reset_done = 1'b0;
      end

      // Change the release pattern every few hundred points
      if (released % 300 == 0) begin
        release_mode = (released / 300) % 4;
      end
      load_valid = (loaded < point_count) && ($urandom_range(0, 9) < (release_mode == 2 ? 5 : 10));
      front_release = 1'b0;
      if (front_valid) begin
        case (release_mode)
          0: front_release = 1'b1;
          1: front_release = $urandom_range(0, 3) == 0;
          2: front_release = $urandom_range(0, 1) == 0;
          default: front_release = $urandom_range(0, 15) == 0;
        endcase
      end
      @(negedge clk);
      take = load_valid && load_ready;
      give = front_release;
      @(posedge clk);
      #1;
      if (take) begin
        load_cycle.push_back(cycle - 1);
        loaded++;
      end
      if (give) begin
        void'(load_cycle.pop_front());
        released++;
        front_since = cycle;
        front_seen = 1'b0;
        if (released % 1000 == 0) begin
          $display("weights tb: %0d sets checked", released);
        end
      end
      if (cycle > 40 * point_count + 1000) begin
        report_error("timeout");
        break;
      end
    end

    $display("weights tb: %0d sets, %0d cycles, %0d resets, longest wait from load to front %0d",
      released, cycle, resets, max_latency);
    if (errors == 0) begin
      $display("weights tb: PASS");
    end else begin
      $display("weights tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
