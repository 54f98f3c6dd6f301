// ============================================================================
// hssync.v                   Huangshan-SYNC eight-channel synchronizer top
// ============================================================================

module hssync #(
  parameter ENGINES = 1
) (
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
  input  [11:0]  scan_in,
  output [11:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 12'd0;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  wire core_reset_n;
  wire sample_reset_n;
  wire ring_reset_n;
  wire core_reset_sample_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_reset_n)
  );

  reset_sync u_sample_reset (
    .clk         (clk_sample),
    .rst_n_async (sample_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (sample_reset_n)
  );

  reset_sync u_ring_reset (
    .clk         (clk_ring),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (ring_reset_n)
  );

  reset_sync u_core_reset_sample (
    .clk         (clk_sample),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_reset_sample_n)
  );

  // --------------------------------------------------------------------------
  // Sample write hold
  // --------------------------------------------------------------------------

  // Plain flops: the write enable falls only at a clock edge, so an
  // asynchronous reset never leaves a FIFO word or pointer written in part.
  reg  write_hold_stage;
  reg  write_hold;
  wire sample_write_enable = ~write_hold;
  wire sample_reset_active;

  always @(posedge clk_sample) begin
    write_hold_stage <= ~sample_reset_n;
    write_hold       <= write_hold_stage;
  end

  sync_bit u_sample_status (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (write_hold),
    .q     (sample_reset_active)
  );

  // --------------------------------------------------------------------------
  // Register ring and configuration
  // --------------------------------------------------------------------------

  wire        request_toggle;
  wire        request_write;
  wire [6:0]  request_address;
  wire [15:0] request_data;
  wire        acknowledge;
  wire [15:0] read_data;

  // The port goes in as it is. The node retimes it in two plain flops, whose
  // release latency is that of a reset synchronizer.
  ring_node u_ring_node (
    .clk             (clk_ring),
    .rst_n           (ring_reset_n),
    .core_rst_n      (core_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  wire [7:0]   carrier_acq;
  wire [7:0]   carrier_trk;
  wire [15:0]  timing_gain;
  wire [13:0]  lock_detect;
  wire [9:0]   acq_tau;
  wire [15:0]  unlock;
  wire [15:0]  segment;

  wire [7:0]   status_segment_lock;
  wire [7:0]   status_tracking;
  wire [7:0]   status_sweeping;
  wire [7:0]   status_overflow;
  wire [7:0]   status_flipped;
  wire [7:0]   status_seeded;
  wire [79:0]  status_position;
  wire [127:0] status_freq;
  wire [127:0] status_phase;

  config_regs u_config_regs (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .carrier_acq         (carrier_acq),
    .carrier_trk         (carrier_trk),
    .timing_gain         (timing_gain),
    .lock_detect         (lock_detect),
    .acq_tau             (acq_tau),
    .unlock              (unlock),
    .segment             (segment),
    .status_segment_lock (status_segment_lock),
    .status_tracking     (status_tracking),
    .status_sweeping     (status_sweeping),
    .status_overflow     (status_overflow),
    .status_flipped      (status_flipped),
    .status_seeded       (status_seeded),
    .status_position     (status_position),
    .status_freq         (status_freq),
    .status_phase        (status_phase)
  );

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------

  sync_engine u_engine0 (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .sample_clk          (clk_sample),
    .sample_write_rst_n  (core_reset_sample_n),
    .sample_write_enable (sample_write_enable),
    .sample_data         (sample_data[79:0]),
    .sample_reset_active (sample_reset_active),
    .carrier_acq         (carrier_acq),
    .carrier_trk         (carrier_trk),
    .timing_gain         (timing_gain),
    .lock_detect         (lock_detect),
    .acq_tau             (acq_tau),
    .unlock              (unlock),
    .segment             (segment),
    .eq_sym_valid        (eq_sym_valid[0]),
    .eq_sym_chan         (eq_sym_chan[1:0]),
    .eq_sym_data         (eq_sym_data[19:0]),
    .eq_sym_first        (eq_sym_first[0]),
    .eq_corr_valid       (eq_corr_valid[0]),
    .eq_corr_chan        (eq_corr_chan[1:0]),
    .eq_corr_phase       (eq_corr_phase[7:0]),
    .status_segment_lock (status_segment_lock[3:0]),
    .status_tracking     (status_tracking[3:0]),
    .status_sweeping     (status_sweeping[3:0]),
    .status_overflow     (status_overflow[3:0]),
    .status_flipped      (status_flipped[3:0]),
    .status_seeded       (status_seeded[3:0]),
    .status_position     (status_position[39:0]),
    .status_freq         (status_freq[63:0]),
    .status_phase        (status_phase[63:0])
  );

  generate
    if (ENGINES > 1) begin : g_engine1
      sync_engine u_engine1 (
        .clk                 (clk_core),
        .rst_n               (core_reset_n),
        .test_mode           (test_mode),
        .sample_clk          (clk_sample),
        .sample_write_rst_n  (core_reset_sample_n),
        .sample_write_enable (sample_write_enable),
        .sample_data         (sample_data[159:80]),
        .sample_reset_active (sample_reset_active),
        .carrier_acq         (carrier_acq),
        .carrier_trk         (carrier_trk),
        .timing_gain         (timing_gain),
        .lock_detect         (lock_detect),
        .acq_tau             (acq_tau),
        .unlock              (unlock),
        .segment             (segment),
        .eq_sym_valid        (eq_sym_valid[1]),
        .eq_sym_chan         (eq_sym_chan[3:2]),
        .eq_sym_data         (eq_sym_data[39:20]),
        .eq_sym_first        (eq_sym_first[1]),
        .eq_corr_valid       (eq_corr_valid[1]),
        .eq_corr_chan        (eq_corr_chan[3:2]),
        .eq_corr_phase       (eq_corr_phase[15:8]),
        .status_segment_lock (status_segment_lock[7:4]),
        .status_tracking     (status_tracking[7:4]),
        .status_sweeping     (status_sweeping[7:4]),
        .status_overflow     (status_overflow[7:4]),
        .status_flipped      (status_flipped[7:4]),
        .status_seeded       (status_seeded[7:4]),
        .status_position     (status_position[79:40]),
        .status_freq         (status_freq[127:64]),
        .status_phase        (status_phase[127:64])
      );
    end else begin : g_no_engine1
      // Channels 4 to 7 are absent and read as zero
      assign eq_sym_valid[1]             = 1'b0;
      assign eq_sym_chan[3:2]            = 2'd0;
      assign eq_sym_data[39:20]          = 20'd0;
      assign eq_sym_first[1]             = 1'b0;
      assign status_segment_lock[7:4]    = 4'd0;
      assign status_tracking[7:4]        = 4'd0;
      assign status_sweeping[7:4]        = 4'd0;
      assign status_overflow[7:4]        = 4'd0;
      assign status_flipped[7:4]         = 4'd0;
      assign status_seeded[7:4]          = 4'd0;
      assign status_position[79:40]      = 40'd0;
      assign status_freq[127:64]         = 64'd0;
      assign status_phase[127:64]        = 64'd0;
    end
  endgenerate

endmodule
