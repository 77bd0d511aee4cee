// Output buffer memory

module tes_out_ram (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic read_en,
  input  logic [7:0] read_address,
  output logic [255:0] read_data,
  input  logic write_en,
  input  logic write_high,
  input  logic [7:0] write_address,
  input  logic [127:0] write_data
);

  logic low_write;
  logic high_write;
  logic [7:0] low_address;
  logic [7:0] high_address;
  logic low_enable;
  logic high_enable;
  logic low_clk;
  logic high_clk;

  // Let a write take its half's port
  assign low_write = write_en & ~write_high;
  assign high_write = write_en & write_high;
  assign low_address = low_write ? write_address : read_address;
  assign high_address = high_write ? write_address : read_address;
  assign low_enable = low_write | read_en;
  assign high_enable = high_write | read_en;

  // Clock each macro only in a cycle with an access to it
  tes_clock_gate u_low_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(low_enable),
    .test_en(test_en),
    .gated_clk(low_clk)
  );

  tes_clock_gate u_high_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(high_enable),
    .test_en(test_en),
    .gated_clk(high_clk)
  );

  // Low half, bits 127:0
  fakeram_256x128 u_low_half (
    .rd_out(read_data[127:0]),
    .addr_in(low_address),
    .we_in(low_write),
    .wd_in(write_data),
    .clk(low_clk),
    .ce_in(low_enable)
  );

  // High half, bits 255:128
  fakeram_256x128 u_high_half (
    .rd_out(read_data[255:128]),
    .addr_in(high_address),
    .we_in(high_write),
    .wd_in(write_data),
    .clk(high_clk),
    .ce_in(high_enable)
  );

endmodule
