// Clock gate

module dmc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 gate_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk)
  );

endmodule
