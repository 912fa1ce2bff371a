// Clock gate on the kit's latch-based gating cell

module cae_clock_gate (
  input  clk,
  input  enable,
  input  test_mode,
  output gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GATE(enable),
    .SCE(test_mode),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
