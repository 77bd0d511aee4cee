// Input FIFO storage

module tes_fifo_ram (
  input  logic wclk,
  input  logic write_en,
  input  logic [5:0] write_address,
  input  logic [255:0] write_data,
  input  logic rclk,
  input  logic read_en,
  input  logic [5:0] read_address,
  output logic [255:0] read_data
);

  // Place four 64-bit macros side by side
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    fakeregfile_64x64 u_macro (
      .rdata_out(read_data[64 * slice +: 64]),
      .raddr_in(read_address),
      .ren_in(read_en),
      .rclk(rclk),
      .waddr_in(write_address),
      .wen_in(write_en),
      .wdata_in(write_data[64 * slice +: 64]),
      .wmask_in({64{1'b1}}),
      .wclk(wclk)
    );
  end

endmodule
