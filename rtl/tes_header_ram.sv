// Header queue storage

module tes_header_ram (
  input  logic clk,
  input  logic read_en,
  input  logic write_en,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_en),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(read_en | write_en)
  );

endmodule
