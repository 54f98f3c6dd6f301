// ============================================================================
// sync_bit.v                 Two-stage synchronizer for one bit
// ============================================================================

module sync_bit (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
