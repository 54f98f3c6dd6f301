// ============================================================================
// carrier_loop.v             Four-stage decision-directed carrier loop
// ============================================================================

module carrier_loop (
  input             clk,
  input             rst_n,
  input             test_mode,

  input      [7:0]  carrier_acq,
  input      [7:0]  carrier_trk,
  input      [13:0] lock_detect,
  input      [9:0]  acq_tau,
  input      [15:0] unlock,
  input             pilot_restart,
  input             block_mean,

  input             interp_valid,
  input      [1:0]  interp_channel,
  input             interp_ontime,
  input      [9:0]  interp_i,
  input      [9:0]  interp_q,

  output reg        derotated_valid,
  output reg [1:0]  derotated_channel,
  output reg        derotated_ontime,
  output reg [9:0]  derotated_i,
  output reg [9:0]  derotated_q,

  input             seed_apply,
  input      [15:0] seed_phase,
  input      [1:0]  seed_kind,
  input             segment_lock,
  input      [3:0]  reacquire,

  output            take,
  output     [1:0]  take_channel,
  input      [10:0] take_value,

  output     [3:0]  tracking,
  output     [3:0]  settled,
  output     [3:0]  carrier_seeded,
  output     [3:0]  status_seeded,
  output     [63:0] status_freq,
  output     [63:0] status_phase
);

  localparam signed [28:0] FREQUENCY_MAX = 29'sd268435455;

  // --------------------------------------------------------------------------
  // Channel contexts, gathered
  // --------------------------------------------------------------------------

  wire [23:0] phase_all     [0:3];
  wire [28:0] frequency_all [0:3];
  wire [5:0]  lock_all      [0:3];
  wire [11:0] loss_all      [0:3];
  wire [13:0] recent_all    [0:3];
  wire [13:0] older_all     [0:3];
  wire [19:0] level_all     [0:3];
  wire [5:0]  count_all     [0:3];
  wire [19:0] sum_all       [0:3];
  wire [16:0] oldest_all    [0:3];
  wire [2:0]  settle_all    [0:3];
  wire [22:0] block_all     [0:3];
  wire [3:0]  carrier_seeded_all;
  wire [3:0]  timing_seeded_all;

  // --------------------------------------------------------------------------
  // Stage C1: phase to sine and cosine
  // --------------------------------------------------------------------------

  wire [23:0] c1_phase    = phase_all[interp_channel];
  wire [1:0]  quadrant    = c1_phase[23:22];
  wire [7:0]  table_index = c1_phase[21:14];
  wire [7:0]  table_low;
  wire [7:0]  table_high;

  sine_table u_sine_low (
    .index (table_index),
    .value (table_low)
  );

  sine_table u_sine_high (
    .index (~table_index),
    .value (table_high)
  );

  wire signed [8:0] low_positive  = {1'b0, table_low};
  wire signed [8:0] high_positive = {1'b0, table_high};

  reg signed [8:0] sine;
  reg signed [8:0] cosine;

  always @(*) begin
    case (quadrant)
      2'd0: begin
        sine   = low_positive;
        cosine = high_positive;
      end
      2'd1: begin
        sine   = high_positive;
        cosine = -low_positive;
      end
      2'd2: begin
        sine   = -low_positive;
        cosine = -high_positive;
      end
      default: begin
        sine   = -high_positive;
        cosine = low_positive;
      end
    endcase
  end

  reg              c1_valid;
  reg [1:0]        c1_channel;
  reg              c1_ontime;
  reg signed [9:0] c1_i;
  reg signed [9:0] c1_q;
  reg signed [8:0] c1_sine;
  reg signed [8:0] c1_cosine;
  reg [9:0]        c1_level;
  reg [13:0]       c1_outer;
  reg [11:0]       c1_small;
  reg [11:0]       c1_large;
  reg [8:0]        c1_pilot;

  // Thresholds and pilot from the level mean, beside the table
  wire [19:0] level_c1      = level_all[interp_channel];
  wire [9:0]  level_unit    = level_c1[19:10];
  wire [19:0] outer_product = acq_tau * level_unit;
  wire [17:0] small_product = lock_detect[7:0] * level_unit;
  wire [17:0] large_product = unlock[7:0] * level_unit;
  wire [22:0] pilot_product = {level_c1, 2'b00} + level_c1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid   <= 1'b0;
      c1_channel <= 2'd0;
      c1_ontime  <= 1'b0;
      c1_i       <= 10'sd0;
      c1_q       <= 10'sd0;
      c1_sine    <= 9'sd0;
      c1_cosine  <= 9'sd0;
      c1_level   <= 10'd0;
      c1_outer   <= 14'd0;
      c1_small   <= 12'd0;
      c1_large   <= 12'd0;
      c1_pilot   <= 9'd0;
    end else begin
      c1_valid   <= interp_valid;
      c1_channel <= interp_channel;
      c1_ontime  <= interp_ontime;
      c1_i       <= interp_i;
      c1_q       <= interp_q;
      c1_sine    <= sine;
      c1_cosine  <= cosine;
      c1_level   <= level_unit;
      c1_outer   <= outer_product[19:6];
      c1_small   <= small_product[17:6];
      c1_large   <= large_product[17:6];
      c1_pilot   <= pilot_product[22:14];
    end
  end

  // --------------------------------------------------------------------------
  // Stage C2: complex multiply by exp(-j phase)
  // --------------------------------------------------------------------------

  wire signed [19:0] product_i = c1_i * c1_cosine + c1_q * c1_sine + 20'sd128;
  wire signed [19:0] product_q = c1_q * c1_cosine - c1_i * c1_sine + 20'sd128;
  wire signed [11:0] rounded_i = product_i[19:8];
  wire signed [11:0] rounded_q = product_q[19:8];

  function [9:0] saturate10;
    input signed [11:0] value;
    begin
      if (value > 12'sd511)
        saturate10 = 10'h1FF;
      else if (value < -12'sd512)
        saturate10 = 10'h200;
      else
        saturate10 = value[9:0];
    end
  endfunction

  wire [9:0] limited_i = saturate10(rounded_i);
  wire [9:0] limited_q = saturate10(rounded_q);

  // Level multiples beside the multiply
  wire [9:0]  level_scale   = c1_level;
  wire [12:0] level_triple  = {2'd0, level_scale, 1'b0} + {3'd0, level_scale};
  wire [12:0] level_five    = {1'b0, level_scale, 2'b00} + {3'd0, level_scale};
  wire [12:0] level_seven   = {level_scale, 3'b000} - {3'd0, level_scale};

  wire       tracking_c2       = tracking[c1_channel];
  wire       carrier_seeded_c2 = carrier_seeded_all[c1_channel];
  wire       timing_seeded_c2  = timing_seeded_all[c1_channel];
  wire [2:0] settle_c2         = settle_all[c1_channel];

  // Acquisition gains one step lower once the frequency history has settled
  wire [3:0] settled_proportional = (carrier_acq[3:0] == 4'd0) ? 4'd0 : carrier_acq[3:0] - 4'd1;
  wire [3:0] settled_integral     = (carrier_acq[7:4] == 4'd0) ? 4'd0 : carrier_acq[7:4] - 4'd1;
  wire [7:0] settled_gains        = {settled_integral, settled_proportional};
  wire       settled_step         = settle_c2[2] | settle_c2[1];
  wire [7:0] gains_c2    = tracking_c2 ? carrier_trk : settled_step ? settled_gains : carrier_acq;

  reg        c2_tracking;
  reg        c2_carrier_seeded;
  reg        c2_timing_seeded;
  reg [3:0]  c2_proportional;
  reg [3:0]  c2_integral;
  reg [13:0] c2_older;
  reg [13:0] c2_outer;
  reg [11:0] c2_small;
  reg [11:0] c2_large;
  reg [8:0]  c2_pilot;
  reg [9:0]  c2_level1;
  reg [12:0] c2_level3;
  reg [12:0] c2_level5;
  reg [12:0] c2_level7;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_tracking       <= 1'b0;
      c2_carrier_seeded <= 1'b0;
      c2_timing_seeded  <= 1'b0;
      c2_proportional   <= 4'd0;
      c2_integral       <= 4'd0;
      c2_older          <= 14'd0;
      c2_outer          <= 14'd0;
      c2_small          <= 12'd0;
      c2_large          <= 12'd0;
      c2_pilot          <= 9'd0;
      c2_level1         <= 10'd0;
      c2_level3         <= 13'd0;
      c2_level5         <= 13'd0;
      c2_level7         <= 13'd0;
    end else begin
      c2_tracking       <= tracking_c2;
      c2_carrier_seeded <= carrier_seeded_c2;
      c2_timing_seeded  <= timing_seeded_c2;
      c2_proportional   <= gains_c2[3:0];
      c2_integral       <= gains_c2[7:4];
      c2_older          <= older_all[c1_channel];
      c2_outer          <= c1_outer;
      c2_small          <= c1_small;
      c2_large          <= c1_large;
      c2_pilot          <= c1_pilot;
      c2_level1         <= level_scale;
      c2_level3         <= level_triple;
      c2_level5         <= level_five;
      c2_level7         <= level_seven;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derotated_valid   <= 1'b0;
      derotated_channel <= 2'd3;
      derotated_ontime  <= 1'b0;
      derotated_i       <= 10'd0;
      derotated_q       <= 10'd0;
    end else begin
      derotated_valid   <= c1_valid;
      derotated_channel <= c1_channel;
      derotated_ontime  <= c1_ontime;
      derotated_i       <= limited_i;
      derotated_q       <= limited_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage C3: pilot removal, slicer, phase error
  // --------------------------------------------------------------------------

  wire [1:0]         c3_index_channel = derotated_channel;
  wire signed [9:0]  pilot_level  = {1'b0, c2_pilot};
  wire signed [9:0]  in_phase     = derotated_i;
  wire signed [9:0]  quadrature   = derotated_q;
  wire signed [11:0] data         = in_phase - pilot_level;
  wire               negative     = data[11];
  wire [11:0]        magnitude    = negative ? -data : data;
  wire [13:0]        magnitude4   = {magnitude, 2'b00};
  wire [13:0]        level1       = {4'd0, c2_level1};
  wire [13:0]        level2       = {3'd0, c2_level1, 1'b0};
  wire [13:0]        level3       = {1'b0, c2_level3};
  wire [13:0]        level4       = {2'd0, c2_level1, 2'b00};
  wire [13:0]        level5       = {1'b0, c2_level5};
  wire [13:0]        level6       = {c2_level3, 1'b0};
  wire [13:0]        level7       = {1'b0, c2_level7};

  reg [2:0]  index;
  reg [13:0] index_level;

  always @(*) begin
    if (magnitude4 < level2) begin
      index       = 3'd1;
      index_level = level1;
    end else if (magnitude4 < level4) begin
      index       = 3'd3;
      index_level = level3;
    end else if (magnitude4 < level6) begin
      index       = 3'd5;
      index_level = level5;
    end else begin
      index       = 3'd7;
      index_level = level7;
    end
  end

  // Quadrature times the decision plus a pilot weight of four levels
  wire signed [13:0] q1  = quadrature;
  wire signed [13:0] q3  = (q1 <<< 1) + q1;
  wire signed [13:0] q5  = (q1 <<< 2) + q1;
  wire signed [13:0] q7  = (q1 <<< 3) - q1;
  wire signed [13:0] q9  = (q1 <<< 3) + q1;
  wire signed [13:0] q11 = (q1 <<< 3) + q3;

  wire signed [13:0] q4  = q1 <<< 2;
  wire signed [13:0] q1n = -q1;
  wire signed [13:0] q3n = -q3;

  // Pilot alone until the carrier seed, then the decision is added on outer
  // decisions, and on every symbol in tracking. The products come from the
  // early quadrature side, so the slicer's index and outer compare drive
  // only the last two multiplexers.
  wire               tracking_c3 = c2_tracking;
  wire               seeded_c3   = c2_carrier_seeded;

  reg signed [13:0] decision_weighted;

  always @(*) begin
    case ({negative, index})
      4'b0_001: decision_weighted = q5;
      4'b0_011: decision_weighted = q7;
      4'b0_101: decision_weighted = q9;
      4'b0_111: decision_weighted = q11;
      4'b1_001: decision_weighted = q3;
      4'b1_011: decision_weighted = q1;
      4'b1_101: decision_weighted = q1n;
      default:  decision_weighted = q3n;
    endcase
  end

  // Context of the channel read ahead of C4, which alone writes it. The
  // proportional term uses the phase error of two on-time symbols back: an
  // immediate kick follows the data and biases the Gardner detector.
  wire               symbol_c3   = derotated_valid & derotated_ontime;
  wire signed [13:0] older_c3    = symbol_c3 ? $signed(c2_older) : 14'sd0;
  wire [23:0]        delayed_c3  = $signed(older_c3) <<< c2_proportional;
  wire [28:0]        frequency_c3 = frequency_all[c3_index_channel];
  wire [16:0]        advance_c3  = derotated_valid ? frequency_c3[28:12] : 17'd0;
  wire               outer       = magnitude4 >= c2_outer;
  wire               decided     = derotated_valid & derotated_ontime & (tracking_c3 | outer);
  wire               sliced      = tracking_c3 | (seeded_c3 & outer);
  wire signed [13:0] weighted    = sliced ? decision_weighted : q4;
  wire signed [14:0] slicer      = $signed({1'b0, magnitude4}) - $signed({1'b0, index_level});

  reg               c3_valid;
  reg [1:0]         c3_channel;
  reg               c3_ontime;
  reg               c3_decided;
  reg signed [13:0] c3_error;
  reg signed [14:0] c3_slicer;
  reg [11:0]        c3_magnitude;
  reg [11:0]        c3_small;
  reg [11:0]        c3_large;
  reg               c3_tracking;
  reg               c3_carrier_seeded;
  reg               c3_timing_seeded;
  reg [3:0]         c3_integral;
  reg [23:0]        c3_phase;
  reg [23:0]        c3_delayed;
  reg [16:0]        c3_advance;
  reg [28:0]        c3_frequency;
  reg [5:0]         c3_lock;
  reg [11:0]        c3_loss;
  reg [19:0]        c3_level;
  reg [5:0]         c3_count;
  reg [19:0]        c3_sum;
  reg [16:0]        c3_oldest;
  reg [2:0]         c3_settle;
  reg               c3_settled;
  reg               c3_seed_apply;
  reg [15:0]        c3_seed_phase;
  reg               c3_seed_carrier;
  reg               c3_seed_timing;

  // Reset values equal the context reset values, because C4 writes these
  // back into channel 2 in the first cycle after reset. The channel fields
  // reset in rotation order (see farrow_interp), so C4 then takes channels
  // 2, 3, 0, 1 and the read ahead never misses a write-back.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_valid          <= 1'b0;
      c3_channel        <= 2'd2;
      c3_ontime         <= 1'b0;
      c3_decided        <= 1'b0;
      c3_error          <= 14'sd0;
      c3_slicer         <= 15'sd0;
      c3_magnitude      <= 12'd0;
      c3_small          <= 12'd0;
      c3_large          <= 12'd0;
      c3_tracking       <= 1'b0;
      c3_carrier_seeded <= 1'b0;
      c3_timing_seeded  <= 1'b0;
      c3_integral       <= 4'd0;
      c3_phase          <= 24'd0;
      c3_delayed        <= 24'd0;
      c3_advance        <= 17'd0;
      c3_frequency      <= 29'd0;
      c3_lock           <= 6'd0;
      c3_loss           <= 12'd0;
      c3_level          <= 20'd131072;
      c3_count          <= 6'd0;
      c3_sum            <= 20'd0;
      c3_oldest         <= 17'd0;
      c3_settle         <= 3'd0;
      c3_settled        <= 1'b0;
      c3_seed_apply     <= 1'b0;
      c3_seed_phase     <= 16'd0;
      c3_seed_carrier   <= 1'b0;
      c3_seed_timing    <= 1'b0;
    end else begin
      c3_valid          <= derotated_valid;
      c3_channel        <= derotated_channel;
      c3_ontime         <= derotated_ontime;
      c3_decided        <= decided;
      c3_error          <= symbol_c3 ? weighted : 14'sd0;
      c3_slicer         <= slicer;
      c3_magnitude      <= magnitude;
      c3_small          <= c2_small;
      c3_large          <= c2_large;
      c3_tracking       <= tracking_c3;
      c3_carrier_seeded <= seeded_c3;
      c3_timing_seeded  <= c2_timing_seeded;
      c3_integral       <= c2_integral;
      c3_phase          <= phase_all[c3_index_channel];
      c3_delayed        <= delayed_c3;
      c3_advance        <= advance_c3;
      c3_frequency      <= frequency_c3;
      c3_lock           <= lock_all[c3_index_channel];
      c3_loss           <= loss_all[c3_index_channel];
      c3_level          <= level_all[c3_index_channel];
      c3_count          <= count_all[c3_index_channel];
      c3_sum            <= sum_all[c3_index_channel];
      c3_oldest         <= oldest_all[c3_index_channel];
      c3_settle         <= settle_all[c3_index_channel];
      c3_settled        <= settle_all[c3_index_channel] == 3'd7;
      c3_seed_apply     <= derotated_valid & seed_apply;
      c3_seed_phase     <= seed_phase;
      c3_seed_carrier   <= derotated_valid & seed_kind[0];
      c3_seed_timing    <= derotated_valid & seed_kind[1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage C4: gear filter, lock detector, next phase
  // --------------------------------------------------------------------------

  wire [1:0]  channel4     = c3_channel;
  wire        symbol       = c3_valid & c3_ontime;
  wire        tracking_now = c3_tracking;

  // Phase: five operands through two carry-save rows and one carry-propagate adder
  wire [23:0] advance      = {{7{c3_advance[16]}}, c3_advance};
  wire [23:0] seed_add     = c3_seed_apply ? {c3_seed_phase, 8'd0} : 24'd0;
  wire [23:0] correction   = {{3{take_value[10]}}, take_value, 10'd0};
  wire [23:0] row1_sum     = c3_phase ^ advance ^ c3_delayed;
  wire [23:0] row1_carry   = {(c3_phase[22:0] & advance[22:0]) | (c3_phase[22:0] & c3_delayed[22:0]) |
                              (advance[22:0] & c3_delayed[22:0]), 1'b0};
  wire [23:0] row2_sum     = row1_sum ^ row1_carry ^ seed_add;
  wire [23:0] row2_carry   = {(row1_sum[22:0] & row1_carry[22:0]) | (row1_sum[22:0] & seed_add[22:0]) |
                              (row1_carry[22:0] & seed_add[22:0]), 1'b0};
  wire [23:0] row3_sum     = row2_sum ^ row2_carry ^ correction;
  wire [23:0] row3_carry   = {(row2_sum[22:0] & row2_carry[22:0]) | (row2_sum[22:0] & correction[22:0]) |
                              (row2_carry[22:0] & correction[22:0]), 1'b0};
  wire [23:0] phase_next   = row3_sum + row3_carry;

  // Frequency integrator
  wire signed [28:0] frequency     = c3_frequency;
  wire signed [29:0] error_shift   = $signed(c3_error) <<< c3_integral;
  wire signed [29:0] frequency_sum = frequency + error_shift;
  // With pilot_restart (TIMING_GAIN bit 11) an integrator that reaches its
  // limit in the pilot stage (acquisition before the carrier seed) starts
  // again from 0 instead of resting there.
  wire               pilot_stage   = pilot_restart && !tracking_now && !c3_carrier_seeded;
  wire               frequency_hi  = frequency_sum > FREQUENCY_MAX;
  wire               frequency_lo  = frequency_sum < -FREQUENCY_MAX;
  wire signed [28:0] frequency_new = ((frequency_hi || frequency_lo) && pilot_stage) ? 29'sd0 :
                                     frequency_hi ? FREQUENCY_MAX :
                                     frequency_lo ? -FREQUENCY_MAX :
                                     frequency_sum[28:0];

  // Frequency history, written in the cycle after C4
  wire [5:0]         count_next  = c3_count + {5'd0, symbol};
  wire               push        = symbol && count_next == 6'd0;
  wire signed [16:0] mean        = c3_sum[19:3];

  reg               push_valid;
  reg               push_symbol;
  reg [1:0]         push_channel;
  reg signed [16:0] push_frequency;
  reg signed [19:0] push_sum;
  reg signed [16:0] push_oldest;
  reg [2:0]         push_settle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid     <= 1'b0;
      push_symbol    <= 1'b0;
      push_channel   <= 2'd0;
      push_frequency <= 17'sd0;
      push_sum       <= 20'sd0;
      push_oldest    <= 17'sd0;
      push_settle    <= 3'd0;
    end else begin
      push_valid     <= push;
      push_symbol    <= symbol;
      push_channel   <= channel4;
      push_frequency <= frequency_new[28:12];
      push_sum       <= c3_sum;
      push_oldest    <= c3_oldest;
      push_settle    <= c3_settle;
    end
  end

  // Block sum of the frequencies since the last entry, this symbol's included.
  // With block_mean (TIMING_GAIN[15:14] not 0) the entry is its mean over the
  // 64 symbols of the block, otherwise the frequency of the entry's symbol.
  wire signed [22:0] block_sum  = $signed(block_all[push_channel]) + push_frequency;
  wire signed [16:0] push_entry = block_mean ? block_sum[22:6] : push_frequency;
  wire [22:0]        block_next = push_valid ? 23'd0 : block_sum;

  wire signed [19:0] sum_next = push_sum + push_entry - push_oldest;

  // Settle count: entries in a row within 2048 of the mean of the eight before
  wire signed [17:0] settle_difference = $signed(push_entry) - $signed(push_sum[19:3]);
  wire               settle_near       = (settle_difference > -18'sd2048) && (settle_difference < 18'sd2048);
  wire [2:0]         settle_next       = !settle_near ? 3'd0 : (push_settle == 3'd7) ? 3'd7 : push_settle + 3'd1;

  // Seed bits, cleared in acquisition whenever segment lock is missing
  wire        restart             = reacquire[channel4];
  wire        seed_hold           = !c3_valid || tracking_now || segment_lock;
  wire        carrier_seeded_next = !restart && seed_hold && (c3_carrier_seeded || c3_seed_carrier);
  wire        timing_seeded_next  = !restart && seed_hold && (c3_timing_seeded || c3_seed_timing);

  // Lock and loss detectors. The timing seed restarts the lock count.
  wire [5:0]  lock_needed    = (lock_detect[13:8] == 6'd0) ? 6'd1 : lock_detect[13:8];
  wire [7:0]  loss_needed    = unlock[15:8];
  wire [14:0] slicer_abs     = c3_slicer[14] ? -c3_slicer : c3_slicer;
  wire        small_error    = slicer_abs < {3'd0, c3_small};
  wire        large_error    = slicer_abs >= {3'd0, c3_large};

  wire [5:0]  lock_now       = c3_seed_timing ? 6'd0 : c3_lock;
  wire [5:0]  lock_counted   = !c3_decided ? lock_now : small_error ? lock_now + 6'd1 : 6'd0;
  wire        gear_armed     = !tracking_now && c3_decided && lock_counted >= lock_needed;
  wire        gear_up        = gear_armed && c3_settled && timing_seeded_next;

  wire [11:0] loss_now       = c3_loss;
  wire [9:0]  loss_limit     = {1'b0, loss_needed, 1'b0} + {2'd0, loss_needed};
  wire [11:0] loss_counted   = !c3_decided ? loss_now :
                               large_error ? loss_now + 12'd3 :
                               (loss_now >= 12'd2) ? loss_now - 12'd2 : 12'd0;
  wire        gear_down      = tracking_now && c3_decided && loss_counted >= {2'd0, loss_limit};

  wire        tracking_next  = !restart && (gear_up || (tracking_now && !gear_down));
  wire [5:0]  lock_next      = (restart || tracking_now || gear_armed) ? 6'd0 : lock_counted;
  wire [11:0] loss_next      = (restart || !tracking_now || gear_down) ? 12'd0 : loss_counted;
  wire [28:0] frequency_next = gear_up ? {mean, 12'd0} : frequency_new;

  // Level mean
  wire [19:0]        level_now    = c3_level;
  wire signed [22:0] level_delta  = $signed({1'b0, c3_magnitude, 10'd0}) - $signed({3'd0, level_now});
  wire signed [20:0] level_sum    = $signed({1'b0, level_now}) + (level_delta >>> 10);
  wire [19:0]        level_next   = symbol ? level_sum[19:0] : level_now;

  // Every cycle belongs to one channel's C4, sample or not
  assign take         = 1'b1;
  assign take_channel = channel4;

  // --------------------------------------------------------------------------
  // Per-channel registers
  // --------------------------------------------------------------------------

  wire [3:0] tracking_all;

  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
      wire context_load = channel4 == channel;
      wire history_load = push_valid && push_channel == channel;
      wire block_load   = push_symbol && push_channel == channel;
      wire context_clk;
      wire history_clk;
      wire block_clk;

      clock_gate u_gate_context (
        .clk       (clk),
        .enable    (context_load),
        .test_mode (test_mode),
        .gated_clk (context_clk)
      );

      clock_gate u_gate_history (
        .clk       (clk),
        .enable    (history_load),
        .test_mode (test_mode),
        .gated_clk (history_clk)
      );

      clock_gate u_gate_block (
        .clk       (clk),
        .enable    (block_load),
        .test_mode (test_mode),
        .gated_clk (block_clk)
      );

      // Loop state
      reg [23:0] phase_reg;
      reg [28:0] frequency_reg;
      reg        tracking_reg;
      reg [5:0]  lock_reg;
      reg [11:0] loss_reg;
      reg [13:0] recent_reg;
      reg [13:0] older_reg;
      reg [19:0] level_reg;
      reg [5:0]  count_reg;
      reg        carrier_seeded_reg;
      reg        timing_seeded_reg;

      always @(posedge context_clk or negedge rst_n) begin
        if (!rst_n) begin
          phase_reg          <= 24'd0;
          frequency_reg      <= 29'd0;
          tracking_reg       <= 1'b0;
          lock_reg           <= 6'd0;
          loss_reg           <= 12'd0;
          recent_reg         <= 14'd0;
          older_reg          <= 14'd0;
          level_reg          <= 20'd131072;
          count_reg          <= 6'd0;
          carrier_seeded_reg <= 1'b0;
          timing_seeded_reg  <= 1'b0;
        end else begin
          phase_reg          <= phase_next;
          tracking_reg       <= tracking_next;
          lock_reg           <= lock_next;
          loss_reg           <= loss_next;
          level_reg          <= level_next;
          count_reg          <= count_next;
          carrier_seeded_reg <= carrier_seeded_next;
          timing_seeded_reg  <= timing_seeded_next;
          if (c3_valid)
            frequency_reg <= frequency_next;
          if (symbol) begin
            recent_reg <= c3_error;
            older_reg  <= recent_reg;
          end
        end
      end

      // Eight-deep frequency history and its running sum
      reg [16:0] history_reg [0:7];
      reg [19:0] sum_reg;
      reg [2:0]  settle_reg;

      integer slot;
      always @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
          for (slot = 0; slot < 8; slot = slot + 1)
            history_reg[slot] <= 17'd0;
          sum_reg     <= 20'd0;
          settle_reg  <= 3'd0;
        end else begin
          history_reg[0] <= push_entry;
          for (slot = 1; slot < 8; slot = slot + 1)
            history_reg[slot] <= history_reg[slot - 1];
          sum_reg     <= sum_next;
          settle_reg  <= settle_next;
        end
      end

      // Frequencies of the current history block
      reg [22:0] block_reg;

      always @(posedge block_clk or negedge rst_n) begin
        if (!rst_n)
          block_reg <= 23'd0;
        else
          block_reg <= block_next;
      end

      assign block_all[channel]          = block_reg;
      assign phase_all[channel]          = phase_reg;
      assign tracking_all[channel]       = tracking_reg;
      assign frequency_all[channel]      = frequency_reg;
      assign lock_all[channel]           = lock_reg;
      assign loss_all[channel]           = loss_reg;
      assign recent_all[channel]         = recent_reg;
      assign older_all[channel]          = older_reg;
      assign level_all[channel]          = level_reg;
      assign count_all[channel]          = count_reg;
      assign sum_all[channel]            = sum_reg;
      assign oldest_all[channel]         = history_reg[7];
      assign settle_all[channel]         = settle_reg;
      assign settled[channel]            = settle_reg == 3'd7;
      assign carrier_seeded_all[channel] = carrier_seeded_reg;
      assign timing_seeded_all[channel]  = timing_seeded_reg;

      assign status_freq[16 * channel +: 16]  = frequency_reg[28:13];
      assign status_phase[16 * channel +: 16] = phase_reg[23:8];
    end
  endgenerate

  assign tracking       = tracking_all;
  assign carrier_seeded = carrier_seeded_all;
  assign status_seeded  = timing_seeded_all;

endmodule
