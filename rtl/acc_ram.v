// ============================================================================
// acc_ram.v                  Accumulator SRAM wrapper, 512 x 32
// ============================================================================

module acc_ram (
  input         clk,
  input         enable,
  input         write,
  input  [8:0]  address,
  input  [31:0] write_data,
  input  [31:0] write_mask,
  output [31:0] read_data
);

  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
