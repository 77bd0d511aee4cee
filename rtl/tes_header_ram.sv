// Header queue storage

module tes_header_ram (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic read_en,
  input  logic write_en,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic chip_enable;
  logic macro_clk;

  assign chip_enable = read_en | write_en;

  // Clock the macro only in a cycle with an access
  tes_clock_gate u_clock_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(chip_enable),
    .test_en(test_en),
    .gated_clk(macro_clk)
  );

  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_en),
    .wd_in(write_data),
    .clk(macro_clk),
    .ce_in(chip_enable)
  );

endmodule
