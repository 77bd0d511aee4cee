// Header queue testbench

module tb_header_queue;

  import tes_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  logic gclk = 1'b0;
  logic rst_n = 1'b0;
  logic wr_valid = 1'b0;
  header_entry_t wr_entry = '0;
  logic wr_ready;
  logic rd_valid;
  header_entry_t rd_entry;
  logic rd_ready = 1'b0;

  int seed = 1;
  int errors = 0;
  int written = 0;
  int read = 0;
  int write_percent = 50;
  int read_percent = 50;
  int most_stored = 0;
  header_entry_t expected [$];
  header_entry_t last_entry;
  logic last_waiting = 1'b0;

  tes_header_queue dut (
    .gclk(gclk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .wr_valid(wr_valid),
    .wr_entry(wr_entry),
    .wr_ready(wr_ready),
    .rd_valid(rd_valid),
    .rd_entry(rd_entry),
    .rd_ready(rd_ready)
  );

  initial begin
    forever begin
      #555 gclk = ~gclk;
    end
  end

  // Write random entries
  always @(posedge gclk) begin
    if (rst_n) begin
      if (wr_valid && wr_ready) begin
        expected.push_back(wr_entry);
        written++;
      end
      if (!wr_valid || wr_ready) begin
        wr_valid <= ($urandom_range(99) < write_percent);
        wr_entry <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      end
      if (expected.size() > most_stored) begin
        most_stored = expected.size();
      end
    end
  end

  // Read, compare, and check the output holds while it waits
  always @(posedge gclk) begin
    if (rst_n) begin
      if (last_waiting && (!rd_valid || rd_entry !== last_entry)) begin
        $display("ERROR: output changed while waiting at %0t", $time);
        errors++;
      end
      last_waiting <= rd_valid & ~rd_ready;
      last_entry <= rd_entry;
      if (rd_valid && rd_ready) begin
        if (expected.size() == 0 || rd_entry !== expected[0]) begin
          $display("ERROR: entry %0d reads %h", read, rd_entry[31:0]);
          errors++;
        end else begin
          void'(expected.pop_front());
        end
        read++;
      end
      rd_ready <= ($urandom_range(99) < read_percent);
    end
  end

  // Run phases of different load
  task automatic phase(input int write_load, input int read_load, input int cycles, input string name);
    write_percent = write_load;
    read_percent = read_load;
    repeat (cycles) @(posedge gclk);
    $display("tb_header_queue: %s, %0d written, %0d read, at most %0d held, %0d errors",
             name, written, read, most_stored, errors);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(posedge gclk);
    rst_n = 1'b1;
    phase(50, 50, 3000, "balanced");
    phase(90, 10, 3000, "filling");
    if (most_stored < 65) begin
      $display("ERROR: the queue never held 65 entries");
      errors++;
    end
    phase(30, 90, 3000, "draining");
    phase(100, 100, 2000, "both every cycle");
    phase(0, 100, 500, "empty");
    if (expected.size() != 0 || rd_valid) begin
      $display("ERROR: %0d entries left after draining", expected.size());
      errors++;
    end
    $display("tb_header_queue: %0d written, %0d read, %0d errors", written, read, errors);
    if (errors == 0) begin
      $display("tb_header_queue: PASS");
    end else begin
      $display("tb_header_queue: FAIL");
    end
    $finish;
  end

endmodule
