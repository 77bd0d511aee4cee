// Lane control-point bank

module lane_bank_ram (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic read_en,
  input  logic write_en,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic chip_enable;
  logic macro_clk;

  // Enable the macro for either access
  assign chip_enable = read_en | write_en;

  // Clock the macro only in a cycle with an access
  // The macro keeps its read data while its clock is stopped, as it does with its enable low.
  tes_clock_gate u_clock_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(chip_enable),
    .test_en(test_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_ram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_en),
    .wd_in(write_data),
    .clk(macro_clk),
    .ce_in(chip_enable)
  );

endmodule
