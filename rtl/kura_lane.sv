// Kura-TES evaluation lane

module kura_lane
  import tes_pkg::*;
#(
  parameter int NUM_FMA = tes_pkg::NUM_FMA
) (
  input  logic gclk,
  input  logic rst_n,
  input  logic [1:0] lane_id,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  input  logic spine_in_fill_valid,
  input  logic [7:0] spine_in_fill_group,
  input  logic [255:0] spine_in_fill_data,
  input  logic spine_in_cmd_valid,
  input  logic [POINT_CMD_BITS-1:0] spine_in_cmd,
  output logic spine_out_fill_valid,
  output logic [7:0] spine_out_fill_group,
  output logic [255:0] spine_out_fill_data,
  output logic spine_out_cmd_valid,
  output logic [POINT_CMD_BITS-1:0] spine_out_cmd,

  input  logic result_in_valid,
  input  logic [7:0] result_in_slot,
  input  logic result_in_high,
  input  logic [127:0] result_in_data,
  output logic result_out_valid,
  output logic [7:0] result_out_slot,
  output logic result_out_high,
  output logic [127:0] result_out_data,

  output logic [3:0] credit_fill,
  output logic credit_point
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  logic test_en;
  logic lane_rst_n;

  assign test_en = scan_en | test_mode;

  // Register the reset once
  always_ff @(posedge gclk) begin
    lane_rst_n <= rst_n;
  end

  // Spine register, shared with the next lane
  always_ff @(posedge gclk) begin
    if (!lane_rst_n) begin
      spine_out_fill_valid <= 1'b0;
      spine_out_cmd_valid <= 1'b0;
    end else begin
      spine_out_fill_valid <= spine_in_fill_valid;
      spine_out_cmd_valid <= spine_in_cmd_valid;
    end
  end

  always_ff @(posedge gclk) begin
    spine_out_fill_group <= spine_in_fill_group;
    spine_out_fill_data <= spine_in_fill_data;
    spine_out_cmd <= spine_in_cmd;
  end

  // Take the commands addressed to this lane
  point_cmd_t cmd;
  logic cmd_push;

  assign cmd = point_cmd_t'(spine_out_cmd);
  assign cmd_push = spine_out_cmd_valid && (cmd.lane == lane_id);

  // Arithmetic clock, stopped while the lane has no point
  logic compute_active;
  logic compute_clk;

  tes_clock_gate u_compute_gate (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .enable(compute_active),
    .test_en(test_en),
    .gated_clk(compute_clk)
  );

  // Fill buffers and banks
  logic [3:0] gather_read;
  logic [3:0][7:0] gather_address;
  logic [3:0] bank_read_en;
  logic [3:0] bank_write_en;
  logic [3:0][7:0] bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;
  logic [9:0] fill_mark;
  logic [3:0][9:0] words_drained;

  lane_fill u_fill (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .test_en(test_en),
    .fill_valid(spine_out_fill_valid),
    .fill_group(spine_out_fill_group),
    .fill_data(spine_out_fill_data),
    .gather_read(gather_read),
    .gather_address(gather_address),
    .bank_read_en(bank_read_en),
    .bank_write_en(bank_write_en),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .fill_mark(fill_mark),
    .words_drained(words_drained),
    .credit_fill(credit_fill)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    lane_bank_ram u_bank (
      .clk(gclk),
      .rst_n(lane_rst_n),
      .test_en(test_en),
      .read_en(bank_read_en[bank]),
      .write_en(bank_write_en[bank]),
      .address(bank_address[bank]),
      .write_data(bank_write_data[bank]),
      .read_data(bank_read_data[bank])
    );
  end

  // Gather
  logic load_valid;
  logic load_ready;
  logic [16:0] load_u;
  logic [16:0] load_v;
  logic load_quad;
  logic front_valid;
  logic front_release;
  logic [15:0][31:0] weight;
  logic [NUM_FMA-1:0] term_valid;
  logic [NUM_FMA-1:0] term_first;
  logic [NUM_FMA-1:0] term_last;
  logic [NUM_FMA-1:0] term_skip;
  logic [NUM_FMA-1:0][31:0] term_weight;
  logic [NUM_FMA-1:0][31:0] term_operand;
  logic alloc_valid;
  logic [2:0] alloc_attribute;
  logic [2:0] alloc_attr_last;
  point_cmd_t alloc_cmd;
  logic space_ok;

  lane_gather #(
    .NUM_FMA(NUM_FMA)
  ) u_gather (
    .clk(gclk),
    .compute_clk(compute_clk),
    .rst_n(lane_rst_n),
    .test_en(test_en),
    .cmd_push(cmd_push),
    .cmd(cmd),
    .fill_mark(fill_mark),
    .words_drained(words_drained),
    .gather_read(gather_read),
    .gather_address(gather_address),
    .bank_data(bank_read_data),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_u(load_u),
    .load_v(load_v),
    .load_quad(load_quad),
    .front_valid(front_valid),
    .front_release(front_release),
    .weight(weight),
    .term_valid(term_valid),
    .term_first(term_first),
    .term_last(term_last),
    .term_skip(term_skip),
    .term_weight(term_weight),
    .term_operand(term_operand),
    .alloc_valid(alloc_valid),
    .alloc_attribute(alloc_attribute),
    .alloc_attr_last(alloc_attr_last),
    .alloc_cmd(alloc_cmd),
    .space_ok(space_ok),
    .credit_point(credit_point),
    .active(compute_active)
  );

  // Weights
  lane_weights u_weights (
    .clk(compute_clk),
    .rst_n(lane_rst_n),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_u(load_u),
    .load_v(load_v),
    .load_quad(load_quad),
    .front_valid(front_valid),
    .front_release(front_release),
    .weight(weight)
  );

  // Multiply-add units and their combine
  logic [NUM_FMA-1:0] partial_valid;
  logic [NUM_FMA-1:0][31:0] partial_sum;
  logic sum_valid;
  logic [31:0] sum;

  for (genvar u = 0; u < NUM_FMA; u++) begin : g_fma
    lane_fma u_fma (
      .clk(compute_clk),
      .rst_n(lane_rst_n),
      .in_valid(term_valid[u]),
      .in_first(term_first[u]),
      .in_last(term_last[u]),
      .in_skip(term_skip[u]),
      .in_weight(term_weight[u]),
      .in_operand(term_operand[u]),
      .out_valid(partial_valid[u]),
      .out_sum(partial_sum[u])
    );
  end

  lane_combine #(
    .NUM_FMA(NUM_FMA)
  ) u_combine (
    .clk(compute_clk),
    .rst_n(lane_rst_n),
    .in_valid(partial_valid),
    .in_sum(partial_sum),
    .out_valid(sum_valid),
    .out_result(sum)
  );

  // Results onto the chain
  lane_result u_result (
    .clk(gclk),
    .rst_n(lane_rst_n),
    .test_en(test_en),
    .alloc_valid(alloc_valid),
    .alloc_attribute(alloc_attribute),
    .alloc_attr_last(alloc_attr_last),
    .alloc_cmd(alloc_cmd),
    .space_ok(space_ok),
    .sum_valid(sum_valid),
    .sum(sum),
    .result_in_valid(result_in_valid),
    .result_in_slot(result_in_slot),
    .result_in_high(result_in_high),
    .result_in_data(result_in_data),
    .result_out_valid(result_out_valid),
    .result_out_slot(result_out_slot),
    .result_out_high(result_out_high),
    .result_out_data(result_out_data)
  );

endmodule
