// ============================================================================
// sync_engine.v              Four-channel synchronizer engine
// ============================================================================

module sync_engine (
  input         clk,
  input         rst_n,
  input         test_mode,

  input         sample_clk,
  input         sample_write_rst_n,
  input         sample_write_enable,
  input  [79:0] sample_data,
  input         sample_reset_active,

  input  [7:0]  carrier_acq,
  input  [7:0]  carrier_trk,
  input  [15:0] timing_gain,
  input  [13:0] lock_detect,
  input  [9:0]  acq_tau,
  input  [15:0] unlock,
  input  [15:0] segment,

  output        eq_sym_valid,
  output [1:0]  eq_sym_chan,
  output [19:0] eq_sym_data,
  output        eq_sym_first,
  input         eq_corr_valid,
  input  [1:0]  eq_corr_chan,
  input  [7:0]  eq_corr_phase,

  output [3:0]  status_segment_lock,
  output [3:0]  status_tracking,
  output [3:0]  status_sweeping,
  output [3:0]  status_overflow,
  output [3:0]  status_flipped,
  output [3:0]  status_seeded,
  output [39:0] status_position,
  output [63:0] status_freq,
  output [63:0] status_phase
);

  // --------------------------------------------------------------------------
  // Slot rotation
  // --------------------------------------------------------------------------

  reg [1:0] slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot <= 2'd0;
    else
      slot <= slot + 2'd1;
  end

  // --------------------------------------------------------------------------
  // Sample FIFOs
  // --------------------------------------------------------------------------

  wire [19:0] fifo_data  [0:3];
  wire [3:0]  fifo_valid;
  wire [3:0]  fifo_overflow;

  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_fifo
      sample_fifo u_fifo (
        .write_clk    (sample_clk),
        .write_rst_n  (sample_write_rst_n),
        .write_enable (sample_write_enable),
        .write_data   (sample_data[20 * channel +: 20]),
        .overflow     (fifo_overflow[channel]),
        .clk          (clk),
        .rst_n        (rst_n),
        .discard      (sample_reset_active),
        .read         (slot == channel),
        .read_data    (fifo_data[channel]),
        .read_valid   (fifo_valid[channel])
      );

      sync_bit u_overflow_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fifo_overflow[channel]),
        .q     (status_overflow[channel])
      );
    end
  endgenerate

  wire        sample_valid = fifo_valid[slot];
  wire [19:0] sample_now   = fifo_data[slot];

  // --------------------------------------------------------------------------
  // Timing loop and interpolator
  // --------------------------------------------------------------------------

  wire       strobe;
  wire       strobe_ontime;
  wire [7:0] strobe_mu;

  wire       interp_valid;
  wire [1:0] interp_channel;
  wire       interp_ontime;
  wire [9:0] interp_i;
  wire [9:0] interp_q;

  wire       derotated_valid;
  wire [1:0] derotated_channel;
  wire       derotated_ontime;
  wire [9:0] derotated_i;
  wire [9:0] derotated_q;

  wire [3:0] tracking;
  wire [3:0] settled;

  // A channel whose pilot loop has settled correlates coherently, with the
  // acquisition of TIMING_GAIN field A not 0.
  wire [3:0] coherent = settled & {4{timing_gain[15:14] != 2'd0}};
  wire [3:0] carrier_seeded;

  wire        seed_apply;
  wire [15:0] seed_phase_raw;
  wire [7:0]  seed_timing_raw;
  wire [1:0]  seed_kind;
  wire        segment_lock;

  // A timing seed is delivered divided by 2^S (TIMING_GAIN[13:12]), rounded
  // towards 0, and its carrier part, a quarter turn per symbol, follows it.
  // Carrier seeds and the half turn of a polarity flip pass unchanged.
  wire [1:0]  seed_shift     = timing_gain[13:12];
  wire [7:0]  seed_magnitude = seed_timing_raw[7] ? -seed_timing_raw : seed_timing_raw;
  wire [7:0]  seed_scaled    = seed_magnitude >> seed_shift;
  wire [7:0]  seed_signed    = seed_timing_raw[7] ? -seed_scaled : seed_scaled;
  wire [7:0]  seed_timing    = seed_kind[1] ? seed_signed : seed_timing_raw;
  wire [15:0] seed_phase     = seed_kind[1] ? {{2{seed_signed[7]}}, seed_signed, 6'd0} : seed_phase_raw;

  timing_loop u_timing (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .timing_gain     (timing_gain),
    .sample_valid    (sample_valid),
    .sample_channel  (slot),
    .strobe          (strobe),
    .strobe_ontime   (strobe_ontime),
    .strobe_mu       (strobe_mu),
    .interp_valid    (derotated_valid),
    .interp_channel  (derotated_channel),
    .interp_ontime   (derotated_ontime),
    .interp_i        (derotated_i),
    .interp_tracking (tracking[derotated_channel]),
    .interp_seeded   (carrier_seeded[derotated_channel]),
    .seed_apply      (seed_apply),
    .seed_timing     (seed_timing)
  );

  farrow_interp u_farrow (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .sample_valid   (sample_valid),
    .sample_channel (slot),
    .sample_data    (sample_now),
    .strobe         (strobe),
    .strobe_ontime  (strobe_ontime),
    .strobe_mu      (strobe_mu),
    .interp_valid   (interp_valid),
    .interp_channel (interp_channel),
    .interp_ontime  (interp_ontime),
    .interp_i       (interp_i),
    .interp_q       (interp_q)
  );

  // --------------------------------------------------------------------------
  // Carrier loop
  // --------------------------------------------------------------------------

  wire        take;
  wire [1:0]  take_channel;
  wire [10:0] take_value;
  wire [3:0]  reacquire;

  carrier_loop u_carrier (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .carrier_acq       (carrier_acq),
    .carrier_trk       (carrier_trk),
    .lock_detect       (lock_detect),
    .acq_tau           (acq_tau),
    .unlock            (unlock),
    .pilot_restart     (timing_gain[11]),
    .block_mean        (timing_gain[15:14] != 2'd0),
    .interp_valid      (interp_valid),
    .interp_channel    (interp_channel),
    .interp_ontime     (interp_ontime),
    .interp_i          (interp_i),
    .interp_q          (interp_q),
    .derotated_valid   (derotated_valid),
    .derotated_channel (derotated_channel),
    .derotated_ontime  (derotated_ontime),
    .derotated_i       (derotated_i),
    .derotated_q       (derotated_q),
    .seed_apply        (seed_apply),
    .seed_phase        (seed_phase),
    .seed_kind         (seed_kind),
    .segment_lock      (segment_lock),
    .reacquire         (reacquire),
    .take              (take),
    .take_channel      (take_channel),
    .take_value        (take_value),
    .tracking          (tracking),
    .settled           (settled),
    .carrier_seeded    (carrier_seeded),
    .status_seeded     (status_seeded),
    .status_freq       (status_freq),
    .status_phase      (status_phase)
  );

  assign status_tracking = tracking;

  // --------------------------------------------------------------------------
  // Segment correlator and accumulator banks
  // --------------------------------------------------------------------------

  wire [3:0]  update_valid;
  wire [9:0]  update_position;
  wire [11:0] update_magnitude;
  wire [3:0]  result_valid;
  wire [39:0] result_position;
  wire [63:0] result_value;
  wire [3:0]  sweep_start;
  wire        symbol_first;

  segment_correlator u_correlator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .interp_valid        (derotated_valid),
    .interp_channel      (derotated_channel),
    .interp_ontime       (derotated_ontime),
    .interp_i            (derotated_i),
    .interp_q            (derotated_q),
    .channel_tracking    (tracking),
    .channel_coherent    (coherent),
    .sample_reset_active (sample_reset_active),
    .segment             (segment),
    .update_valid        (update_valid),
    .update_position     (update_position),
    .update_magnitude    (update_magnitude),
    .result_valid        (result_valid),
    .result_position     (result_position),
    .result_value        (result_value),
    .sweep_start         (sweep_start),
    .symbol_first        (symbol_first),
    .seed_apply          (seed_apply),
    .seed_phase          (seed_phase_raw),
    .seed_timing         (seed_timing_raw),
    .seed_flip           (),               // half turn already in seed_phase
    .seed_kind           (seed_kind),
    .segment_lock        (segment_lock),
    .status_segment_lock (status_segment_lock),
    .status_position     (status_position),
    .status_flipped      (status_flipped),
    .reacquire           (reacquire)
  );

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_bank
      wire        ram_enable;
      wire        ram_write;
      wire [8:0]  ram_address;
      wire [31:0] ram_write_data;
      wire [31:0] ram_write_mask;
      wire [31:0] ram_read_data;

      accumulator_bank u_bank (
        .clk              (clk),
        .rst_n            (rst_n),
        .sweep_start      (sweep_start[channel]),
        .sweeping         (status_sweeping[channel]),
        .update_valid     (update_valid[channel]),
        .update_position  (update_position),
        .update_magnitude (update_magnitude),
        .result_valid     (result_valid[channel]),
        .result_position  (result_position[10 * channel +: 10]),
        .result_value     (result_value[16 * channel +: 16]),
        .ram_enable       (ram_enable),
        .ram_write        (ram_write),
        .ram_address      (ram_address),
        .ram_write_data   (ram_write_data),
        .ram_write_mask   (ram_write_mask),
        .ram_read_data    (ram_read_data)
      );

      acc_ram u_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .write_mask (ram_write_mask),
        .read_data  (ram_read_data)
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Equalizer port
  // --------------------------------------------------------------------------

  eq_port u_eq_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .symbol_valid   (derotated_valid & derotated_ontime),
    .symbol_channel (derotated_channel),
    .symbol_data    ({derotated_q, derotated_i}),
    .symbol_first   (symbol_first),
    .eq_sym_valid   (eq_sym_valid),
    .eq_sym_chan    (eq_sym_chan),
    .eq_sym_data    (eq_sym_data),
    .eq_sym_first   (eq_sym_first),
    .corr_valid     (eq_corr_valid),
    .corr_channel   (eq_corr_chan),
    .corr_phase     (eq_corr_phase),
    .take           (take),
    .take_channel   (take_channel),
    .take_value     (take_value)
  );

endmodule
