// Lane storage and point distributor

module tes_distributor
  import tes_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  input  logic alloc_valid,
  input  logic [6:0] alloc_groups,
  output logic alloc_ready,
  output logic [7:0] alloc_base,
  input  logic abandon,
  input  logic fill_valid,
  input  logic [7:0] fill_group,
  input  logic [255:0] fill_data,
  output logic fill_ready,
  input  logic point_valid,
  input  point_t point,
  output logic point_ready,
  output logic spine_fill_valid,
  output logic [7:0] spine_fill_group,
  output logic [255:0] spine_fill_data,
  output logic spine_cmd_valid,
  output logic [POINT_CMD_BITS-1:0] spine_cmd,
  input  logic [3:0][3:0] credit_fill,
  input  logic [3:0] credit_point,
  input  logic slot_free
);

  localparam int RECORD_DEPTH = 8;
  localparam int MAX_POINT_SLOTS = 5;

  typedef struct packed {
    logic [LANES-1:0][7:0] sent;
    logic [6:0] groups;
  } free_record_t;

  // Storage state
  logic [7:0] write_group;
  logic [8:0] free_groups;
  logic pending;
  logic [7:0] pending_base;
  logic [6:0] pending_groups;
  logic grant;
  logic rollback;
  logic [8:0] free_kept;
  logic [8:0] free_after_grant;
  logic [8:0] returned_groups;
  logic [8:0] returned_groups_next;

  // Free records
  free_record_t records [RECORD_DEPTH];
  logic [2:0] record_write;
  logic [2:0] record_read;
  logic [3:0] record_count;
  logic [3:0] record_count_next;
  logic record_push;
  logic record_pop;
  logic head_done;
  logic [6:0] head_groups;
  free_record_t head_record;
  free_record_t new_record;
  logic [LANES-1:0][7:0] lane_lead;
  logic [LANES-1:0] lane_caught_up;

  // Lane progress
  logic [LANES-1:0][7:0] sent_points;
  logic [LANES-1:0][7:0] sent_points_next;
  logic [LANES-1:0][7:0] done_points;
  logic [LANES-1:0][7:0] done_points_next;
  logic [LANES-1:0] sent_to_lane;
  logic [LANES-1:0][2:0] point_credits;
  logic [LANES-1:0][2:0] point_credits_next;

  // Point issue state
  logic send;
  logic [1:0] next_lane;
  logic [1:0] next_lane_after;
  logic [7:0] next_slot;
  logic [8:0] free_slots;
  logic [8:0] free_slots_next;
  logic slots_enough;
  logic [3:0] attribute_count;
  logic [2:0] point_slots;
  logic [3:0] base_groups;
  logic [6:0] patch_groups;

  // Fill state
  logic fill_take;
  logic [LANES-1:0][3:0][2:0] fill_credits;
  logic [LANES-1:0][3:0][2:0] fill_credits_next;
  logic [LANES-1:0][3:0] bank_has_credit;

  // Grant when the request fits, never in an abandon cycle
  assign alloc_ready = ({2'b00, alloc_groups} <= free_groups) & ~abandon;
  assign alloc_base = write_group;
  assign grant = alloc_valid & alloc_ready;
  assign rollback = abandon & pending;

  // Sum the storage changes, counting returns one cycle late
  // Both sums are formed ahead of the grant so that it only selects one.
  assign free_kept = free_groups + returned_groups;
  assign free_after_grant = free_groups + returned_groups - {2'b00, alloc_groups};
  assign returned_groups_next = (record_pop ? {2'b00, head_groups} : 9'd0)
                              + (rollback ? {2'b00, pending_groups} : 9'd0);

  // Track the circular allocation
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_group <= 8'd0;
      free_groups <= 9'(GROUPS);
      returned_groups <= 9'd0;
      pending <= 1'b0;
      pending_base <= 8'd0;
      pending_groups <= 7'd0;
    end else begin
      free_groups <= grant ? free_after_grant : free_kept;
      returned_groups <= returned_groups_next;
      if (rollback) begin
        write_group <= pending_base;
        pending <= 1'b0;
      end else if (grant) begin
        write_group <= write_group + 8'(alloc_groups);
        pending <= 1'b1;
        pending_base <= write_group;
        pending_groups <= alloc_groups;
      end
    end
  end

  // Forward a fill beat when every bank of every lane has a credit
  assign fill_take = fill_valid & fill_ready;

  // Count fill credits per lane and bank
  // The ready flag looks only at the old count, a return and the take, to keep it shallow.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fill_lane
    for (genvar bank = 0; bank < 4; bank++) begin : g_fill_bank
      assign fill_credits_next[lane][bank] = fill_credits[lane][bank]
                                           - 3'(fill_take)
                                           + 3'(credit_fill[lane][bank]);
      assign bank_has_credit[lane][bank] = credit_fill[lane][bank]
                                         | (fill_credits[lane][bank] >= 3'd2)
                                         | (~fill_take & (fill_credits[lane][bank] != 3'd0));
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fill_credits <= {(LANES * 4){3'(FILL_CREDITS)}};
      fill_ready <= 1'b0;
    end else begin
      fill_credits <= fill_credits_next;
      fill_ready <= &bank_has_credit;
    end
  end

  // Drive the spine fill fields
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      spine_fill_valid <= 1'b0;
    end else begin
      spine_fill_valid <= fill_take;
    end
  end

  always_ff @(posedge gclk) begin
    if (fill_take) begin
      spine_fill_group <= fill_group;
      spine_fill_data <= fill_data;
    end
  end

  // Size the point and its patch
  assign attribute_count = {1'b0, point.attr_last} + 4'd1;
  assign point_slots = 3'd1 + attribute_count[3:1];
  assign base_groups = point.quad ? 4'd8 : 4'd5;
  assign patch_groups = 7'(base_groups * attribute_count);

  // Send the point to the next lane in turn
  assign send = point_valid & point_ready;
  assign next_lane_after = send ? next_lane + 2'd1 : next_lane;

  // Count points sent to and done by each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_point_lane
    assign sent_to_lane[lane] = send & (next_lane == 2'(lane));
    assign sent_points_next[lane] = sent_points[lane] + 8'(sent_to_lane[lane]);
    assign done_points_next[lane] = done_points[lane] + 8'(credit_point[lane]);
    assign point_credits_next[lane] = point_credits[lane]
                                    - 3'(sent_to_lane[lane])
                                    + 3'(credit_point[lane]);
  end

  // Count free output slots
  assign free_slots_next = free_slots - (send ? 9'(point_slots) : 9'd0) + 9'(slot_free);

  // Judge the slots from the count before this cycle's send, with room for two points after one
  assign slots_enough = send ? (free_slots >= 9'(2 * MAX_POINT_SLOTS))
                             : (free_slots >= 9'(MAX_POINT_SLOTS));

  // Update the issue state and its ready flag
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      next_lane <= 2'd0;
      next_slot <= 8'd0;
      free_slots <= 9'(OUT_SLOTS);
      sent_points <= '0;
      done_points <= '0;
      point_ready <= 1'b0;
      point_credits <= {LANES{3'(POINT_CREDITS)}};
    end else begin
      next_lane <= next_lane_after;
      free_slots <= free_slots_next;
      sent_points <= sent_points_next;
      point_credits <= point_credits_next;
      if (send) begin
        next_slot <= next_slot + 8'(point_slots);
      end
      done_points <= done_points_next;
      point_ready <= (point_credits_next[next_lane_after] != 3'd0)
                   & slots_enough
                   & (record_count_next < 4'(RECORD_DEPTH));
    end
  end

  // Drive the spine point command
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      spine_cmd_valid <= 1'b0;
    end else begin
      spine_cmd_valid <= send;
    end
  end

  always_ff @(posedge gclk) begin
    if (send) begin
      spine_cmd <= {next_lane, next_slot, point};
    end
  end

  // Record each lane's count when a patch's last point leaves
  assign record_push = send & point.last;
  assign new_record.sent = sent_points_next;
  assign new_record.groups = patch_groups;

  // Free the oldest patch once every lane has caught up with its record
  // The counts wrap, so a lane has caught up when done minus recorded is not negative.
  assign head_record = records[record_read];
  for (genvar lane = 0; lane < LANES; lane++) begin : g_record_lane
    assign lane_lead[lane] = done_points[lane] - head_record.sent[lane];
    assign lane_caught_up[lane] = ~lane_lead[lane][7];
  end

  // Judge the head a cycle ahead, which is safe because done counts only grow
  // The cycle after a pop is skipped so that the new head is judged before it leaves.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      head_done <= 1'b0;
    end else begin
      head_done <= (record_count != 4'd0) & (&lane_caught_up) & ~record_pop;
    end
  end

  always_ff @(posedge gclk) begin
    head_groups <= head_record.groups;
  end

  assign record_pop = head_done;
  assign record_count_next = record_count + 4'(record_push) - 4'(record_pop);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      record_write <= 3'd0;
      record_read <= 3'd0;
      record_count <= 4'd0;
    end else begin
      record_count <= record_count_next;
      if (record_push) begin
        record_write <= record_write + 3'd1;
      end
      if (record_pop) begin
        record_read <= record_read + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (record_push) begin
      records[record_write] <= new_record;
    end
  end

endmodule
