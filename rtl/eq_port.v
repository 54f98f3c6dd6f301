// ============================================================================
// eq_port.v                  Equalizer port registers and pending corrections
// ============================================================================

module eq_port (
  input         clk,
  input         rst_n,

  input         symbol_valid,
  input  [1:0]  symbol_channel,
  input  [19:0] symbol_data,
  input         symbol_first,

  output        eq_sym_valid,
  output [1:0]  eq_sym_chan,
  output [19:0] eq_sym_data,
  output        eq_sym_first,

  input         corr_valid,
  input  [1:0]  corr_channel,
  input  [7:0]  corr_phase,

  input         take,
  input  [1:0]  take_channel,
  output [10:0] take_value
);

  // --------------------------------------------------------------------------
  // Symbol output registers
  // --------------------------------------------------------------------------

  reg        out_valid;
  reg [1:0]  out_channel;
  reg [19:0] out_data;
  reg        out_first;

  // Outputs are held at zero between symbols
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_channel <= 2'd0;
      out_data    <= 20'd0;
      out_first   <= 1'b0;
    end else begin
      out_valid   <= symbol_valid;
      out_channel <= symbol_valid ? symbol_channel : 2'd0;
      out_data    <= symbol_valid ? symbol_data : 20'd0;
      out_first   <= symbol_valid & symbol_first;
    end
  end

  assign eq_sym_valid = out_valid;
  assign eq_sym_chan  = out_channel;
  assign eq_sym_data  = out_data;
  assign eq_sym_first = out_first;

  // --------------------------------------------------------------------------
  // Correction input registers
  // --------------------------------------------------------------------------

  reg       in_valid;
  reg [1:0] in_channel;
  reg [7:0] in_phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_channel <= 2'd0;
      in_phase   <= 8'd0;
    end else begin
      in_valid   <= corr_valid;
      in_channel <= corr_channel;
      in_phase   <= corr_phase;
    end
  end

  // --------------------------------------------------------------------------
  // Pending corrections
  // --------------------------------------------------------------------------

  reg  [10:0] pending [0:3];
  wire [10:0] increment = {{3{in_phase[7]}}, in_phase};

  // A correction registered in the take cycle is kept for the next take
  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_pending
      wire taken = take && take_channel == channel;
      wire added = in_valid && in_channel == channel;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          pending[channel] <= 11'd0;
        else if (taken)
          pending[channel] <= added ? increment : 11'd0;
        else if (added)
          pending[channel] <= pending[channel] + increment;
      end
    end
  endgenerate

  assign take_value = pending[take_channel];

endmodule
