// Lane control-point bank

module lane_bank_ram (
  input  logic clk,
  input  logic read_en,
  input  logic write_en,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic chip_enable;

  // Enable the macro for either access
  assign chip_enable = read_en | write_en;

  fakeram_256x64 u_ram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_en),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
