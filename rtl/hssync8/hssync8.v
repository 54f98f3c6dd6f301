// ============================================================================
// hssync8.v                  Eight-channel derivative with two engines
// ============================================================================

module hssync8 (
  input          clk_core,
  input          core_rst_n,
  input          clk_sample,
  input          sample_rst_n,
  input  [159:0] sample_data,

  output [1:0]   eq_sym_valid,
  output [3:0]   eq_sym_chan,
  output [39:0]  eq_sym_data,
  output [1:0]   eq_sym_first,
  input  [1:0]   eq_corr_valid,
  input  [3:0]   eq_corr_chan,
  input  [15:0]  eq_corr_phase,

  input          clk_ring,
  input          ring_rst_n,
  input  [7:0]   ring_in_data,
  input          ring_in_valid,
  output [7:0]   ring_out_data,
  output         ring_out_valid,

  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // Chains are stitched by the flow on these ports. The block's own
  // twelve scan ports stay unconnected, since its chains end here.
  assign scan_out = 16'd0;

  hssync #(
    .ENGINES (2)
  ) u_hssync (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .clk_sample     (clk_sample),
    .sample_rst_n   (sample_rst_n),
    .sample_data    (sample_data),
    .eq_sym_valid   (eq_sym_valid),
    .eq_sym_chan    (eq_sym_chan),
    .eq_sym_data    (eq_sym_data),
    .eq_sym_first   (eq_sym_first),
    .eq_corr_valid  (eq_corr_valid),
    .eq_corr_chan   (eq_corr_chan),
    .eq_corr_phase  (eq_corr_phase),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (12'd0),
    .scan_out       ()
  );

endmodule
