// Output buffer memory

module tes_out_ram (
  input  logic clk,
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

  // Let a write take its half's port
  assign low_write = write_en & ~write_high;
  assign high_write = write_en & write_high;
  assign low_address = low_write ? write_address : read_address;
  assign high_address = high_write ? write_address : read_address;

  // Low half, bits 127:0
  fakeram_256x128 u_low_half (
    .rd_out(read_data[127:0]),
    .addr_in(low_address),
    .we_in(low_write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(low_write | read_en)
  );

  // High half, bits 255:128
  fakeram_256x128 u_high_half (
    .rd_out(read_data[255:128]),
    .addr_in(high_address),
    .we_in(high_write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(high_write | read_en)
  );

endmodule
