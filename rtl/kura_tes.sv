// Kura-TES top level

module kura_tes
  import tes_pkg::*;
(
  input  logic gclk,
  input  logic sclk,
  input  logic gclk_rst_n,
  input  logic sclk_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic in_valid,
  input  logic [255:0] in_data,
  output logic in_ready,
  output logic out_valid,
  output logic [255:0] out_data,
  input  logic out_ready
);

  // Lane k's credits cross k + 1 registers, slot_free one more than lane 3's
  localparam int SLOT_FREE_STAGES = LANES + 1;

  // Resets
  logic sclk_rst_int_n;
  logic gclk_rst_int_n;
  logic gclk_flush;
  logic fifo_read_rst_n;
  logic gclk_pin_sync;
  logic gclk_pin_n;
  logic output_rst_n;

  // Input FIFO to parser
  logic beat_valid;
  logic [255:0] beat_data;
  logic beat_ready;

  // Parser to distributor
  logic alloc_valid;
  logic [6:0] alloc_groups;
  logic alloc_ready;
  logic [7:0] alloc_base;
  logic abandon;
  logic fill_valid;
  logic [7:0] fill_group;
  logic [255:0] fill_data;
  logic fill_ready;

  // Header path
  logic header_write_valid;
  header_entry_t header_write_entry;
  logic header_write_ready;
  logic header_read_valid;
  header_entry_t header_read_entry;
  logic header_read_ready;
  logic params_valid;
  patch_params_t params;
  logic params_ready;
  logic point_valid;
  point_t point;
  logic point_ready;

  // Spine into each lane
  logic [LANES-1:0] spine_fill_valid;
  logic [LANES-1:0][7:0] spine_fill_group;
  logic [LANES-1:0][255:0] spine_fill_data;
  logic [LANES-1:0] spine_cmd_valid;
  logic [LANES-1:0][POINT_CMD_BITS-1:0] spine_cmd;

  // Result chain, lane 0 fed with nothing
  logic [LANES:0] result_valid;
  logic [LANES:0][7:0] result_slot;
  logic [LANES:0] result_high;
  logic [LANES:0][127:0] result_data;

  // Credits
  logic [LANES-1:0][3:0] lane_credit_fill;
  logic [LANES-1:0] lane_credit_point;
  logic [LANES-1:0][3:0] credit_fill;
  logic [LANES-1:0] credit_point;
  logic buffer_slot_free;
  logic [SLOT_FREE_STAGES-1:0] slot_free_stage;
  logic slot_free;

  // Reset sequence
  tes_reset_ctrl u_reset_ctrl (
    .gclk(gclk),
    .sclk(sclk),
    .gclk_rst_n(gclk_rst_n),
    .sclk_rst_n(sclk_rst_n),
    .test_mode(test_mode),
    .sclk_rst_int_n(sclk_rst_int_n),
    .gclk_rst_int_n(gclk_rst_int_n),
    .gclk_flush(gclk_flush)
  );

  assign fifo_read_rst_n = gclk_rst_int_n & ~gclk_flush;

  // Clear the output port from the gclk pin's first synchronized edge
  // The internal reset waits for the sclk side's acknowledgement, too late for out_valid.
  // A gclk reset seen here always runs the full sequence, so the buffer leaves reset with the rest.
  tes_sync u_output_reset_sync (
    .clk(gclk),
    .rst_n(1'b1),
    .d(gclk_rst_n),
    .q(gclk_pin_sync)
  );

  assign gclk_pin_n = test_mode ? gclk_rst_n : gclk_pin_sync;
  assign output_rst_n = gclk_rst_int_n & gclk_pin_n;

  // Input FIFO
  tes_input_fifo u_input_fifo (
    .sclk(sclk),
    .sclk_rst_n(sclk_rst_int_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .gclk(gclk),
    .gclk_rst_n(fifo_read_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rd_valid(beat_valid),
    .rd_data(beat_data),
    .rd_ready(beat_ready)
  );

  // Parser
  tes_parser u_parser (
    .gclk(gclk),
    .rst_n(gclk_rst_int_n),
    .flush(gclk_flush),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_ready(beat_ready),
    .alloc_valid(alloc_valid),
    .alloc_groups(alloc_groups),
    .alloc_ready(alloc_ready),
    .alloc_base(alloc_base),
    .abandon(abandon),
    .fill_valid(fill_valid),
    .fill_group(fill_group),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .hdr_valid(header_write_valid),
    .hdr_entry(header_write_entry),
    .hdr_ready(header_write_ready)
  );

  // Header queue
  tes_header_queue u_header_queue (
    .gclk(gclk),
    .rst_n(gclk_rst_int_n),
    .test_en(scan_en | test_mode),
    .wr_valid(header_write_valid),
    .wr_entry(header_write_entry),
    .wr_ready(header_write_ready),
    .rd_valid(header_read_valid),
    .rd_entry(header_read_entry),
    .rd_ready(header_read_ready)
  );

  // Factor processor
  tes_factor_proc u_factor_proc (
    .gclk(gclk),
    .rst_n(gclk_rst_int_n),
    .in_valid(header_read_valid),
    .in_entry(header_read_entry),
    .in_ready(header_read_ready),
    .out_valid(params_valid),
    .out_params(params),
    .out_ready(params_ready)
  );

  // Domain point generator
  tes_domain_gen u_domain_gen (
    .gclk(gclk),
    .rst_n(gclk_rst_int_n),
    .in_valid(params_valid),
    .in_params(params),
    .in_ready(params_ready),
    .out_valid(point_valid),
    .out_point(point),
    .out_ready(point_ready)
  );

  // Distributor
  tes_distributor u_distributor (
    .gclk(gclk),
    .rst_n(gclk_rst_int_n),
    .alloc_valid(alloc_valid),
    .alloc_groups(alloc_groups),
    .alloc_ready(alloc_ready),
    .alloc_base(alloc_base),
    .abandon(abandon),
    .fill_valid(fill_valid),
    .fill_group(fill_group),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .point_valid(point_valid),
    .point(point),
    .point_ready(point_ready),
    .spine_fill_valid(spine_fill_valid[0]),
    .spine_fill_group(spine_fill_group[0]),
    .spine_fill_data(spine_fill_data[0]),
    .spine_cmd_valid(spine_cmd_valid[0]),
    .spine_cmd(spine_cmd[0]),
    .credit_fill(credit_fill),
    .credit_point(credit_point),
    .slot_free(slot_free)
  );

  // Lane scan inputs, one stage flop a chain at the north centre
  // A lane chain starts up to 280 um from its scan port, more than the port budget reaches, so
  // its port feeds a flop beside it, which passes the bit on in both modes. The flow ties the
  // flop's scan input to its data input and leaves it out of the top's chains.
  logic [LANES*LANE_SCAN_CHAINS-1:0] scan_in_stage;

  always_ff @(posedge gclk) begin
    scan_in_stage <= scan_in[LANES*LANE_SCAN_CHAINS-1:0];
  end

  // Lanes
  assign result_valid[0] = 1'b0;
  assign result_slot[0] = 8'd0;
  assign result_high[0] = 1'b0;
  assign result_data[0] = 128'd0;

  kura_lane u_lane0 (
    .gclk(gclk),
    .rst_n(gclk_rst_int_n),
    .lane_id(2'd0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_stage[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .spine_in_fill_valid(spine_fill_valid[0]),
    .spine_in_fill_group(spine_fill_group[0]),
    .spine_in_fill_data(spine_fill_data[0]),
    .spine_in_cmd_valid(spine_cmd_valid[0]),
    .spine_in_cmd(spine_cmd[0]),
    .spine_out_fill_valid(spine_fill_valid[1]),
    .spine_out_fill_group(spine_fill_group[1]),
    .spine_out_fill_data(spine_fill_data[1]),
    .spine_out_cmd_valid(spine_cmd_valid[1]),
    .spine_out_cmd(spine_cmd[1]),
    .result_in_valid(result_valid[0]),
    .result_in_slot(result_slot[0]),
    .result_in_high(result_high[0]),
    .result_in_data(result_data[0]),
    .result_out_valid(result_valid[1]),
    .result_out_slot(result_slot[1]),
    .result_out_high(result_high[1]),
    .result_out_data(result_data[1]),
    .credit_fill(lane_credit_fill[0]),
    .credit_point(lane_credit_point[0])
  );

  kura_lane u_lane1 (
    .gclk(gclk),
    .rst_n(gclk_rst_int_n),
    .lane_id(2'd1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_stage[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .spine_in_fill_valid(spine_fill_valid[1]),
    .spine_in_fill_group(spine_fill_group[1]),
    .spine_in_fill_data(spine_fill_data[1]),
    .spine_in_cmd_valid(spine_cmd_valid[1]),
    .spine_in_cmd(spine_cmd[1]),
    .spine_out_fill_valid(spine_fill_valid[2]),
    .spine_out_fill_group(spine_fill_group[2]),
    .spine_out_fill_data(spine_fill_data[2]),
    .spine_out_cmd_valid(spine_cmd_valid[2]),
    .spine_out_cmd(spine_cmd[2]),
    .result_in_valid(result_valid[1]),
    .result_in_slot(result_slot[1]),
    .result_in_high(result_high[1]),
    .result_in_data(result_data[1]),
    .result_out_valid(result_valid[2]),
    .result_out_slot(result_slot[2]),
    .result_out_high(result_high[2]),
    .result_out_data(result_data[2]),
    .credit_fill(lane_credit_fill[1]),
    .credit_point(lane_credit_point[1])
  );

  kura_lane u_lane2 (
    .gclk(gclk),
    .rst_n(gclk_rst_int_n),
    .lane_id(2'd2),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_stage[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .spine_in_fill_valid(spine_fill_valid[2]),
    .spine_in_fill_group(spine_fill_group[2]),
    .spine_in_fill_data(spine_fill_data[2]),
    .spine_in_cmd_valid(spine_cmd_valid[2]),
    .spine_in_cmd(spine_cmd[2]),
    .spine_out_fill_valid(spine_fill_valid[3]),
    .spine_out_fill_group(spine_fill_group[3]),
    .spine_out_fill_data(spine_fill_data[3]),
    .spine_out_cmd_valid(spine_cmd_valid[3]),
    .spine_out_cmd(spine_cmd[3]),
    .result_in_valid(result_valid[2]),
    .result_in_slot(result_slot[2]),
    .result_in_high(result_high[2]),
    .result_in_data(result_data[2]),
    .result_out_valid(result_valid[3]),
    .result_out_slot(result_slot[3]),
    .result_out_high(result_high[3]),
    .result_out_data(result_data[3]),
    .credit_fill(lane_credit_fill[2]),
    .credit_point(lane_credit_point[2])
  );

  kura_lane u_lane3 (
    .gclk(gclk),
    .rst_n(gclk_rst_int_n),
    .lane_id(2'd3),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_stage[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .spine_in_fill_valid(spine_fill_valid[3]),
    .spine_in_fill_group(spine_fill_group[3]),
    .spine_in_fill_data(spine_fill_data[3]),
    .spine_in_cmd_valid(spine_cmd_valid[3]),
    .spine_in_cmd(spine_cmd[3]),
    .spine_out_fill_valid(),
    .spine_out_fill_group(),
    .spine_out_fill_data(),
    .spine_out_cmd_valid(),
    .spine_out_cmd(),
    .result_in_valid(result_valid[3]),
    .result_in_slot(result_slot[3]),
    .result_in_high(result_high[3]),
    .result_in_data(result_data[3]),
    .result_out_valid(result_valid[4]),
    .result_out_slot(result_slot[4]),
    .result_out_high(result_high[4]),
    .result_out_data(result_data[4]),
    .credit_fill(lane_credit_fill[3]),
    .credit_point(lane_credit_point[3])
  );

  // Credit returns along the north strip
  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit_return
    logic [lane:0][3:0] fill_stage;
    logic [lane:0] point_stage;

    always_ff @(posedge gclk) begin
      if (!gclk_rst_int_n) begin
        fill_stage[0] <= 4'd0;
        point_stage[0] <= 1'b0;
      end else begin
        fill_stage[0] <= lane_credit_fill[lane];
        point_stage[0] <= lane_credit_point[lane];
      end
    end

    for (genvar stage = 1; stage <= lane; stage++) begin : g_stage
      always_ff @(posedge gclk) begin
        if (!gclk_rst_int_n) begin
          fill_stage[stage] <= 4'd0;
          point_stage[stage] <= 1'b0;
        end else begin
          fill_stage[stage] <= fill_stage[stage-1];
          point_stage[stage] <= point_stage[stage-1];
        end
      end
    end

    assign credit_fill[lane] = fill_stage[lane];
    assign credit_point[lane] = point_stage[lane];
  end

  // Output buffer
  tes_output_buffer u_output_buffer (
    .gclk(gclk),
    .rst_n(output_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .result_valid(result_valid[LANES]),
    .result_slot(result_slot[LANES]),
    .result_high(result_high[LANES]),
    .result_data(result_data[LANES]),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .slot_free(buffer_slot_free)
  );

  // Slot returns along the north strip
  always_ff @(posedge gclk) begin
    if (!gclk_rst_int_n) begin
      slot_free_stage <= '0;
    end else begin
      slot_free_stage <= {slot_free_stage[SLOT_FREE_STAGES-2:0], buffer_slot_free};
    end
  end

  assign slot_free = slot_free_stage[SLOT_FREE_STAGES-1];

  // Top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

endmodule
