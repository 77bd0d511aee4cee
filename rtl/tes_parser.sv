// Input stream parser

module tes_parser
  import tes_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  input  logic flush,
  input  logic beat_valid,
  input  logic [255:0] beat_data,
  output logic beat_ready,
  output logic alloc_valid,
  output logic [6:0] alloc_groups,
  input  logic alloc_ready,
  input  logic [7:0] alloc_base,
  output logic abandon,
  output logic fill_valid,
  output logic [7:0] fill_group,
  output logic [255:0] fill_data,
  input  logic fill_ready,
  output logic hdr_valid,
  output header_entry_t hdr_entry,
  input  logic hdr_ready
);

  // Held beat
  logic held;
  logic [255:0] beat;
  logic [1:0] kind;
  logic [127:0] low_point;
  logic [127:0] high_point;
  logic take;

  // Configuration
  logic configured;
  logic [1:0] config_mode;
  logic config_quad;
  logic [2:0] config_attr_last;

  // Patch in progress
  logic in_patch;
  logic culled;
  logic holding;
  logic [2:0] pair;
  logic [2:0] attribute;
  logic [2:0] last_pair;
  logic [2:0] pair_next;
  logic quad_next;
  logic last_beat;
  logic [5:0][31:0] factor;
  logic [31:0] patch_id;
  logic patch_quad;
  logic [1:0] patch_mode;
  logic [2:0] patch_attr_last;
  logic [7:0] base;
  logic [7:0] group;
  logic [3:0] attr_count;

  // Header checks
  logic [3:0] factor_bad;
  logic domain_bad;
  logic header_culled;
  logic at_start;
  logic start_config;
  logic start_header;
  logic start_request;
  logic stalled;
  logic grant;
  logic fill_take;

  // Edge comparison
  logic [3:0][127:0] slot;
  logic [127:0] compare0_slot;
  logic [127:0] compare0_point;
  logic [127:0] compare1_slot;
  logic [127:0] compare1_point;
  logic [127:0] compare2_slot;
  logic select0_slot2;
  logic select0_low;
  logic select1_slot3;
  logic select1_high;
  logic select2_slot3;
  logic compare0_less;
  logic compare0_equal;
  logic compare1_less;
  logic compare1_equal;
  logic compare2_less;
  logic compare2_equal;
  logic [3:0] corner_differ;
  logic [3:0] corner_end_smaller;
  logic [3:0] inner_differ;
  logic [3:0] inner_end_smaller;
  logic [3:0] decided;
  logic [3:0] canon;
  logic [3:0] decided_next;
  logic [3:0] canon_next;
  logic [3:0] position_decided;
  logic [3:0] position_canon;
  logic [3:0] position_decided_next;
  logic [3:0] position_canon_next;
  logic [3:0] edge_used;
  logic attribute_done;
  logic position_done;
  logic finish;

  // Split the held beat
  assign kind = beat[255:254];
  assign low_point = beat[127:0];
  assign high_point = beat[255:128];

  // Check the outer factors the configured domain uses
  // A denormal factor counts as zero, as every floating-point input does.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      factor_bad[k] = beat[32 * k + 31]
                    | (beat[32 * k + 30 -: 8] == 8'h00)
                    | ((beat[32 * k + 30 -: 8] == 8'hFF) & (beat[32 * k +: 23] != 23'd0));
    end
  end

  assign domain_bad = (beat[253] != config_quad);
  assign header_culled = domain_bad | (|factor_bad[2:0]) | (config_quad & factor_bad[3]);

  // Classify the beat at a packet start
  // A finished patch whose entry cannot be written yet stops the parser, so that the next
  // header never overwrites the patch fields or holds a second grant.
  assign stalled = finish & ~hdr_ready;
  assign at_start = held & ~in_patch & ~stalled & ~flush;
  assign start_config = at_start & (kind == KIND_CONFIG);
  assign start_header = at_start & configured & (kind == KIND_HEADER);
  assign start_request = start_header & ~header_culled;

  // Request storage at the header
  assign alloc_valid = start_request;
  assign attr_count = {1'b0, config_attr_last} + 4'd1;
  assign alloc_groups = config_quad ? {attr_count, 3'b000} : {1'b0, attr_count, 2'b00} + {3'b000, attr_count};
  assign grant = start_request & alloc_ready;

  // Forward control-point beats of a kept patch
  assign fill_valid = held & in_patch & ~culled & ~stalled & ~flush;
  assign fill_group = group;
  assign fill_data = beat;
  assign fill_take = fill_valid & fill_ready;

  // Take the held beat
  always_comb begin
    take = 1'b0;
    if (at_start) begin
      if (kind == KIND_HEADER && configured && !header_culled) begin
        take = alloc_ready;
      end else begin
        take = 1'b1;
      end
    end else if (held && in_patch && !stalled && !flush) begin
      take = culled | fill_ready;
    end
  end

  assign beat_ready = ~held | take;

  always_ff @(posedge gclk) begin
    if (!rst_n || flush) begin
      held <= 1'b0;
    end else if (beat_ready) begin
      held <= beat_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_ready && beat_valid) begin
      beat <= beat_data;
    end
  end

  // Apply configuration packets
  always_ff @(posedge gclk) begin
    if (!rst_n || flush) begin
      configured <= 1'b0;
      config_mode <= MODE_INTEGER;
      config_quad <= 1'b0;
      config_attr_last <= 3'd0;
    end else if (start_config) begin
      configured <= 1'b1;
      config_mode <= beat[1:0];
      config_quad <= beat[2];
      config_attr_last <= beat[6:4];
    end
  end

  // Count the control-point beats
  assign last_pair = patch_quad ? 3'd7 : 3'd4;
  assign last_beat = (pair == last_pair) & (attribute == patch_attr_last);

  always_ff @(posedge gclk) begin
    if (!rst_n || flush) begin
      in_patch <= 1'b0;
      culled <= 1'b0;
      pair <= 3'd0;
      attribute <= 3'd0;
    end else if (start_header && take) begin
      in_patch <= 1'b1;
      culled <= header_culled;
      pair <= 3'd0;
      attribute <= 3'd0;
    end else if (in_patch && take) begin
      if (pair == last_pair) begin
        pair <= 3'd0;
        attribute <= attribute + 3'd1;
      end else begin
        pair <= pair + 3'd1;
      end
      if (last_beat) begin
        in_patch <= 1'b0;
      end
    end
  end

  // Keep the patch fields from its header
  always_ff @(posedge gclk) begin
    if (start_header && take) begin
      factor <= beat[191:0];
      patch_id <= beat[223:192];
      patch_quad <= config_quad;
      patch_mode <= config_mode;
      patch_attr_last <= config_attr_last;
    end
    if (grant) begin
      base <= alloc_base;
    end
  end

  // Step the fill group, modulo the 256 groups
  always_ff @(posedge gclk) begin
    if (grant) begin
      group <= alloc_base;
    end else if (fill_take) begin
      group <= group + 8'd1;
    end
  end

  // Track the granted storage until its entry is written
  always_ff @(posedge gclk) begin
    if (!rst_n || flush) begin
      holding <= 1'b0;
    end else if (grant) begin
      holding <= 1'b1;
    end else if (hdr_valid && hdr_ready) begin
      holding <= 1'b0;
    end
  end

  // Give the storage back on a flush
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      abandon <= 1'b0;
    end else begin
      abandon <= flush & holding;
    end
  end

  // Keep the control points that are compared later
  always_ff @(posedge gclk) begin
    if (fill_take) begin
      case (pair)
        3'd0: begin
          slot[0] <= low_point;
          slot[1] <= high_point;
        end
        3'd1: begin
          slot[2] <= high_point;
        end
        3'd2: begin
          slot[3] <= low_point;
        end
        3'd3: begin
          slot[1] <= patch_quad ? high_point : low_point;
        end
        3'd6: begin
          slot[3] <= low_point;
          slot[1] <= high_point;
        end
        default: begin
        end
      endcase
    end
  end

  // Decode the compared pairs a cycle ahead
  // The selects fan out to 128 bits each, so they come straight from registers.
  always_comb begin
    pair_next = pair;
    quad_next = patch_quad;
    if (start_header && take) begin
      pair_next = 3'd0;
      quad_next = config_quad;
    end else if (in_patch && take) begin
      pair_next = (pair == last_pair) ? 3'd0 : pair + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    select0_slot2 <= quad_next ? (pair_next == 3'd7) : (pair_next == 3'd4);
    select0_low <= quad_next & (pair_next == 3'd6);
    select1_slot3 <= quad_next ? (pair_next == 3'd4) : (pair_next == 3'd3);
    select1_high <= quad_next ? (pair_next == 3'd5) : (pair_next == 3'd3);
    select2_slot3 <= quad_next;
  end

  // Select the compared pairs
  assign compare0_slot = select0_slot2 ? slot[2] : slot[0];
  assign compare0_point = select0_low ? low_point : high_point;
  assign compare1_slot = select1_slot3 ? slot[3] : slot[1];
  assign compare1_point = select1_high ? high_point : low_point;
  assign compare2_slot = select2_slot3 ? slot[3] : slot[0];

  // Compare as unsigned 128-bit numbers
  assign compare0_less = (compare0_slot < compare0_point);
  assign compare0_equal = (compare0_slot == compare0_point);
  assign compare1_less = (compare1_slot < compare1_point);
  assign compare1_equal = (compare1_slot == compare1_point);
  assign compare2_less = (compare2_slot < high_point);
  assign compare2_equal = (compare2_slot == high_point);

  // Record each edge's corner and inner results
  // A result names the end whose value is smaller. When the start lies in the slot the end is
  // smaller if the slot is greater, and when the start lies in the beat if the slot is less.
  always_ff @(posedge gclk) begin
    if (fill_take) begin
      if (patch_quad) begin
        case (pair)
          3'd1: begin
            corner_differ[0] <= ~compare0_equal;
            corner_end_smaller[0] <= ~compare0_less & ~compare0_equal;
            inner_differ[0] <= ~compare1_equal;
            inner_end_smaller[0] <= ~compare1_less & ~compare1_equal;
          end
          3'd4: begin
            inner_differ[3] <= ~compare1_equal;
            inner_end_smaller[3] <= compare1_less;
          end
          3'd5: begin
            inner_differ[1] <= ~compare1_equal;
            inner_end_smaller[1] <= ~compare1_less & ~compare1_equal;
          end
          3'd6: begin
            corner_differ[3] <= ~compare0_equal;
            corner_end_smaller[3] <= compare0_less;
          end
          3'd7: begin
            corner_differ[1] <= ~compare0_equal;
            corner_end_smaller[1] <= ~compare0_less & ~compare0_equal;
            inner_differ[2] <= ~compare1_equal;
            inner_end_smaller[2] <= compare1_less;
            corner_differ[2] <= ~compare2_equal;
            corner_end_smaller[2] <= compare2_less;
          end
          default: begin
          end
        endcase
      end else begin
        case (pair)
          3'd1: begin
            corner_differ[0] <= ~compare0_equal;
            corner_end_smaller[0] <= ~compare0_less & ~compare0_equal;
            inner_differ[0] <= ~compare1_equal;
            inner_end_smaller[0] <= ~compare1_less & ~compare1_equal;
          end
          3'd3: begin
            inner_differ[2] <= ~compare1_equal;
            inner_end_smaller[2] <= compare1_less;
          end
          3'd4: begin
            corner_differ[1] <= ~compare0_equal;
            corner_end_smaller[1] <= ~compare0_less & ~compare0_equal;
            inner_differ[1] <= ~compare1_equal;
            inner_end_smaller[1] <= ~compare1_less & ~compare1_equal;
            corner_differ[2] <= ~compare2_equal;
            corner_end_smaller[2] <= compare2_less;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Fold an attribute into the edge decisions, corners before the inner pair
  assign edge_used = patch_quad ? 4'b1111 : 4'b0111;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      decided_next[e] = decided[e];
      canon_next[e] = canon[e];
      if (!decided[e] && edge_used[e]) begin
        if (corner_differ[e]) begin
          decided_next[e] = 1'b1;
          canon_next[e] = corner_end_smaller[e];
        end else if (inner_differ[e]) begin
          decided_next[e] = 1'b1;
          canon_next[e] = inner_end_smaller[e];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || flush) begin
      attribute_done <= 1'b0;
      position_done <= 1'b0;
      finish <= 1'b0;
    end else begin
      attribute_done <= fill_take & (pair == last_pair);
      position_done <= fill_take & (pair == last_pair) & (attribute == 3'd0);
      if (fill_take && last_beat) begin
        finish <= 1'b1;
      end else if (hdr_ready) begin
        finish <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start_header && take) begin
      decided <= 4'd0;
      canon <= 4'd0;
    end else if (attribute_done) begin
      decided <= decided_next;
      canon <= canon_next;
    end
  end

  // Keep attribute 0's decision for the position, so that later attributes never reorder its sum
  assign position_decided_next = position_done ? decided_next : position_decided;
  assign position_canon_next = position_done ? canon_next : position_canon;

  always_ff @(posedge gclk) begin
    if (position_done) begin
      position_decided <= decided_next;
      position_canon <= canon_next;
    end
  end

  // Write the entry after the last control-point beat
  assign hdr_valid = finish & ~flush;

  always_comb begin
    hdr_entry.spare = '0;
    hdr_entry.position_symmetric = edge_used & ~position_decided_next;
    hdr_entry.position_canon_end = position_decided_next & position_canon_next;
    hdr_entry.symmetric = edge_used & ~decided_next;
    hdr_entry.canon_end = decided_next & canon_next;
    hdr_entry.base = base;
    hdr_entry.attr_last = patch_attr_last;
    hdr_entry.quad = patch_quad;
    hdr_entry.mode = patch_mode;
    hdr_entry.patch_id = patch_id;
    hdr_entry.factor = factor;
  end

endmodule
