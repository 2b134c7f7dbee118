// Clock gate

module brume_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 gate (
    .GCLK(gated_clk),
    .GATE(enable),
    .CLK (clk),
    .SCE (test_enable)
  );

endmodule
