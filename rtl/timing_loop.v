// ============================================================================
// timing_loop.v              Gardner timing loop and interpolation NCO
// ============================================================================

module timing_loop (
  input         clk,
  input         rst_n,
  input         test_mode,
  input  [15:0] timing_gain,

  input         sample_valid,
  input  [1:0]  sample_channel,
  output        strobe,
  output        strobe_ontime,
  output [7:0]  strobe_mu,

  input         interp_valid,
  input  [1:0]  interp_channel,
  input         interp_ontime,
  input  [9:0]  interp_i,
  input         interp_tracking,
  input         interp_seeded,
  input         seed_apply,
  input  [7:0]  seed_timing
);

  localparam signed [26:0] ONE_SAMPLE    = 27'sd16777216;
  localparam signed [26:0] STEP_NOMINAL  = 27'sd19486638;
  localparam signed [18:0] SEED_SAMPLES  = 19'sd152239;
  localparam signed [21:0] CONTROL_MAX   = 22'sd2097151;
  localparam signed [29:0] INTEGRAL_MAX  = 30'sd536870911;

  // --------------------------------------------------------------------------
  // Channel contexts
  // --------------------------------------------------------------------------

  wire [26:0] position_all        [0:3];
  wire [21:0] control_all         [0:3];
  wire [3:0]  wait_all;
  wire [3:0]  due_all;
  wire [3:0]  ontime_all;
  wire [21:0] control_pending_all [0:3];
  wire [25:0] seed_pending_all    [0:3];
  wire [9:0]  last_ontime_all     [0:3];
  wire [9:0]  last_mid_all        [0:3];
  wire [19:0] cross_all           [0:3];
  wire [29:0] integral_all        [0:3];

  // --------------------------------------------------------------------------
  // NCO, in the cycle the sample leaves its FIFO
  // --------------------------------------------------------------------------

  wire signed [26:0] position        = position_all[sample_channel];
  wire               apply           = due_all[sample_channel];
  wire signed [21:0] step_control    = apply ? control_pending_all[sample_channel] : control_all[sample_channel];
  wire signed [25:0] seed_add        = apply ? seed_pending_all[sample_channel] : 26'sd0;
  wire               emit            = position[26] | (position[25:24] == 2'b00);

  // Four operands through two carry-save rows and one carry-propagate adder
  wire [26:0]        step_term       = emit ? {{5{step_control[21]}}, step_control} : 27'd0;
  wire [26:0]        seed_term       = {seed_add[25], seed_add};
  wire [26:0]        fixed_term      = emit ? STEP_NOMINAL - ONE_SAMPLE : -ONE_SAMPLE;
  wire [26:0]        position_bits   = position;
  wire [26:0]        row1_sum        = position_bits ^ step_term ^ seed_term;
  wire [26:0]        row1_carry      = {(position_bits[25:0] & step_term[25:0]) | (position_bits[25:0] & seed_term[25:0]) |
                                        (step_term[25:0] & seed_term[25:0]), 1'b0};
  wire [26:0]        row2_sum        = row1_sum ^ row1_carry ^ fixed_term;
  wire [26:0]        row2_carry      = {(row1_sum[25:0] & row1_carry[25:0]) | (row1_sum[25:0] & fixed_term[25:0]) |
                                        (row1_carry[25:0] & fixed_term[25:0]), 1'b0};
  wire signed [26:0] position_next   = row2_sum + row2_carry;

  wire               ontime_now      = ontime_all[sample_channel];

  assign strobe        = emit;
  assign strobe_ontime = ontime_now;
  assign strobe_mu     = position[26] ? 8'd0 : position[23:16];

  // --------------------------------------------------------------------------
  // Stage T1: detector product
  // --------------------------------------------------------------------------

  wire signed [9:0]  interp_value = interp_i;
  wire signed [9:0]  multiplicand = interp_ontime ? last_mid_all[interp_channel] : last_ontime_all[interp_channel];
  wire signed [19:0] product      = interp_value * multiplicand;

  reg               t1_valid;
  reg [1:0]         t1_channel;
  reg               t1_ontime;
  reg               t1_tracking;
  reg               t1_seeded;
  reg signed [19:0] t1_product;
  reg signed [7:0]  t1_seed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid    <= 1'b0;
      t1_channel  <= 2'd0;
      t1_ontime   <= 1'b0;
      t1_tracking <= 1'b0;
      t1_seeded   <= 1'b0;
      t1_product  <= 20'sd0;
      t1_seed     <= 8'sd0;
    end else begin
      t1_valid    <= interp_valid;
      t1_channel  <= interp_channel;
      t1_ontime   <= interp_ontime;
      t1_tracking <= interp_tracking;
      t1_seeded   <= interp_seeded;
      t1_product  <= product;
      t1_seed     <= seed_apply ? seed_timing : 8'sd0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage T2: Gardner error and filter terms
  // --------------------------------------------------------------------------

  // P (bits 3:0) in acquisition, and in tracking unless T (bits 10:8) is
  // set; I (bits 7:4) in tracking. In acquisition the integrator runs from
  // the carrier seed with the shift A (bits 15:14), and not at all with
  // A = 0: before the seed the detector turns with twice the carrier phase
  // error.
  wire [3:0] tracking_shift     = {1'b0, timing_gain[10:8]};
  wire [1:0] acquisition_shift  = timing_gain[15:14];
  wire [3:0] proportional_shift = (t1_tracking && tracking_shift != 4'd0) ? tracking_shift : timing_gain[3:0];
  wire [3:0] integral_shift     = t1_tracking ? timing_gain[7:4] : {2'd0, acquisition_shift};
  wire       integrating        = t1_tracking | (t1_seeded & (acquisition_shift != 2'd0));

  wire signed [20:0] error        = $signed(cross_all[t1_channel]) - t1_product;
  wire signed [20:0] increment    = integrating ? error >>> integral_shift : 21'sd0;
  wire signed [32:0] error_scaled = error <<< 12;
  wire signed [32:0] proportional = error_scaled >>> proportional_shift;

  reg               t2_valid;
  reg [1:0]         t2_channel;
  reg signed [20:0] t2_increment;
  reg signed [32:0] t2_proportional;
  reg signed [7:0]  t2_seed;
  reg signed [29:0] t2_integral;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t2_valid        <= 1'b0;
      t2_channel      <= 2'd0;
      t2_increment    <= 21'sd0;
      t2_proportional <= 33'sd0;
      t2_seed         <= 8'sd0;
      t2_integral     <= 30'sd0;
    end else begin
      t2_valid        <= t1_valid & t1_ontime;
      t2_channel      <= t1_channel;
      t2_increment    <= increment;
      t2_proportional <= proportional;
      t2_seed         <= t1_seed;
      t2_integral     <= integral_all[t1_channel];
    end
  end

  // --------------------------------------------------------------------------
  // Stage T3: integrator and pending NCO update
  // --------------------------------------------------------------------------

  wire signed [29:0] integral      = t2_integral;
  wire signed [33:0] control_sum   = integral + t2_increment + t2_proportional;
  wire signed [25:0] control_wide  = control_sum[33:8];
  wire signed [21:0] control_new   = (control_wide > CONTROL_MAX)  ? CONTROL_MAX :
                                     (control_wide < -CONTROL_MAX) ? -CONTROL_MAX :
                                     control_wide[21:0];
  wire signed [30:0] integral_sum  = integral + t2_increment;
  wire signed [29:0] integral_new  = (integral_sum > INTEGRAL_MAX)  ? INTEGRAL_MAX :
                                     (integral_sum < -INTEGRAL_MAX) ? -INTEGRAL_MAX :
                                     integral_sum[29:0];
  wire signed [25:0] seed_samples  = t2_seed * SEED_SAMPLES;

  // --------------------------------------------------------------------------
  // Per-channel registers
  // --------------------------------------------------------------------------

  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
      wire nco_load     = sample_valid && sample_channel == channel;
      wire sample_load  = interp_valid && interp_channel == channel;
      wire cross_load   = t1_valid && !t1_ontime && t1_channel == channel;
      wire update_load  = t2_valid && t2_channel == channel;
      wire nco_clk;
      wire sample_clk;
      wire cross_clk;
      wire update_clk;

      clock_gate u_gate_nco (
        .clk       (clk),
        .enable    (nco_load),
        .test_mode (test_mode),
        .gated_clk (nco_clk)
      );

      clock_gate u_gate_sample (
        .clk       (clk),
        .enable    (sample_load),
        .test_mode (test_mode),
        .gated_clk (sample_clk)
      );

      clock_gate u_gate_cross (
        .clk       (clk),
        .enable    (cross_load),
        .test_mode (test_mode),
        .gated_clk (cross_clk)
      );

      clock_gate u_gate_update (
        .clk       (clk),
        .enable    (update_load),
        .test_mode (test_mode),
        .gated_clk (update_clk)
      );

      // NCO state
      reg [26:0] position_reg;
      reg [21:0] control_reg;
      reg        wait_reg;
      reg        due_reg;
      reg        ontime_reg;

      always @(posedge nco_clk or negedge rst_n) begin
        if (!rst_n) begin
          position_reg <= 27'd0;
          control_reg  <= 22'd0;
          wait_reg     <= 1'b0;
          due_reg      <= 1'b0;
          ontime_reg   <= 1'b1;
        end else begin
          position_reg <= position_next;
          control_reg  <= step_control;
          wait_reg     <= emit & ontime_now;
          due_reg      <= wait_reg;
          ontime_reg   <= ontime_now ^ emit;
        end
      end

      // Detector history
      reg [9:0] last_ontime_reg;
      reg [9:0] last_mid_reg;

      always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
          last_ontime_reg <= 10'd0;
          last_mid_reg    <= 10'd0;
        end else begin
          if (interp_ontime)
            last_ontime_reg <= interp_i;
          else
            last_mid_reg <= interp_i;
        end
      end

      // Mid-symbol sample times the previous on-time sample
      reg [19:0] cross_reg;

      always @(posedge cross_clk or negedge rst_n) begin
        if (!rst_n)
          cross_reg <= 20'd0;
        else
          cross_reg <= t1_product;
      end

      // Loop filter and pending NCO update
      reg [29:0] integral_reg;
      reg [21:0] control_pending_reg;
      reg [25:0] seed_pending_reg;

      always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
          integral_reg        <= 30'd0;
          control_pending_reg <= 22'd0;
          seed_pending_reg    <= 26'd0;
        end else begin
          integral_reg        <= integral_new;
          control_pending_reg <= control_new;
          seed_pending_reg    <= seed_samples;
        end
      end

      assign position_all[channel]        = position_reg;
      assign control_all[channel]         = control_reg;
      assign wait_all[channel]            = wait_reg;
      assign due_all[channel]             = due_reg;
      assign ontime_all[channel]          = ontime_reg;
      assign control_pending_all[channel] = control_pending_reg;
      assign seed_pending_all[channel]    = seed_pending_reg;
      assign last_ontime_all[channel]     = last_ontime_reg;
      assign last_mid_all[channel]        = last_mid_reg;
      assign cross_all[channel]           = cross_reg;
      assign integral_all[channel]        = integral_reg;
    end
  endgenerate

endmodule
