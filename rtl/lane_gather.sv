// Lane gather sequencer and operand pipeline

module lane_gather
  import tes_pkg::*;
#(
  parameter int NUM_FMA = tes_pkg::NUM_FMA
) (
  input  logic clk,
  input  logic compute_clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic cmd_push,
  input  point_cmd_t cmd,
  input  logic [9:0] fill_mark,
  input  logic [3:0][9:0] words_drained,

  output logic [3:0] gather_read,
  output logic [3:0][7:0] gather_address,
  input  logic [3:0][63:0] bank_data,

  output logic load_valid,
  input  logic load_ready,
  output logic [16:0] load_u,
  output logic [16:0] load_v,
  output logic load_quad,
  input  logic front_valid,
  output logic front_release,
  input  logic [15:0][31:0] weight,

  output logic [NUM_FMA-1:0] term_valid,
  output logic [NUM_FMA-1:0] term_first,
  output logic [NUM_FMA-1:0] term_last,
  output logic [NUM_FMA-1:0] term_skip,
  output logic [NUM_FMA-1:0][31:0] term_weight,
  output logic [NUM_FMA-1:0][31:0] term_operand,

  output logic alloc_valid,
  output logic [2:0] alloc_attribute,
  output logic [2:0] alloc_attr_last,
  output point_cmd_t alloc_cmd,
  input  logic space_ok,

  output logic credit_point,
  output logic active
);

  // Rotations per attribute, less one
  localparam logic [3:0] QUAD_LAST_SLOT = (NUM_FMA == 1) ? 4'd15 : (NUM_FMA == 2) ? 4'd7 : 4'd5;
  localparam logic [3:0] TRIANGLE_LAST_SLOT = (NUM_FMA == 1) ? 4'd9 : (NUM_FMA == 2) ? 4'd4 : 4'd3;
  localparam logic [1:0] LAST_OFFSET = (NUM_FMA == 3) ? 2'd2 : 2'd0;

  // Cover the 30 or so cycles from the last rotation to the last combined sum, with margin
  localparam logic [5:0] DRAIN_CYCLES = 6'd48;

  typedef struct packed {
    logic [9:0] fill_mark;
    point_cmd_t cmd;
  } queue_entry_t;

  typedef struct packed {
    logic valid;
    logic read;
    logic first;
    logic last;
    logic half;
    logic [3:0] point;
    logic [7:0] address;
  } unit_term_t;

  typedef struct packed {
    logic valid;
    logic read;
    logic first;
    logic last;
    logic half;
    logic [1:0] component;
  } term_control_t;

  // Command queue
  queue_entry_t [3:0] queue;
  logic [3:0] queue_clk;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] load_pointer;
  logic [2:0] load_pointer_next;
  logic head_valid;
  logic head_loaded;
  logic pop;
  queue_entry_t head;
  point_t head_point;

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic entry_write;

    assign entry_write = cmd_push && (write_pointer[1:0] == 2'(i));

    tes_clock_gate u_queue_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(entry_write),
      .test_en(test_en),
      .gated_clk(queue_clk[i])
    );

    queue_entry_t entry;

    always_ff @(posedge queue_clk[i]) begin
      entry.fill_mark <= fill_mark;
      entry.cmd <= cmd;
    end

    assign queue[i] = entry;
  end

  assign head_valid = (write_pointer != read_pointer);

  // Copy the head entry into a register, fresh one cycle after it changes
  always_ff @(posedge clk) begin
    head <= queue[read_pointer[1:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_loaded <= 1'b0;
    end else begin
      head_loaded <= head_valid && !pop;
    end
  end

  assign head_point = head.cmd.point;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      load_pointer <= 3'd0;
    end else begin
      if (cmd_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      load_pointer <= load_pointer_next;
    end
  end

  // Offer weight loads in queue order, straight from registers.
  // An entry becomes loadable one cycle after it is written, since its register is read here.
  point_t load_point;

  assign load_pointer_next = load_pointer + 3'(load_valid && load_ready);
  assign load_point = queue[load_pointer_next[1:0]].cmd.point;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= (load_pointer_next != write_pointer);
    end
  end

  always_ff @(posedge clk) begin
    load_u <= load_point.u;
    load_v <= load_point.v;
    load_quad <= load_point.quad;
  end

  // Wait for older fill beats
  // The counts are compared modulo 1,024. Fewer than 256 beats can arrive while a point waits,
  // since they need free storage and its own patch still holds its groups.
  logic fill_ok;
  logic [3:0] bank_caught_up;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_caught_up[bank] = !(10'(words_drained[bank] - head.fill_mark) >= 10'd512);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ok <= 1'b0;
    end else begin
      fill_ok <= head_loaded && (&bank_caught_up);
    end
  end

  // Rotation phase
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Sequencer position within the head point
  logic busy;
  logic [2:0] attribute;
  logic [3:0] slot;
  logic [7:0] attribute_base_next;
  logic [7:0] attribute_base;
  logic [3:0] last_slot;
  logic last_rotation;
  logic point_done;
  logic issue;
  logic decide;

  assign last_slot = head_point.on_edge ? 4'd3 : head_point.quad ? QUAD_LAST_SLOT : TRIANGLE_LAST_SLOT;
  assign attribute_base = (attribute == 3'd0) ? head_point.base : attribute_base_next;
  assign last_rotation = (slot == last_slot);
  assign point_done = last_rotation && (attribute == head_point.attr_last);

  // Start rotations only at phase 0, so that every stall lasts whole rotations and each running
  // sum keeps its place in the four-stage accumulation loop
  assign decide = (phase == 2'd3);

  // Register the weight set's state, which lane_weights forms in logic
  logic weights_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weights_ready <= 1'b0;
    end else begin
      weights_ready <= front_valid && !front_release;
    end
  end

  // Issue a rotation, stalling at an attribute start while results lack room
  always_comb begin
    if (busy) begin
      issue = (slot != 4'd0) || space_ok;
    end else begin
      issue = head_loaded && fill_ok && weights_ready && space_ok;
    end
  end

  assign pop = decide && issue && point_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      attribute <= 3'd0;
      slot <= 4'd0;
      attribute_base_next <= 8'd0;
    end else if (decide && issue) begin
      if (!last_rotation) begin
        busy <= 1'b1;
        slot <= slot + 4'd1;
      end else if (point_done) begin
        busy <= 1'b0;
        attribute <= 3'd0;
        slot <= 4'd0;
      end else begin
        busy <= 1'b1;
        attribute <= attribute + 3'd1;
        slot <= 4'd0;
        attribute_base_next <= attribute_base + (head_point.quad ? 8'd8 : 8'd5);
      end
    end
  end

  // Edge control points from the edge's start
  function automatic logic [3:0] edge_point(input logic quad, input logic [1:0] edge_id,
                                            input logic [1:0] index);
    logic [3:0] point;
    if (quad) begin
      case (edge_id)
        2'd0: point = 4'(index);
        2'd1: point = 4'd3 + {index, 2'b00};
        2'd2: point = 4'd15 - 4'(index);
        default: point = 4'd12 - {index, 2'b00};
      endcase
    end else begin
      case ({edge_id, index})
        4'b0100: point = 4'd3;
        4'b0101: point = 4'd6;
        4'b0110: point = 4'd8;
        4'b0111: point = 4'd9;
        4'b1000: point = 4'd9;
        4'b1001: point = 4'd7;
        4'b1010: point = 4'd4;
        4'b1011: point = 4'd0;
        default: point = 4'(index);
      endcase
    end
    return point;
  endfunction

  // Release flags of the current and previous rotation
  logic release_current;
  logic release_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_current <= 1'b0;
      release_previous <= 1'b0;
    end else if (decide) begin
      release_current <= issue && point_done;
      release_previous <= release_current;
    end
  end

  // Start the result entries of an attribute
  assign alloc_valid = decide && issue && (slot == 4'd0);
  assign alloc_attribute = attribute;
  assign alloc_attr_last = head_point.attr_last;
  assign alloc_cmd = head.cmd;

  // Drop the weight set as soon as its last rotation has selected its weights.
  // The next point is decided three cycles later, by when the next set is the front.
  assign front_release = (phase == 2'd0) && release_current;

  // Report the point done with its last bank read
  logic final_read;

  assign final_read = (phase == LAST_OFFSET - 2'd1) && ((LAST_OFFSET == 2'd0) ? release_current : release_previous);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_point <= 1'b0;
    end else begin
      credit_point <= final_read;
    end
  end

  // Keep the arithmetic clock running until the last results are out
  logic [5:0] drain_count;
  logic active_next;

  assign active_next = cmd_push || head_valid || busy || (drain_count != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= 6'd0;
      active <= 1'b0;
    end else begin
      active <= active_next;
      if (head_valid || busy) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 6'd0) begin
        drain_count <= drain_count - 6'd1;
      end
    end
  end

  // Per-unit terms and operand pipeline
  logic [NUM_FMA-1:0] unit_read;
  logic [NUM_FMA-1:0][1:0] unit_component;
  logic [NUM_FMA-1:0][7:0] unit_address;
  logic edge_reverse;
  logic [1:0] edge_index;
  logic [4:0] point_count;

  // Sum the position in its own order, and the later attributes in the order of all of them
  assign edge_reverse = (attribute == 3'd0) ? head_point.position_reverse : head_point.reverse;
  assign edge_index = edge_reverse ? 2'd3 - slot[1:0] : slot[1:0];
  assign point_count = head_point.quad ? 5'd16 : 5'd10;

  for (genvar u = 0; u < NUM_FMA; u++) begin : g_unit
    localparam logic [1:0] OFFSET = (NUM_FMA == 3) ? 2'(u) : 2'd0;

    // Map the unit's term of the next rotation to a control point
    logic [4:0] inner_point;
    unit_term_t term_next;

    if (NUM_FMA == 1) begin : g_one
      assign inner_point = 5'(slot);
    end else if (NUM_FMA == 2) begin : g_two
      assign inner_point = 5'({slot, 1'b0}) + 5'(u);
    end else begin : g_three
      assign inner_point = 5'({slot, 1'b0}) + 5'(slot) + 5'(u);
    end

    // On an edge point the other units run one skipped term in the last rotation, so that they
    // return +0 in step with unit 0. A unit with fewer inner control points pads with skipped
    // terms, so that every unit ends in the same rotation.
    always_comb begin
      if (head_point.on_edge) begin
        term_next.valid = (u == 0) || last_rotation;
        term_next.read = (u == 0);
        term_next.first = (u == 0) ? (slot == 4'd0) : 1'b1;
        term_next.last = last_rotation;
        term_next.point = edge_point(head_point.quad, head_point.edge_id, edge_index);
      end else begin
        term_next.valid = 1'b1;
        term_next.read = (inner_point < point_count);
        term_next.first = (slot == 4'd0);
        term_next.last = last_rotation;
        term_next.point = inner_point[3:0];
      end
      term_next.half = term_next.point[0];
      term_next.address = attribute_base + 8'(term_next.point[3:1]);
    end

    // Rotation register, and the previous one for a unit that runs late in phase
    unit_term_t term_current;
    unit_term_t term;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        term_current <= '0;
      end else if (decide) begin
        term_current <= issue ? term_next : '0;
      end
    end

    if (OFFSET == 2'd0) begin : g_in_phase
      assign term = term_current;
    end else begin : g_late
      unit_term_t term_previous;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          term_previous <= '0;
        end else if (decide) begin
          term_previous <= term_current;
        end
      end

      assign term = (phase >= OFFSET) ? term_current : term_previous;
    end

    // Current component of the unit's term
    term_control_t control_issue;

    assign control_issue.valid = term.valid;
    assign control_issue.read = term.read;
    assign control_issue.first = term.first;
    assign control_issue.last = term.last;
    assign control_issue.half = term.half;
    assign control_issue.component = phase - OFFSET;

    assign unit_read[u] = term.read;
    assign unit_component[u] = control_issue.component;
    assign unit_address[u] = term.address;

    // Pipeline: bank request, macro read, operand register, term register
    term_control_t control_request;
    term_control_t control_read;
    term_control_t control_operand;
    logic [31:0] rotation_weight;
    logic [31:0] term_weight_held;
    logic term_weight_zero;
    logic [63:0] operand;

    always_ff @(posedge compute_clk) begin
      if (!rst_n) begin
        control_request <= '0;
        control_read <= '0;
        control_operand <= '0;
        term_valid[u] <= 1'b0;
      end else begin
        control_request <= control_issue;
        control_read <= control_request;
        control_operand <= control_read;
        term_valid[u] <= control_operand.valid;
      end
    end

    // Select the rotation's weight while its set is still the front
    always_ff @(posedge compute_clk) begin
      if (phase == 2'd0) begin
        rotation_weight <= weight[term_current.point];
      end
    end

    // Hold the term's weight for its four components
    always_ff @(posedge compute_clk) begin
      if (control_read.valid && (control_read.component == 2'd0)) begin
        term_weight_held <= rotation_weight;
        term_weight_zero <= (rotation_weight[30:0] == 31'd0);
      end
    end

    // Register the word from the unit's bank
    always_ff @(posedge compute_clk) begin
      operand <= bank_data[control_read.component];
    end

    // Pick the control point's half and form the term
    always_ff @(posedge compute_clk) begin
      term_first[u] <= control_operand.first;
      term_last[u] <= control_operand.last;
      term_skip[u] <= !control_operand.read || term_weight_zero;
      term_weight[u] <= term_weight_held;
      term_operand[u] <= control_operand.half ? operand[63:32] : operand[31:0];
    end
  end

  // Request bank reads, the lowest unit naming the address
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      gather_read[bank] = 1'b0;
      gather_address[bank] = 8'd0;
      for (int u = NUM_FMA - 1; u >= 0; u--) begin
        if (unit_read[u] && (unit_component[u] == 2'(bank))) begin
          gather_read[bank] = 1'b1;
          gather_address[bank] = unit_address[u];
        end
      end
    end
  end

endmodule
