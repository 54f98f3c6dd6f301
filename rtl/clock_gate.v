// ============================================================================
// clock_gate.v               Integrated clock gate wrapper
// ============================================================================

module clock_gate (
  input  clk,
  input  enable,
  input  test_mode,
  output gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_mode)
  );

endmodule
