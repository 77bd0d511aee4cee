// Domain point generator

module tes_domain_gen
  import tes_pkg::*;
(
  input  logic          gclk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  patch_params_t in_params,
  output logic          in_ready,
  output logic          out_valid,
  output point_t        out_point,
  input  logic          out_ready
);

  localparam logic [16:0] ONE = 17'h10000;
  localparam logic [16:0] HALF = 17'h08000;

  typedef enum logic [2:0] {
    IDLE,
    EDGE,
    INNER,
    DRAIN,
    RELEASE
  } phase_t;

  // Fields that change from point to point
  typedef struct packed {
    logic [16:0] u;
    logic [16:0] v;
    logic on_edge;
    logic [1:0] edge_id;
    logic position_reverse;
    logic reverse;
    logic [15:0] point_index;
    logic last;
  } place_t;

  // Patch state
  phase_t phase;
  logic [5:0][6:0] counts;
  logic [5:0][16:0] steps;
  logic [3:0] position_symmetric;
  logic [3:0] position_canon_end;
  logic [3:0] symmetric;
  logic [3:0] canon_end;
  logic has_inner;
  logic [1:0] side;
  logic [1:0] last_side;
  logic [15:0] point_index;

  // Walker along u, which also walks the outer edges
  logic [6:0] u_count;
  logic [16:0] u_step;
  logic [6:0] u_index;
  logic [6:0] u_last;
  logic [16:0] u_position;
  logic [16:0] u_mirror;

  // Walker along v for inner rows
  logic [6:0] v_count;
  logic [16:0] v_step;
  logic [6:0] v_index;
  logic [6:0] v_last;
  logic [16:0] v_position;
  logic [16:0] v_mirror;

  // Position t(1) of the inner factors
  logic [16:0] u_first;
  logic [16:0] v_first;

  // Next line of the u walker
  logic [6:0] line_count;
  logic [16:0] line_step;
  logic line_is_edge;
  logic [6:0] line_last;

  // Control
  logic start;
  logic walking;
  logic advance;
  logic step_point;
  logic line_end;
  logic row_end;
  logic final_point;

  // Output stage
  place_t incoming;
  place_t held;
  logic held_valid;
  logic [16:0] complement;

  // Middle position t(h) of a step table
  function automatic logic [16:0] middle(input logic odd, input logic [15:0] half_step);
    if (odd) begin
      middle = HALF - {1'b0, half_step};
    end else begin
      middle = HALF;
    end
  endfunction

  // Position t(1), where inner lines start
  function automatic logic [16:0] first_inner(input logic [6:0] count, input logic [16:0] step);
    if (count[6:1] > 6'd1) begin
      first_inner = step;
    end else begin
      first_inner = middle(count[0], step[16:1]);
    end
  endfunction

  // Position t(index + 1) from t(index)
  function automatic logic [16:0] next_position(
    input logic [6:0] count,
    input logic [16:0] step,
    input logic [6:0] index,
    input logic [16:0] position,
    input logic [16:0] mirror
  );
    logic [6:0] half;
    logic [6:0] after;

    half = {1'b0, count[6:1]};
    after = index + 7'd1;

    // Add L, except at the middle and at the first mirrored step, which take fixed values
    if (after == half) begin
      next_position = middle(count[0], step[16:1]);
    end else if (count[0] && after == half + 7'd1) begin
      next_position = HALF + {1'b0, step[16:1]};
    end else if (after == half + 7'd1 + {6'd0, count[0]}) begin
      next_position = mirror;
    end else begin
      next_position = position + step;
    end
  endfunction

  // Unpack the parameters, which stay steady until the patch is released
  assign counts = in_params.count;
  assign steps = in_params.step;
  assign position_symmetric = in_params.position_symmetric;
  assign position_canon_end = in_params.position_canon_end;
  assign symmetric = in_params.symmetric;
  assign canon_end = in_params.canon_end;
  assign last_side = in_params.quad ? 2'd3 : 2'd2;

  // Find whether the patch has inner points
  always_comb begin
    if (in_params.quad) begin
      has_inner = counts[4] > 7'd1 && counts[5] > 7'd1;
    end else begin
      has_inner = counts[3] > 7'd2;
    end
  end

  // Handshakes
  assign start = phase == IDLE && in_valid;
  assign walking = phase == EDGE || phase == INNER;
  assign advance = !held_valid || out_ready;
  assign step_point = walking && advance;
  assign in_ready = phase == RELEASE && rst_n;

  // Line and patch ends
  assign line_end = u_index == u_last;
  assign row_end = v_index == v_last;
  always_comb begin
    if (phase == INNER) begin
      final_point = line_end && row_end;
    end else begin
      final_point = line_end && side == last_side && !has_inner;
    end
  end

  // Sequence the patch; release it once its last point has left
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (in_valid) begin
            phase <= EDGE;
          end
        end
        EDGE, INNER: begin
          if (step_point && final_point) begin
            phase <= DRAIN;
          end else if (step_point && line_end && phase == EDGE && side == last_side) begin
            phase <= INNER;
          end
        end
        DRAIN: begin
          if (out_valid && out_ready && held.last) begin
            phase <= RELEASE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Track the edge
  always_ff @(posedge gclk) begin
    if (start) begin
      side <= 2'd0;
    end else if (step_point && line_end && phase == EDGE) begin
      side <= side + 2'd1;
    end
  end

  // Number the points
  always_ff @(posedge gclk) begin
    if (start) begin
      point_index <= 16'd0;
    end else if (step_point) begin
      point_index <= point_index + 16'd1;
    end
  end

  // Select the next line: first edge, next edge or an inner row
  always_comb begin
    if (phase == IDLE) begin
      line_count = counts[0];
      line_step = steps[0];
      line_is_edge = 1'b1;
    end else if (phase == EDGE && side != last_side) begin
      line_count = counts[side + 2'd1];
      line_step = steps[side + 2'd1];
      line_is_edge = 1'b1;
    end else if (in_params.quad) begin
      line_count = counts[4];
      line_step = steps[4];
      line_is_edge = 1'b0;
    end else begin
      line_count = counts[3];
      line_step = steps[3];
      line_is_edge = 1'b0;
    end
  end

  // Find the last index of the next line; triangle rows shrink by one
  always_comb begin
    if (line_is_edge || in_params.quad) begin
      line_last = line_count - 7'd1;
    end else if (phase == EDGE) begin
      line_last = line_count - 7'd2;
    end else begin
      line_last = u_last - 7'd1;
    end
  end

  // Walk u
  always_ff @(posedge gclk) begin
    if (start || (step_point && line_end)) begin
      u_count <= line_count;
      u_step <= line_step;
      u_last <= line_last;
      u_mirror <= ONE;
      if (line_is_edge) begin
        u_index <= 7'd0;
        u_position <= 17'd0;
      end else begin
        u_index <= 7'd1;
        u_position <= u_first;
      end
    end else if (step_point) begin
      u_index <= u_index + 7'd1;
      u_position <= next_position(u_count, u_step, u_index, u_position, u_mirror);
      if (u_index < {1'b0, u_count[6:1]}) begin
        u_mirror <= complement;
      end
    end
  end

  // Take the v factor straight from the parameters
  always_comb begin
    if (in_params.quad) begin
      v_count = counts[5];
      v_step = steps[5];
    end else begin
      v_count = counts[3];
      v_step = steps[3];
    end
  end

  // Precompute t(1) of the inner factors
  // The parameters are steady from the patch's start, so the value is ready long before the first inner point.
  always_ff @(posedge gclk) begin
    if (in_params.quad) begin
      u_first <= first_inner(counts[4], steps[4]);
    end else begin
      u_first <= first_inner(counts[3], steps[3]);
    end
    v_first <= first_inner(v_count, v_step);
  end

  // Walk v once per inner row, from the first row set up while the edges run
  always_ff @(posedge gclk) begin
    if (phase == EDGE) begin
      v_index <= 7'd1;
      v_mirror <= ONE;
      v_position <= v_first;
      if (in_params.quad) begin
        v_last <= v_count - 7'd1;
      end else begin
        v_last <= v_count - 7'd2;
      end
    end else if (step_point && line_end && phase == INNER) begin
      v_index <= v_index + 7'd1;
      v_position <= next_position(v_count, v_step, v_index, v_position, v_mirror);
      if (v_index < {1'b0, v_count[6:1]}) begin
        v_mirror <= ONE - v_position;
      end
    end
  end

  // Map the step position onto the domain
  assign complement = ONE - u_position;
  always_comb begin
    incoming.point_index = point_index;
    incoming.last = final_point;
    if (phase == EDGE) begin
      incoming.on_edge = 1'b1;
      incoming.edge_id = side;
      if (position_symmetric[side]) begin
        incoming.position_reverse = u_index > {1'b0, u_count[6:1]};
      end else begin
        incoming.position_reverse = position_canon_end[side];
      end
      if (symmetric[side]) begin
        incoming.reverse = u_index > {1'b0, u_count[6:1]};
      end else begin
        incoming.reverse = canon_end[side];
      end
      case ({in_params.quad, side})
        3'b100: begin
          incoming.u = u_position;
          incoming.v = 17'd0;
        end
        3'b101: begin
          incoming.u = ONE;
          incoming.v = u_position;
        end
        3'b110: begin
          incoming.u = complement;
          incoming.v = ONE;
        end
        3'b111: begin
          incoming.u = 17'd0;
          incoming.v = complement;
        end
        3'b000: begin
          incoming.u = complement;
          incoming.v = u_position;
        end
        3'b001: begin
          incoming.u = 17'd0;
          incoming.v = complement;
        end
        default: begin
          incoming.u = u_position;
          incoming.v = 17'd0;
        end
      endcase
    end else begin
      incoming.on_edge = 1'b0;
      incoming.edge_id = 2'd0;
      incoming.position_reverse = 1'b0;
      incoming.reverse = 1'b0;
      incoming.u = u_position;
      incoming.v = v_position;
    end
  end

  // Register the point
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (advance) begin
      held_valid <= walking;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      held <= incoming;
    end
  end

  // Offer nothing in the first reset cycle either
  assign out_valid = held_valid && rst_n;

  // Add the patch fields, which stay steady until the last point has left
  always_comb begin
    out_point.u = held.u;
    out_point.v = held.v;
    out_point.base = in_params.base;
    out_point.attr_last = in_params.attr_last;
    out_point.quad = in_params.quad;
    out_point.on_edge = held.on_edge;
    out_point.edge_id = held.edge_id;
    out_point.position_reverse = held.position_reverse;
    out_point.reverse = held.reverse;
    out_point.patch_id = in_params.patch_id;
    out_point.point_index = held.point_index;
    out_point.last = held.last;
  end

endmodule
