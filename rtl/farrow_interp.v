// ============================================================================
// farrow_interp.v            Parabolic Farrow interpolator, four channels
// ============================================================================

module farrow_interp (
  input             clk,
  input             rst_n,
  input             test_mode,

  input             sample_valid,
  input      [1:0]  sample_channel,
  input      [19:0] sample_data,

  input             strobe,
  input             strobe_ontime,
  input      [7:0]  strobe_mu,

  output reg        interp_valid,
  output reg [1:0]  interp_channel,
  output reg        interp_ontime,
  output reg [9:0]  interp_i,
  output reg [9:0]  interp_q
);

  // --------------------------------------------------------------------------
  // Tap history per channel
  // --------------------------------------------------------------------------

  wire [59:0] history_all [0:3];

  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_history
      wire       history_clk;
      reg [59:0] history;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (sample_valid && sample_channel == channel),
        .test_mode (test_mode),
        .gated_clk (history_clk)
      );

      always @(posedge history_clk or negedge rst_n) begin
        if (!rst_n)
          history <= 60'd0;
        else
          history <= {history[39:0], sample_data};
      end

      assign history_all[channel] = history;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Stage F1: Farrow sums, in the cycle the sample leaves its FIFO
  // --------------------------------------------------------------------------

  wire [59:0] history_now = history_all[sample_channel];

  wire signed [9:0] x0_i = sample_data[9:0];
  wire signed [9:0] x1_i = history_now[9:0];
  wire signed [9:0] x2_i = history_now[29:20];
  wire signed [9:0] x3_i = history_now[49:40];
  wire signed [9:0] x0_q = sample_data[19:10];
  wire signed [9:0] x1_q = history_now[19:10];
  wire signed [9:0] x2_q = history_now[39:30];
  wire signed [9:0] x3_q = history_now[59:50];

  wire signed [11:0] curve_i = x0_i - x1_i - x2_i + x3_i;
  wire signed [11:0] curve_q = x0_q - x1_q - x2_q + x3_q;
  wire signed [12:0] slope_i = 13'sd3 * x1_i - x0_i - x2_i - x3_i;
  wire signed [12:0] slope_q = 13'sd3 * x1_q - x0_q - x2_q - x3_q;

  reg               f2_valid;
  reg [1:0]         f2_channel;
  reg               f2_ontime;
  reg [7:0]         f2_mu;
  reg signed [11:0] f2_curve_i;
  reg signed [11:0] f2_curve_q;
  reg signed [12:0] f2_slope_i;
  reg signed [12:0] f2_slope_q;
  reg signed [9:0]  f2_base_i;
  reg signed [9:0]  f2_base_q;

  // The channel fields of F2, F3 and the carrier stages reset one slot apart,
  // behind the slot counter's 0, so that no channel passes carrier stage C4
  // twice within four cycles after a reset. C3 reads the carrier context one
  // cycle ahead and relies on that.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid   <= 1'b0;
      f2_channel <= 2'd3;
      f2_ontime  <= 1'b0;
      f2_mu      <= 8'd0;
      f2_curve_i <= 12'sd0;
      f2_curve_q <= 12'sd0;
      f2_slope_i <= 13'sd0;
      f2_slope_q <= 13'sd0;
      f2_base_i  <= 10'sd0;
      f2_base_q  <= 10'sd0;
    end else begin
      f2_valid   <= sample_valid & strobe;
      f2_channel <= sample_channel;
      f2_ontime  <= strobe_ontime;
      f2_mu      <= strobe_mu;
      f2_curve_i <= curve_i;
      f2_curve_q <= curve_q;
      f2_slope_i <= slope_i;
      f2_slope_q <= slope_q;
      f2_base_i  <= x2_i;
      f2_base_q  <= x2_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage F2: first Horner multiply
  // --------------------------------------------------------------------------

  wire signed [8:0]  mu2        = {1'b0, f2_mu};
  wire signed [21:0] inner_i    = f2_curve_i * mu2 + (f2_slope_i <<< 8);
  wire signed [21:0] inner_q    = f2_curve_q * mu2 + (f2_slope_q <<< 8);

  reg               f3_valid;
  reg [1:0]         f3_channel;
  reg               f3_ontime;
  reg [7:0]         f3_mu;
  reg signed [15:0] f3_inner_i;
  reg signed [15:0] f3_inner_q;
  reg signed [9:0]  f3_base_i;
  reg signed [9:0]  f3_base_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f3_valid   <= 1'b0;
      f3_channel <= 2'd2;
      f3_ontime  <= 1'b0;
      f3_mu      <= 8'd0;
      f3_inner_i <= 16'sd0;
      f3_inner_q <= 16'sd0;
      f3_base_i  <= 10'sd0;
      f3_base_q  <= 10'sd0;
    end else begin
      f3_valid   <= f2_valid;
      f3_channel <= f2_channel;
      f3_ontime  <= f2_ontime;
      f3_mu      <= f2_mu;
      f3_inner_i <= inner_i[21:6];
      f3_inner_q <= inner_q[21:6];
      f3_base_i  <= f2_base_i;
      f3_base_q  <= f2_base_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage F3: second Horner multiply, round, saturate
  // --------------------------------------------------------------------------

  wire signed [8:0]  mu3     = {1'b0, f3_mu};
  wire signed [24:0] outer_i = f3_inner_i * mu3 + (f3_base_i <<< 11) + 25'sd1024;
  wire signed [24:0] outer_q = f3_inner_q * mu3 + (f3_base_q <<< 11) + 25'sd1024;
  wire signed [13:0] round_i = outer_i[24:11];
  wire signed [13:0] round_q = outer_q[24:11];

  function [9:0] saturate10;
    input signed [13:0] value;
    begin
      if (value > 14'sd511)
        saturate10 = 10'h1FF;
      else if (value < -14'sd512)
        saturate10 = 10'h200;
      else
        saturate10 = value[9:0];
    end
  endfunction

  wire [9:0] limited_i = saturate10(round_i);
  wire [9:0] limited_q = saturate10(round_q);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid   <= 1'b0;
      interp_channel <= 2'd1;
      interp_ontime  <= 1'b0;
      interp_i       <= 10'd0;
      interp_q       <= 10'd0;
    end else begin
      interp_valid   <= f3_valid;
      interp_channel <= f3_channel;
      interp_ontime  <= f3_ontime;
      interp_i       <= limited_i;
      interp_q       <= limited_q;
    end
  end

endmodule
