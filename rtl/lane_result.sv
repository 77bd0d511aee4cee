// Lane result queue and chain insertion

module lane_result
  import tes_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic alloc_valid,
  input  logic [2:0] alloc_attribute,
  input  logic [2:0] alloc_attr_last,
  input  point_cmd_t alloc_cmd,
  output logic space_ok,

  input  logic sum_valid,
  input  logic [31:0] sum,

  input  logic result_in_valid,
  input  logic [7:0] result_in_slot,
  input  logic result_in_high,
  input  logic [127:0] result_in_data,
  output logic result_out_valid,
  output logic [7:0] result_out_slot,
  output logic result_out_high,
  output logic [127:0] result_out_data
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [7:0] slot;
    logic high;
  } entry_tag_t;

  // Queue pointers, the read side one-hot
  logic [3:0] tail;
  logic [3:0] head;
  logic [DEPTH-1:0] head_select;
  logic [3:0] count;
  logic insert;

  assign count = tail - head;

  // Place the attribute and its companion half-beats
  logic alloc_header;
  logic alloc_zero;
  logic [3:0] alloc_second;

  assign alloc_header = (alloc_attribute == 3'd0);
  assign alloc_zero = (alloc_attribute == alloc_attr_last) && alloc_attr_last[0];
  assign alloc_second = tail + 4'd1;

  // Register the allocation with the entries it writes, so that entry enables come from flops
  logic start;
  logic two_entries;
  logic [DEPTH-1:0] write_header;
  logic [DEPTH-1:0] write_attribute;
  logic [DEPTH-1:0] write_zero;
  logic [2:0] attribute_entry;
  logic [7:0] point_slot;
  logic [7:0] attribute_slot;
  logic attribute_high;
  logic [127:0] header_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      write_header <= '0;
      write_attribute <= '0;
      write_zero <= '0;
    end else begin
      start <= alloc_valid;
      for (int i = 0; i < DEPTH; i++) begin
        write_header[i] <= alloc_valid && alloc_header && (tail[2:0] == 3'(i));
        write_attribute[i] <= alloc_valid && (alloc_header ? (alloc_second[2:0] == 3'(i)) : (tail[2:0] == 3'(i)));
        write_zero[i] <= alloc_valid && alloc_zero && (alloc_second[2:0] == 3'(i));
      end
    end
  end

  // Capture the allocation's fields every cycle, since they are used only in the cycle after it
  always_ff @(posedge clk) begin
    two_entries <= alloc_header || alloc_zero;
    attribute_entry <= alloc_header ? alloc_second[2:0] : tail[2:0];
    point_slot <= alloc_cmd.slot;

    // Place attribute a in beat (a + 1) / 2, in the high half for even a above zero
    attribute_slot <= alloc_cmd.slot + {5'd0, 3'((4'(alloc_attribute) + 4'd1) >> 1)};
    attribute_high <= (alloc_attribute != 3'd0) && !alloc_attribute[0];

    header_data <= {43'd0,
                    alloc_cmd.point.last,
                    alloc_cmd.point.quad,
                    alloc_cmd.point.on_edge,
                    alloc_cmd.point.v,
                    alloc_cmd.point.u,
                    alloc_cmd.point.point_index,
                    alloc_cmd.point.patch_id};
  end

  // Attribute entries waiting for their sums
  logic [DEPTH-1:0][2:0] pending;
  logic [3:0] pending_tail;
  logic [3:0] pending_head;
  logic [1:0] component;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_tail <= 4'd0;
      pending_head <= 4'd0;
      component <= 2'd0;
    end else begin
      if (start) begin
        pending[pending_tail[2:0]] <= attribute_entry;
        pending_tail <= pending_tail + 4'd1;
      end
      if (sum_valid) begin
        component <= component + 2'd1;
      end
      if (sum_valid && (component == 2'd3)) begin
        pending_head <= pending_head + 4'd1;
      end
    end
  end

  // Register each sum with its entry and component, decoded
  logic sum_write;
  logic [31:0] sum_held;
  logic [DEPTH-1:0] sum_target;
  logic [3:0] sum_component;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_write <= 1'b0;
    end else begin
      sum_write <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      sum_held <= sum;
      for (int i = 0; i < DEPTH; i++) begin
        sum_target[i] <= (pending[pending_head[2:0]] == 3'(i));
      end
      for (int c = 0; c < 4; c++) begin
        sum_component[c] <= (component == 2'(c));
      end
    end
  end

  // Entries
  logic [DEPTH-1:0][127:0] entry_data;
  entry_tag_t [DEPTH-1:0] entry_tag;
  logic [DEPTH-1:0] entry_complete;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic take_header;
    logic take_attribute;
    logic take_zero;
    logic take_sum;
    logic leave;
    logic entry_clk;
    logic [127:0] data;
    entry_tag_t tag;
    logic complete;

    assign take_header = write_header[i];
    assign take_attribute = write_attribute[i];
    assign take_zero = write_zero[i];
    assign take_sum = sum_write && sum_target[i];
    assign leave = insert && head_select[i];

    tes_clock_gate u_entry_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(take_header || take_attribute || take_zero || take_sum || leave),
      .test_en(test_en),
      .gated_clk(entry_clk)
    );

    // Write the header or zero half whole, the attribute tag first and its sum later
    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        complete <= 1'b0;
      end else if (take_header) begin
        data <= header_data;
        tag.slot <= point_slot;
        tag.high <= 1'b1;
        complete <= 1'b1;
      end else if (take_zero) begin
        data <= 128'd0;
        tag.slot <= attribute_slot;
        tag.high <= 1'b1;
        complete <= 1'b1;
      end else if (take_attribute) begin
        tag.slot <= attribute_slot;
        tag.high <= attribute_high;
        complete <= 1'b0;
      end else if (take_sum) begin
        for (int c = 0; c < 4; c++) begin
          if (sum_component[c]) begin
            data[32 * c +: 32] <= sum_held;
          end
        end
        complete <= sum_component[3];
      end else if (leave) begin
        complete <= 1'b0;
      end
    end

    assign entry_data[i] = data;
    assign entry_tag[i] = tag;
    assign entry_complete[i] = complete;
  end

  // Read the head entry through an AND-OR mux
  logic [127:0] head_data;
  entry_tag_t head_tag;
  logic head_complete;

  always_comb begin
    head_data = '0;
    head_tag = '0;
    head_complete = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry_data[i] & {128{head_select[i]}});
      head_tag = head_tag | (entry_tag[i] & {$bits(entry_tag_t){head_select[i]}});
      head_complete = head_complete | (entry_complete[i] & head_select[i]);
    end
  end

  // Insert the oldest complete half-beat into an empty chain slot
  assign insert = !result_in_valid && head_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 4'd0;
      head <= 4'd0;
      head_select <= DEPTH'(1);
      space_ok <= 1'b0;
    end else begin
      if (start) begin
        tail <= tail + (two_entries ? 4'd2 : 4'd1);
      end
      if (insert) begin
        head <= head + 4'd1;
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
      space_ok <= (count <= 4'(DEPTH - 2));
    end
  end

  // Result chain register.
  // A 2:1 mux on each bit, selected by result_in_valid, is the only logic between result_in and
  // this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_out_valid <= 1'b0;
    end else begin
      result_out_valid <= result_in_valid || insert;
    end
  end

  always_ff @(posedge clk) begin
    if (result_in_valid) begin
      result_out_slot <= result_in_slot;
      result_out_high <= result_in_high;
      result_out_data <= result_in_data;
    end else begin
      result_out_slot <= head_tag.slot;
      result_out_high <= head_tag.high;
      result_out_data <= head_data;
    end
  end

endmodule
