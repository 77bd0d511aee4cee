// Clock gate with test enable

module tes_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  logic open;

  // Keep the clock running through reset so synchronous resets take effect
  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(test_en),
    .GCLK(gated_clk)
  );

endmodule
