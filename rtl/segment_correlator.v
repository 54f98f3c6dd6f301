// ============================================================================
// segment_correlator.v       Segment sync correlation, lock and loop seeds
// ============================================================================

module segment_correlator (
  input         clk,
  input         rst_n,
  input         test_mode,

  input         interp_valid,
  input  [1:0]  interp_channel,
  input         interp_ontime,
  input  [9:0]  interp_i,
  input  [9:0]  interp_q,
  input  [3:0]  channel_tracking,
  input  [3:0]  channel_coherent,
  input         sample_reset_active,
  input  [15:0] segment,

  output [3:0]  update_valid,
  output [9:0]  update_position,
  output [11:0] update_magnitude,
  input  [3:0]  result_valid,
  input  [39:0] result_position,
  input  [63:0] result_value,
  output [3:0]  sweep_start,

  output        symbol_first,
  output        seed_apply,
  output [15:0] seed_phase,
  output [7:0]  seed_timing,
  output        seed_flip,
  output [1:0]  seed_kind,
  output        segment_lock,

  output [3:0]  status_segment_lock,
  output [39:0] status_position,
  output [3:0]  status_flipped,
  output [3:0]  reacquire
);

  localparam [9:0] LAST_POSITION = 10'd831;
  localparam [9:0] FIRST_OFFSET  = 10'd829;
  localparam [2:0] SEED_DELAY    = 3'd6;
  localparam [3:0] AVERAGE_LAST  = 4'd7;
  localparam [4:0] SETTLE_LAST   = 5'd18;

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] EARLY   = 3'd1;
  localparam [2:0] CENTER  = 3'd2;
  localparam [2:0] LATE    = 3'd3;
  localparam [2:0] DELIVER = 3'd4;

  // --------------------------------------------------------------------------
  // Channel contexts, gathered
  // --------------------------------------------------------------------------

  wire [239:0] ontime_history_all;
  wire [239:0] mid_history_all;
  wire [39:0]  position_all;
  wire [11:0]  state_all;
  wire [3:0]   flip_all;
  wire [3:0]   locked_all;
  wire [39:0]  peak_all;
  wire [39:0]  first_all;
  wire [39:0]  candidate_all;
  wire [19:0]  settle_all;
  wire [15:0]  wins_all;
  wire [15:0]  misses_all;
  wire [7:0]   negatives_all;
  wire [3:0]   clearing_all;
  wire [3:0]   flipped_all;
  wire [63:0]  best_value_all;
  wire [39:0]  best_position_all;
  wire [103:0] segment_sum_all;
  wire [59:0]  early_all;
  wire [59:0]  late_all;
  wire [15:0]  averaged_all;
  wire [3:0]   carrier_due_all;
  wire [3:0]   timing_job_all;
  wire [95:0]  seed_word_all;
  wire [3:0]   first_due;
  wire [3:0]   seed_due;

  // --------------------------------------------------------------------------
  // Stage 0: history, partial sums, marker and seed outputs
  // --------------------------------------------------------------------------

  wire       accept  = interp_valid & ~sample_reset_active;
  wire [1:0] channel = interp_channel;

  wire [59:0] history = interp_ontime ? ontime_history_all[60*channel +: 60]
                                      : mid_history_all[60*channel +: 60];

  wire [10:0] sum_a_i = {interp_i[9], interp_i} + {history[49], history[49:40]};
  wire [10:0] sum_a_q = {interp_q[9], interp_q} + {history[59], history[59:50]};
  wire [10:0] sum_b_i = {history[9], history[9:0]} + {history[29], history[29:20]};
  wire [10:0] sum_b_q = {history[19], history[19:10]} + {history[39], history[39:30]};

  wire seed_now = accept & interp_ontime & seed_due[channel];

  assign symbol_first = accept & interp_ontime & first_due[channel];
  assign seed_apply   = seed_now & (flip_all[channel] | ~channel_tracking[channel]);
  assign seed_flip    = seed_now & flip_all[channel];
  assign seed_phase   = seed_word_all[24*channel+8 +: 16];
  assign seed_timing  = seed_word_all[24*channel +: 8];

  // Seed kind for the carrier loop's seed bits, none for a polarity flip
  wire seed_loop = seed_now & ~flip_all[channel] & ~channel_tracking[channel];

  assign seed_kind = {seed_loop & timing_job_all[channel], seed_loop & ~timing_job_all[channel]};

  // Peak against the bank mean, one stage ahead of the evaluation. The last
  // update of the closing segment is in the sum seven cycles after its symbol
  // entered stage 0, and the symbol at position 0 enters at least eight
  // cycles after it, since a mid-symbol lies between.
  wire [15:0] best_now    = best_value_all[16*channel +: 16];
  wire [25:0] sum_now     = segment_sum_all[26*channel +: 26];
  wire [25:0] peak_scaled = {1'b0, best_now, 9'd0} + {6'd0, best_now, 4'd0} + {9'd0, best_now, 1'b0};
  wire        ratio       = peak_scaled > sum_now;

  reg         p1_valid;
  reg         p1_ontime;
  reg  [1:0]  p1_channel;
  reg  [9:0]  p1_position;
  reg  [10:0] p1_sum_a_i;
  reg  [10:0] p1_sum_a_q;
  reg  [10:0] p1_sum_b_i;
  reg  [10:0] p1_sum_b_q;
  reg         p1_ratio;
  reg         p1_coherent;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_coherent <= 1'b0;
      p1_valid    <= 1'b0;
      p1_ontime   <= 1'b0;
      p1_channel  <= 2'd0;
      p1_position <= 10'd0;
      p1_sum_a_i  <= 11'd0;
      p1_sum_a_q  <= 11'd0;
      p1_sum_b_i  <= 11'd0;
      p1_sum_b_q  <= 11'd0;
      p1_ratio    <= 1'b0;
    end else begin
      p1_valid    <= accept;
      p1_ontime   <= interp_ontime;
      p1_channel  <= channel;
      p1_position <= position_all[10*channel +: 10];
      p1_sum_a_i  <= sum_a_i;
      p1_sum_a_q  <= sum_a_q;
      p1_sum_b_i  <= sum_b_i;
      p1_sum_b_q  <= sum_b_q;
      p1_ratio    <= ratio;
      p1_coherent <= channel_coherent[channel];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: correlation, rectification, segment evaluation
  // --------------------------------------------------------------------------

  wire [11:0] correlation_i = {p1_sum_a_i[10], p1_sum_a_i} - {p1_sum_b_i[10], p1_sum_b_i};
  wire [11:0] correlation_q = {p1_sum_a_q[10], p1_sum_a_q} - {p1_sum_b_q[10], p1_sum_b_q};
  wire [11:0] absolute_i    = correlation_i[11] ? 12'd0 - correlation_i : correlation_i;
  wire [11:0] absolute_q    = correlation_q[11] ? 12'd0 - correlation_q : correlation_q;
  wire        i_larger      = absolute_i >= absolute_q;
  wire [10:0] larger        = i_larger ? absolute_i[10:0] : absolute_q[10:0];
  wire [10:2] smaller       = i_larger ? absolute_q[10:2] : absolute_i[10:2];
  wire        i_dominant    = absolute_i > absolute_q;

  // Evaluation of the segment that ends before position 0
  wire        evaluate      = p1_valid & p1_ontime & (p1_position == 10'd0) & ~sample_reset_active;
  wire [7:0]  best_top      = best_value_all[16*p1_channel+8 +: 8];
  wire [9:0]  winner        = best_position_all[10*p1_channel +: 10];
  wire [9:0]  candidate     = candidate_all[10*p1_channel +: 10];
  wire [3:0]  wins          = wins_all[4*p1_channel +: 4];
  wire        settled       = settle_all[5*p1_channel +: 5] == SETTLE_LAST;
  wire [3:0]  misses        = misses_all[4*p1_channel +: 4];
  wire [9:0]  peak          = peak_all[10*p1_channel +: 10];
  wire        locked        = locked_all[p1_channel];

  wire [7:0]  threshold     = segment[7:0];
  wire [3:0]  wins_needed   = segment[11:8];
  wire [3:0]  misses_needed = segment[15:12];

  wire [9:0]  peak_before   = (peak == 10'd0) ? LAST_POSITION : peak - 10'd1;
  wire [9:0]  peak_after    = (peak == LAST_POSITION) ? 10'd0 : peak + 10'd1;
  wire        above         = best_top > threshold;
  wire        counts        = above & p1_ratio;
  wire        centred       = counts & (winner == peak);
  wire        neighbour     = counts & ((winner == peak_before) | (winner == peak_after));
  wire        same          = winner == candidate;

  wire [3:0]  wins_more     = (wins == 4'd15) ? wins : wins + 4'd1;
  wire [3:0]  misses_more   = (misses == 4'd15) ? misses : misses + 4'd1;

  wire [3:0]  evaluated_wins = ~counts ? 4'd0 : same ? wins_more : 4'd1;
  wire        lock_now       = ~locked & settled & counts & (evaluated_wins >= wins_needed);
  wire        follow         = neighbour & (evaluated_wins >= wins_needed);
  wire        loss           = locked & ~centred & ~neighbour & (misses_more >= misses_needed);
  wire [9:0]  winner_first   = (winner < 10'd3) ? winner + FIRST_OFFSET : winner - 10'd3;

  // Lock as this interpolant leaves it, for its stage C4 in the carrier loop
  assign segment_lock = evaluate ? (lock_now | (locked & ~loss)) : locked;

  reg         p2_valid;
  reg         p2_ontime;
  reg  [1:0]  p2_channel;
  reg  [9:0]  p2_position;
  reg  [11:0] p2_correlation_i;
  reg  [11:0] p2_correlation_q;
  reg  [10:0] p2_larger;
  reg  [10:2] p2_smaller;
  reg         p2_i_dominant;
  reg         p2_coherent;
  reg  [3:0]  sweep_start_reg;
  reg         sample_reset_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid         <= 1'b0;
      p2_ontime        <= 1'b0;
      p2_channel       <= 2'd0;
      p2_position      <= 10'd0;
      p2_correlation_i <= 12'd0;
      p2_correlation_q <= 12'd0;
      p2_larger        <= 11'd0;
      p2_smaller       <= 9'd0;
      p2_i_dominant    <= 1'b0;
      p2_coherent      <= 1'b0;
    end else begin
      p2_valid         <= p1_valid & ~sample_reset_active;
      p2_ontime        <= p1_ontime;
      p2_channel       <= p1_channel;
      p2_position      <= p1_position;
      p2_correlation_i <= correlation_i;
      p2_correlation_q <= correlation_q;
      p2_larger        <= larger;
      p2_smaller       <= smaller;
      p2_i_dominant    <= i_dominant;
      p2_coherent      <= p1_coherent;
    end
  end

  // Sweep on loss of lock and at the end of a sample reset
  wire sample_reset_end = sample_reset_seen & ~sample_reset_active;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_start_reg   <= 4'd0;
      sample_reset_seen <= 1'b0;
    end else begin
      sweep_start_reg   <= ({4{evaluate & loss}} & (4'd1 << p1_channel)) | {4{sample_reset_end}};
      sample_reset_seen <= sample_reset_active;
    end
  end

  assign sweep_start = sweep_start_reg;

  // --------------------------------------------------------------------------
  // Stage 2: magnitude and accumulator update
  // --------------------------------------------------------------------------

  // An on-time symbol of a coherent channel (pilot loop settled) adds its
  // in-phase correlation alone, whose peak is one symbol wide.
  wire [11:0] envelope  = {1'b0, p2_larger} + {3'b000, p2_smaller[10:2]} + {4'b0000, p2_smaller[10:3]};
  wire [11:0] in_phase  = p2_correlation_i[11] ? 12'd0 - p2_correlation_i : p2_correlation_i;
  wire [11:0] magnitude = (p2_ontime & p2_coherent) ? in_phase : envelope;
  wire        update    = p2_valid & p2_ontime & ~clearing_all[p2_channel] & ~sample_reset_active;

  reg         p3_valid;
  reg         p3_ontime;
  reg  [1:0]  p3_channel;
  reg  [9:0]  p3_position;
  reg  [11:0] p3_correlation_i;
  reg  [11:0] p3_correlation_q;
  reg  [11:0] p3_magnitude;
  reg         p3_i_dominant;
  reg  [3:0]  update_valid_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid         <= 1'b0;
      p3_ontime        <= 1'b0;
      p3_channel       <= 2'd0;
      p3_position      <= 10'd0;
      p3_correlation_i <= 12'd0;
      p3_correlation_q <= 12'd0;
      p3_magnitude     <= 12'd0;
      p3_i_dominant    <= 1'b0;
      update_valid_reg <= 4'd0;
    end else begin
      p3_valid         <= p2_valid & ~sample_reset_active;
      p3_ontime        <= p2_ontime;
      p3_channel       <= p2_channel;
      p3_position      <= p2_position;
      p3_correlation_i <= p2_correlation_i;
      p3_correlation_q <= p2_correlation_q;
      p3_magnitude     <= magnitude;
      p3_i_dominant    <= p2_i_dominant;
      update_valid_reg <= {4{update}} & (4'd1 << p2_channel);
    end
  end

  assign update_valid     = update_valid_reg;
  assign update_position  = p3_position;
  assign update_magnitude = p3_magnitude;

  // --------------------------------------------------------------------------
  // Stage 3: seed capture, polarity, end of clearing
  // --------------------------------------------------------------------------

  wire       settle      = p3_valid & ~sample_reset_active;
  wire [2:0] state       = state_all[3*p3_channel +: 3];
  wire [9:0] settle_peak = peak_all[10*p3_channel +: 10];
  wire [1:0] negatives   = negatives_all[2*p3_channel +: 2];
  wire       at_peak     = locked_all[p3_channel] & (p3_position == settle_peak);

  wire capture_center = p3_ontime & at_peak & (state == CENTER);
  wire check_polarity = p3_ontime & at_peak & (state == IDLE);
  wire negative       = p3_correlation_i[11] & p3_i_dominant;
  wire flip_now       = check_polarity & negative & (negatives == 2'd2);

  wire [1:0] negatives_next = flip_now ? 2'd0 : negative ? negatives + 2'd1 : 2'd0;

  wire clear_done     = p3_ontime & clearing_all[p3_channel] & (p3_position == LAST_POSITION);
  wire capture_early  = ~p3_ontime & (state == EARLY) & (p3_position == settle_peak);
  wire capture_late   = ~p3_ontime & (state == LATE);

  // Carrier job in the first segment after lock, timing job after eight
  wire [3:0] averaged     = averaged_all[4*p3_channel +: 4];
  wire       carrier_due  = carrier_due_all[p3_channel];
  wire       request      = capture_late & (carrier_due | (averaged == AVERAGE_LAST));

  // Early and late sums share one adder, since one interpolant settles per cycle
  wire [14:0] sum_before = capture_early ? early_all[15*p3_channel +: 15] : late_all[15*p3_channel +: 15];
  wire [14:0] sum_base   = (averaged == 4'd0) ? 15'd0 : sum_before;
  wire [14:0] sum_next   = sum_base + {3'b000, p3_magnitude};

  // --------------------------------------------------------------------------
  // Seed calculation, shared
  // --------------------------------------------------------------------------

  reg  [3:0]  pending;
  reg  [1:0]  job_channel;
  wire        calculator_busy;
  wire        calculator_done;
  wire [15:0] calculator_phase;
  wire [7:0]  calculator_timing;

  wire [1:0]  next_job = pending[0] ? 2'd0 :
                         pending[1] ? 2'd1 :
                         pending[2] ? 2'd2 : 2'd3;
  wire        launch   = (|pending) & ~calculator_busy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 4'd0;
      job_channel <= 2'd0;
    end else if (sample_reset_active) begin
      pending     <= 4'd0;
    end else begin
      pending <= (pending & ~({4{launch}} & (4'd1 << next_job)))
               | ({4{settle & request}} & (4'd1 << p3_channel));
      if (launch)
        job_channel <= next_job;
    end
  end

  seed_calculator u_seed_calculator (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (launch),
    .start_x (seed_word_all[24*next_job+12 +: 12]),
    .start_y (seed_word_all[24*next_job +: 12]),
    .early   (early_all[15*next_job+3 +: 12]),
    .late    (late_all[15*next_job+3 +: 12]),
    .busy    (calculator_busy),
    .done    (calculator_done),
    .phase   (calculator_phase),
    .timing  (calculator_timing)
  );

  // --------------------------------------------------------------------------
  // Channel contexts
  // --------------------------------------------------------------------------

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : slot

      wire select0 = accept & (channel == c);
      wire select1 = evaluate & (p1_channel == c);
      wire select3 = settle & (p3_channel == c);
      wire finish  = calculator_done & (job_channel == c);

      wire ontime_clock;
      wire mid_clock;
      wire control_clock;
      wire search_clock;
      wire early_clock;
      wire late_clock;
      wire word_clock;

      clock_gate u_ontime_gate (
        .clk       (clk),
        .enable    (select0 & interp_ontime),
        .test_mode (test_mode),
        .gated_clk (ontime_clock)
      );

      clock_gate u_mid_gate (
        .clk       (clk),
        .enable    (select0 & ~interp_ontime),
        .test_mode (test_mode),
        .gated_clk (mid_clock)
      );

      clock_gate u_control_gate (
        .clk       (clk),
        .enable    (sample_reset_active | (select0 & interp_ontime) | select1 | select3),
        .test_mode (test_mode),
        .gated_clk (control_clock)
      );

      clock_gate u_search_gate (
        .clk       (clk),
        .enable    (sample_reset_active | select1 | result_valid[c]),
        .test_mode (test_mode),
        .gated_clk (search_clock)
      );

      clock_gate u_early_gate (
        .clk       (clk),
        .enable    (select3 & capture_early),
        .test_mode (test_mode),
        .gated_clk (early_clock)
      );

      clock_gate u_late_gate (
        .clk       (clk),
        .enable    (select3 & capture_late),
        .test_mode (test_mode),
        .gated_clk (late_clock)
      );

      clock_gate u_word_gate (
        .clk       (clk),
        .enable    ((select3 & (capture_center | flip_now)) | finish),
        .test_mode (test_mode),
        .gated_clk (word_clock)
      );

      // Symbol histories, newest in the low bits. These registers load on
      // every edge of their gated clock, so the gate enable is their only enable.
      reg [59:0] ontime_history;
      reg [59:0] mid_history;

      always @(posedge ontime_clock or negedge rst_n) begin
        if (!rst_n)
          ontime_history <= 60'd0;
        else
          ontime_history <= {ontime_history[39:0], interp_q, interp_i};
      end

      always @(posedge mid_clock or negedge rst_n) begin
        if (!rst_n)
          mid_history <= 60'd0;
        else
          mid_history <= {mid_history[39:0], interp_q, interp_i};
      end

      // Position, lock and seed sequence
      reg [9:0] position;
      reg [2:0] countdown;
      reg [2:0] seed_state;
      reg       flip;
      reg       lock;
      reg [9:0] lock_peak;
      reg [9:0] lock_first;
      reg [9:0] lock_candidate;
      reg [3:0] lock_wins;
      reg [4:0] settle_count;
      reg [3:0] lock_misses;
      reg [1:0] lock_negatives;
      reg       clearing;
      reg       flipped;
      reg [3:0] average_count;
      reg       carrier_pending;
      reg       timing_pending;
      reg       timing_job;

      always @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
          position       <= 10'd0;
          countdown      <= 3'd0;
          seed_state     <= IDLE;
          flip           <= 1'b0;
          lock           <= 1'b0;
          lock_peak      <= 10'd0;
          lock_first     <= 10'd0;
          lock_candidate <= 10'd0;
          lock_wins      <= 4'd0;
          settle_count   <= 5'd0;
          lock_misses    <= 4'd0;
          lock_negatives <= 2'd0;
          clearing       <= 1'b0;
          flipped        <= 1'b0;
          average_count   <= 4'd0;
          carrier_pending <= 1'b0;
          timing_pending  <= 1'b0;
          timing_job      <= 1'b0;
        end else if (sample_reset_active) begin
          position       <= 10'd0;
          countdown      <= 3'd0;
          seed_state     <= IDLE;
          lock           <= 1'b0;
          lock_wins      <= 4'd0;
          settle_count   <= 5'd0;
          lock_misses    <= 4'd0;
          lock_negatives <= 2'd0;
          clearing       <= 1'b1;
        end else if (select0 & interp_ontime) begin
          position <= (position == LAST_POSITION) ? 10'd0 : position + 10'd1;
          if (countdown != 3'd0)
            countdown <= countdown - 3'd1;
          if (countdown == 3'd1 && seed_state == DELIVER)
            seed_state <= timing_pending ? EARLY : IDLE;
        end else if (select1) begin
          // The settling count follows the threshold alone, so it gives the
          // age of the bank. Wins wait for 18 segments, because a young bank
          // holds noise values far above its mean.
          if (!lock && (!above || !settled)) begin
            settle_count <= above ? settle_count + 5'd1 : 5'd0;
            lock_wins    <= 4'd0;
          end else if (!lock) begin
            lock_wins      <= lock_now ? 4'd0 : evaluated_wins;
            lock_candidate <= counts ? winner : lock_candidate;
            if (lock_now) begin
              lock           <= 1'b1;
              lock_peak      <= winner;
              lock_first     <= winner_first;
              lock_misses    <= 4'd0;
              lock_negatives <= 2'd0;
              flipped         <= 1'b0;
              seed_state      <= EARLY;
              average_count   <= 4'd0;
              carrier_pending <= 1'b1;
              timing_pending  <= 1'b1;
            end
          end else if (centred) begin
            lock_misses <= 4'd0;
            lock_wins   <= 4'd0;
          end else if (neighbour) begin
            lock_misses    <= 4'd0;
            lock_wins      <= follow ? 4'd0 : evaluated_wins;
            lock_candidate <= same ? lock_candidate : winner;
            if (follow) begin
              lock_peak  <= winner;
              lock_first <= winner_first;
            end
          end else if (loss) begin
            lock           <= 1'b0;
            lock_wins      <= 4'd0;
            settle_count   <= 5'd0;
            lock_misses    <= 4'd0;
            lock_negatives <= 2'd0;
            seed_state     <= IDLE;
            clearing       <= 1'b1;
          end else begin
            lock_misses <= misses_more;
            lock_wins   <= 4'd0;
          end
        end else if (select3) begin
          if (capture_center)
            seed_state <= LATE;
          if (check_polarity)
            lock_negatives <= negatives_next;
          if (flip_now) begin
            flipped    <= 1'b1;
            flip       <= 1'b1;
            seed_state <= DELIVER;
            countdown  <= SEED_DELAY;
          end
          if (clear_done)
            clearing <= 1'b0;
          if (capture_early)
            seed_state <= CENTER;
          if (capture_late) begin
            average_count <= averaged + 4'd1;
            seed_state    <= request ? DELIVER : EARLY;
          end
          if (request) begin
            countdown       <= SEED_DELAY;
            flip            <= 1'b0;
            timing_job      <= ~carrier_pending;
            carrier_pending <= 1'b0;
            timing_pending  <= carrier_pending;
          end
        end
      end

      // Peak search and bank sum over the current segment
      reg [15:0] best_value_reg;
      reg [9:0]  best_position_reg;
      reg [25:0] segment_sum;

      always @(posedge search_clock or negedge rst_n) begin
        if (!rst_n) begin
          best_value_reg    <= 16'd0;
          best_position_reg <= 10'd0;
          segment_sum       <= 26'd0;
        end else if (sample_reset_active || select1) begin
          best_value_reg    <= 16'd0;
          best_position_reg <= 10'd0;
          segment_sum       <= 26'd0;
        end else if (result_valid[c]) begin
          segment_sum <= segment_sum + {10'd0, result_value[16*c +: 16]};
          if (result_value[16*c +: 16] > best_value_reg) begin
            best_value_reg    <= result_value[16*c +: 16];
            best_position_reg <= result_position[10*c +: 10];
          end
        end
      end

      // Seed operands, then the seed itself, each loading on its own gated clock.
      // A timing seed carries a quarter turn per symbol of phase, because moving
      // the strobe turns the derotated VSB symbols by that much.
      reg [14:0] early_sum;
      reg [14:0] late_sum;
      reg [23:0] seed_word;

      always @(posedge early_clock or negedge rst_n) begin
        if (!rst_n)
          early_sum <= 15'd0;
        else
          early_sum <= sum_next;
      end

      always @(posedge late_clock or negedge rst_n) begin
        if (!rst_n)
          late_sum <= 15'd0;
        else
          late_sum <= sum_next;
      end

      always @(posedge word_clock or negedge rst_n) begin
        if (!rst_n)
          seed_word <= 24'd0;
        else if (finish)
          seed_word <= timing_job ? {{2{calculator_timing[7]}}, calculator_timing, 6'd0, calculator_timing}
                                  : {calculator_phase, 8'd0};
        else if (flip_now)
          seed_word <= 24'h800000;
        else
          seed_word <= {p3_correlation_i, p3_correlation_q};
      end

      assign ontime_history_all[60*c +: 60] = ontime_history;
      assign mid_history_all[60*c +: 60]    = mid_history;
      assign position_all[10*c +: 10]       = position;
      assign state_all[3*c +: 3]            = seed_state;
      assign flip_all[c]                    = flip;
      assign locked_all[c]                  = lock;
      assign peak_all[10*c +: 10]           = lock_peak;
      assign first_all[10*c +: 10]          = lock_first;
      assign candidate_all[10*c +: 10]      = lock_candidate;
      assign wins_all[4*c +: 4]             = lock_wins;
      assign settle_all[5*c +: 5]           = settle_count;
      assign misses_all[4*c +: 4]           = lock_misses;
      assign negatives_all[2*c +: 2]        = lock_negatives;
      assign clearing_all[c]                = clearing;
      assign flipped_all[c]                 = flipped;
      assign best_value_all[16*c +: 16]     = best_value_reg;
      assign best_position_all[10*c +: 10]  = best_position_reg;
      assign segment_sum_all[26*c +: 26]    = segment_sum;
      assign early_all[15*c +: 15]          = early_sum;
      assign late_all[15*c +: 15]           = late_sum;
      assign averaged_all[4*c +: 4]         = average_count;
      assign carrier_due_all[c]             = carrier_pending;
      assign timing_job_all[c]              = timing_job;
      assign seed_word_all[24*c +: 24]      = seed_word;

      assign first_due[c] = lock & (position == lock_first);
      assign seed_due[c]  = (countdown == 3'd1) & (seed_state == DELIVER);

    end
  endgenerate

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign status_segment_lock = locked_all;
  assign status_position     = first_all;
  assign status_flipped      = flipped_all;
  assign reacquire           = {4{sample_reset_active}};

endmodule
