// ============================================================================
// config_regs.v              Configuration registers and core side of handshake
// ============================================================================

module config_regs (
  input          clk,
  input          rst_n,
  input          test_mode,

  input          request_toggle,
  input          request_write,
  input  [6:0]   request_address,
  input  [15:0]  request_data,
  output         acknowledge,
  output [15:0]  read_data,

  output [7:0]   carrier_acq,
  output [7:0]   carrier_trk,
  output [15:0]  timing_gain,
  output [13:0]  lock_detect,
  output [9:0]   acq_tau,
  output [15:0]  unlock,
  output [15:0]  segment,

  input  [7:0]   status_segment_lock,
  input  [7:0]   status_tracking,
  input  [7:0]   status_sweeping,
  input  [7:0]   status_overflow,
  input  [7:0]   status_flipped,
  input  [7:0]   status_seeded,
  input  [79:0]  status_position,
  input  [127:0] status_freq,
  input  [127:0] status_phase
);

  // --------------------------------------------------------------------------
  // Register defaults
  // --------------------------------------------------------------------------

  localparam [15:0] ID_VALUE            = 16'h4853;
  localparam [7:0]  CARRIER_ACQ_DEFAULT = 8'hC7;
  localparam [7:0]  CARRIER_TRK_DEFAULT = 8'h35;
  localparam [15:0] TIMING_GAIN_DEFAULT = 16'hAC22;
  localparam [13:0] LOCK_DETECT_DEFAULT = 14'h1020;
  localparam [9:0]  ACQ_TAU_DEFAULT     = 10'h080;
  localparam [15:0] UNLOCK_DEFAULT      = 16'h8020;
  localparam [15:0] SEGMENT_DEFAULT     = 16'h4308;

  // --------------------------------------------------------------------------
  // Request detection
  // --------------------------------------------------------------------------

  // Plain flops: the handshake sees the core reset only at a clock edge, so
  // that an execute, the acknowledge and the held read data never change as
  // the reset is asserted.
  reg handshake_stage;
  reg handshake_enable;

  always @(posedge clk) begin
    handshake_stage  <= rst_n;
    handshake_enable <= handshake_stage;
  end

  wire       request_sync;
  reg        request_seen;
  reg  [1:0] follow_count;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // The copy follows the synchronized request during reset and for two
  // cycles after it, so a request left over from before the reset is not
  // executed again.
  always @(posedge clk) begin
    request_seen <= request_sync;
    if (!handshake_enable)
      follow_count <= 2'd2;
    else if (follow_count != 2'd0)
      follow_count <= follow_count - 2'd1;
  end

  wire execute = (request_sync != request_seen) & (follow_count == 2'd0);
  wire write   = execute & request_write;

  assign acknowledge = request_seen;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  reg [7:0]  carrier_acq_reg;
  reg [7:0]  carrier_trk_reg;
  reg [15:0] timing_gain_reg;
  reg [13:0] lock_detect_reg;
  reg [9:0]  acq_tau_reg;
  reg [15:0] unlock_reg;
  reg [15:0] segment_reg;

  wire [7:1] write_select;
  wire [7:1] register_clk;

  genvar index;
  generate
    for (index = 1; index < 8; index = index + 1) begin : g_gate
      assign write_select[index] = write & (request_address == index);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write_select[index]),
        .test_mode (test_mode),
        .gated_clk (register_clk[index])
      );
    end
  endgenerate

  always @(posedge register_clk[1] or negedge rst_n) begin
    if (!rst_n)
      carrier_acq_reg <= CARRIER_ACQ_DEFAULT;
    else
      carrier_acq_reg <= request_data[7:0];
  end

  always @(posedge register_clk[2] or negedge rst_n) begin
    if (!rst_n)
      carrier_trk_reg <= CARRIER_TRK_DEFAULT;
    else
      carrier_trk_reg <= request_data[7:0];
  end

  always @(posedge register_clk[3] or negedge rst_n) begin
    if (!rst_n)
      timing_gain_reg <= TIMING_GAIN_DEFAULT;
    else
      timing_gain_reg <= request_data;
  end

  always @(posedge register_clk[4] or negedge rst_n) begin
    if (!rst_n)
      lock_detect_reg <= LOCK_DETECT_DEFAULT;
    else
      lock_detect_reg <= request_data[13:0];
  end

  always @(posedge register_clk[5] or negedge rst_n) begin
    if (!rst_n)
      acq_tau_reg <= ACQ_TAU_DEFAULT;
    else
      acq_tau_reg <= request_data[9:0];
  end

  always @(posedge register_clk[6] or negedge rst_n) begin
    if (!rst_n)
      unlock_reg <= UNLOCK_DEFAULT;
    else
      unlock_reg <= request_data;
  end

  always @(posedge register_clk[7] or negedge rst_n) begin
    if (!rst_n)
      segment_reg <= SEGMENT_DEFAULT;
    else
      segment_reg <= request_data;
  end

  assign carrier_acq = carrier_acq_reg;
  assign carrier_trk = carrier_trk_reg;
  assign timing_gain = timing_gain_reg;
  assign lock_detect = lock_detect_reg;
  assign acq_tau     = acq_tau_reg;
  assign unlock      = unlock_reg;
  assign segment     = segment_reg;

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  wire [2:0] channel = request_address[2:0];

  wire [15:0] channel_status = {status_seeded[channel],
                                status_position[10*channel +: 10],
                                status_flipped[channel],
                                status_overflow[channel],
                                status_sweeping[channel],
                                status_tracking[channel],
                                status_segment_lock[channel]};

  reg [15:0] read_value;

  always @(*) begin
    case (request_address[6:3])
      4'h0: begin
        case (channel)
          3'd0:    read_value = ID_VALUE;
          3'd1:    read_value = {8'd0, carrier_acq_reg};
          3'd2:    read_value = {8'd0, carrier_trk_reg};
          3'd3:    read_value = timing_gain_reg;
          3'd4:    read_value = {2'd0, lock_detect_reg};
          3'd5:    read_value = {6'd0, acq_tau_reg};
          3'd6:    read_value = unlock_reg;
          default: read_value = segment_reg;
        endcase
      end
      4'h2:    read_value = channel_status;
      4'h3:    read_value = status_freq[16*channel +: 16];
      4'h4:    read_value = status_phase[16*channel +: 16];
      default: read_value = 16'd0;
    endcase
  end

  // No reset: the ring node may be taking the held value as the core reset
  // is asserted.
  reg [15:0] read_hold;

  always @(posedge clk) begin
    if (execute)
      read_hold <= read_value;
  end

  assign read_data = read_hold;

endmodule
