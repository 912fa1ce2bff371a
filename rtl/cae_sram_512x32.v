// Run-code bank: 512 words of 32 bits on the kit's single-port macro

module cae_sram_512x32 (
  input         clk,
  input         enable,
  input         write_enable,
  input  [8:0]  address,
  input  [31:0] write_data,
  output [31:0] read_data
);

  // The macro reads with one cycle of latency and holds A_DOUT until the
  // next read, so the read enable is raised only for a wanted read.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(enable & write_enable),
    .A_REN(enable & ~write_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

endmodule
