// Input FIFO storage

module tes_fifo_ram (
  input  logic wclk,
  input  logic wclk_rst_n,
  input  logic wclk_test_en,
  input  logic write_en,
  input  logic [5:0] write_address,
  input  logic [255:0] write_data,
  input  logic rclk,
  input  logic rclk_rst_n,
  input  logic rclk_test_en,
  input  logic read_en,
  input  logic [5:0] read_address,
  output logic [255:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Clock each side of the macros only in a cycle with an access on that side
  // Each gate is in its own side's domain and takes its enable from that side only.
  tes_clock_gate u_write_gate (
    .clk(wclk),
    .rst_n(wclk_rst_n),
    .enable(write_en),
    .test_en(wclk_test_en),
    .gated_clk(write_clk)
  );

  tes_clock_gate u_read_gate (
    .clk(rclk),
    .rst_n(rclk_rst_n),
    .enable(read_en),
    .test_en(rclk_test_en),
    .gated_clk(read_clk)
  );

  // Place four 64-bit macros side by side
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[64 * slice +: 64]),
      .raddr_in(read_address),
      .ren_in(read_en),
      .rclk(read_clk),
      .waddr_in(write_address),
      .wen_in(write_en),
      .wdata_in(write_data[64 * slice +: 64]),
      .wmask_in({64{1'b1}}),
      .wclk(write_clk)
    );
  end

endmodule
