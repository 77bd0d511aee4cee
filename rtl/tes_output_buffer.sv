// In-order output buffer

module tes_output_buffer
  import tes_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic result_valid,
  input  logic [7:0] result_slot,
  input  logic result_high,
  input  logic [127:0] result_data,
  output logic out_valid,
  output logic [255:0] out_data,
  input  logic out_ready,
  output logic slot_free
);

  localparam int FLAG_GROUPS = 8;
  localparam int GROUP_SLOTS = OUT_SLOTS / FLAG_GROUPS;
  localparam int QUEUE_DEPTH = 3;

  logic test_enable;

  // Result chain input
  logic capture_clock;
  logic write_valid;
  logic write_high;
  logic [7:0] write_slot;
  logic [127:0] write_data;

  // Valid flags
  logic [OUT_SLOTS-1:0] low_valid;
  logic [OUT_SLOTS-1:0] high_valid;
  logic [OUT_SLOTS-1:0] set_low;
  logic [OUT_SLOTS-1:0] set_high;
  logic [OUT_SLOTS-1:0] clear_slot;
  logic [FLAG_GROUPS-1:0] flag_enable;
  logic [FLAG_GROUPS-1:0] flag_clock;

  // Read side
  logic [7:0] read_pointer;
  logic [7:0] read_pointer_after;
  logic [OUT_SLOTS-1:0] beat_valid;
  logic [7:0] head_pointer;
  logic head_ready;
  logic head_next;
  logic queue_space;
  logic issue;
  logic read_pending;
  logic [255:0] read_data;

  // Output queue
  logic [255:0] queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_clock;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [1:0] queue_count;
  logic load;
  logic pop;

  assign test_enable = scan_en | test_mode;

  // Register the result chain
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= result_valid;
    end
  end

  tes_clock_gate u_capture_gate (
    .clk(gclk),
    .rst_n(rst_n),
    .enable(result_valid),
    .test_en(test_enable),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    write_slot <= result_slot;
    write_high <= result_high;
    write_data <= result_data;
  end

  // Decode flag updates
  always_comb begin
    for (int slot = 0; slot < OUT_SLOTS; slot++) begin
      set_low[slot] = write_valid & ~write_high & (write_slot == 8'(slot));
      set_high[slot] = write_valid & write_high & (write_slot == 8'(slot));
      clear_slot[slot] = issue & (read_pointer == 8'(slot));
    end
  end

  // Keep the flags in gated groups
  for (genvar group = 0; group < FLAG_GROUPS; group++) begin : g_flag_group
    logic [GROUP_SLOTS-1:0] low_flags;
    logic [GROUP_SLOTS-1:0] high_flags;

    assign flag_enable[group] = (write_valid & (write_slot[7:5] == 3'(group)))
                              | (issue & (read_pointer[7:5] == 3'(group)));

    tes_clock_gate u_flag_gate (
      .clk(gclk),
      .rst_n(rst_n),
      .enable(flag_enable[group]),
      .test_en(test_enable),
      .gated_clk(flag_clock[group])
    );

    always_ff @(posedge flag_clock[group]) begin
      if (!rst_n) begin
        low_flags <= '0;
        high_flags <= '0;
      end else begin
        low_flags <= (low_flags | set_low[group*GROUP_SLOTS +: GROUP_SLOTS])
                   & ~clear_slot[group*GROUP_SLOTS +: GROUP_SLOTS];
        high_flags <= (high_flags | set_high[group*GROUP_SLOTS +: GROUP_SLOTS])
                    & ~clear_slot[group*GROUP_SLOTS +: GROUP_SLOTS];
      end
    end

    assign low_valid[group*GROUP_SLOTS +: GROUP_SLOTS] = low_flags;
    assign high_valid[group*GROUP_SLOTS +: GROUP_SLOTS] = high_flags;
  end

  // Read the head beat when both halves are in, no write is due and the queue has room
  assign queue_space = (3'(queue_count) + 3'(read_pending)) < 3'(QUEUE_DEPTH);
  assign issue = head_ready & ~write_valid & queue_space;

  // Look up the head one cycle ahead, at the pointer it will have
  // A half written in this cycle shows one cycle later, which costs latency but no throughput.
  assign beat_valid = low_valid & high_valid;
  assign head_pointer = issue ? read_pointer_after : read_pointer;
  assign head_next = beat_valid[head_pointer];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
      read_pointer_after <= 8'd1;
      head_ready <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      head_ready <= head_next;
      read_pending <= issue;
      if (issue) begin
        read_pointer <= read_pointer_after;
        read_pointer_after <= read_pointer_after + 8'd1;
      end
    end
  end

  // Beat store
  tes_out_ram u_out_ram (
    .clk(gclk),
    .rst_n(rst_n),
    .test_en(test_enable),
    .read_en(issue),
    .read_address(read_pointer),
    .read_data(read_data),
    .write_en(write_valid),
    .write_high(write_high),
    .write_address(write_slot),
    .write_data(write_data)
  );

  // Catch each read beat in the queue
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_entry
    logic [255:0] beat;

    tes_clock_gate u_queue_gate (
      .clk(gclk),
      .rst_n(rst_n),
      .enable(read_pending & (queue_write == 2'(entry))),
      .test_en(test_enable),
      .gated_clk(queue_clock[entry])
    );

    always_ff @(posedge queue_clock[entry]) begin
      beat <= read_data;
    end

    assign queue[entry] = beat;
  end

  // Move the queue head into the port register when it is empty or taken
  // out_ready only enables registers, because the port must both hold a refused beat and
  // give a new one in the cycle after a transfer.
  assign load = out_ready | ~out_valid;
  assign pop = load & (queue_count != 2'd0);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 2'd0;
      out_valid <= 1'b0;
      slot_free <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(read_pending) - 2'(pop);
      if (read_pending) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      if (load) begin
        out_valid <= (queue_count != 2'd0);
      end
      slot_free <= out_valid & out_ready;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      out_data <= queue[queue_read];
    end
  end

endmodule
