// ============================================================================
// hssync8_tb_runs.svh         Runs of the eight-channel derivative testbench
// ============================================================================

  // --------------------------------------------------------------------------
  // Register writes while the samples pause
  // --------------------------------------------------------------------------

  // One line per write: stimulus index of the pause, address, value
  localparam int     PAUSE_LINES = 8;
  localparam [43:0]  NO_PAUSE    = 44'hFFFFF_FF_FFFF;

  logic [43:0] pause_line [0:PAUSE_LINES-1];
  int          pause_count = 0;
  int          pause_symbols [8];

  task automatic load_pauses(input string name);
    string path;
    pause_line = '{default: NO_PAUSE};
    path = $sformatf("%s/%s/pauses.hex", case_dir, name);
    $readmemh(path, pause_line);
    for (pause_count = 0; pause_count < PAUSE_LINES && pause_line[pause_count] != NO_PAUSE; pause_count++) ;
    for (int k = 1; k < pause_count; k++)
      if (pause_line[k][43:24] != pause_line[0][43:24]) fail($sformatf("%s: more than one pause", path));
  endtask

  // The sample clock has stopped low after the word before `from`. That word
  // is driven before the clock restarts, so that its first rising edge
  // writes it.
  task automatic resume_play(input int from, input int to);
    sample_data     = stimulus[from];
    play_index      = from + 1;
    play_stop       = to;
    play_state      = PLAY_RUN;
    sample_clock_on = 1;
  endtask

  // Status polls of the cold start, kept while a second poll watches the
  // part after the pause
  int cold_changes [8];
  int cold_index [8];
  int cold_before [8];
  int cold_return [8];
  int cold_drops [8];
  int cold_seeded_first [8];
  int cold_seeded_before [8];
  int cold_seeded_index [8];

  task automatic begin_watch();
    gear_watch_on   = 1;
    gear_watch_busy = 1;
    fork
      watch_gears();
    join_none
  endtask

  task automatic end_watch();
    gear_watch_on = 0;
    wait (!gear_watch_busy);
  endtask

  task automatic keep_cold_watch();
    cold_changes       = gear_changes;
    cold_index         = gear_index;
    cold_before        = gear_before;
    cold_return        = gear_return_index;
    cold_drops         = lock_drops;
    cold_seeded_first  = seeded_first;
    cold_seeded_before = seeded_before;
    cold_seeded_index  = seeded_index;
  endtask

  task automatic restore_cold_watch();
    gear_changes      = cold_changes;
    gear_index        = cold_index;
    gear_before       = cold_before;
    gear_return_index = cold_return;
    lock_drops        = cold_drops;
    seeded_first      = cold_seeded_first;
    seeded_before     = cold_seeded_before;
    seeded_index      = cold_seeded_index;
  endtask

  // A set played whole from a cold start, with one pause for register
  // writes. The model changes the registers at the same word. The polls of
  // the cold start are in the gear arrays at the end, and the pause splits
  // the comparison, so that every symbol on both sides is checked.
  task automatic play_paused(input string name);
    int          stop;
    logic [6:0]  address;
    logic [15:0] value;
    load_set(name);
    load_pauses(name);
    stop = pause_count != 0 ? int'(pause_line[0][43:24]) : stimulus_count;
    start_up(1, 1, 0, stop);
    start_compare();
    begin_watch();

    if (pause_count != 0) begin
      wait_drain();
      end_watch();
      keep_cold_watch();
      pause_symbols = symbol_total;
      note($sformatf("%s: samples paused after word %0d, symbols %p", name, stop, pause_symbols));
      for (int k = 0; k < pause_count; k++) begin
        address = pause_line[k][22:16];
        value   = pause_line[k][15:0];
        reg_write(address, value);
        reg_expect[address] = value & reg_writable[address];
      end
      begin_watch();
      resume_play(stop, stimulus_count);
    end

    wait_drain();
    end_watch();
    check_compare_complete();
    check_all_locked(name);
    check_final_status(name);
    if (pause_count != 0) restore_cold_watch();
    check_seeds(name);
    stop_compare();
    for (int c = 0; c < CHANNELS; c++) check_lock_starts(c, name);
  endtask

  // --------------------------------------------------------------------------
  // a53: cold starts at the pull-in limit on the A/53 shape, registers at
  // their reset values
  // --------------------------------------------------------------------------

  // Every channel changes gear once, within 3.5 ms of its first sample (the
  // model's set holds that), and stays in tracking with its pilot within 25
  // degrees over the 1,024 symbols after the change. Every symbol, the final
  // status and the seeds equal the model's.
  task automatic run_a53();
    watchdog_ns = 5.0e6;
    play_set("a53");
    for (int c = 0; c < CHANNELS; c++) begin
      if (gear_index[c] < 0) begin
        fail($sformatf("a53: channel %0d never in tracking gear", c));
        continue;
      end
      if (gear_changes[c] != 1)
        fail($sformatf("a53: channel %0d changed gear %0d times, once expected", c, gear_changes[c]));
      check_pilot(c, gear_index[c], 1024, 25.0, "a53 after the gear change");
    end
  endtask

  // --------------------------------------------------------------------------
  // edges: segment peaks at the ends of the position count
  // --------------------------------------------------------------------------

  // Peak at segment lock and slip of each channel, in symbols
  localparam int EDGES_PEAK [8] = '{1, 256, 0, 831, 1, 256, 0, 831};
  localparam int EDGES_SLIP [8] = '{-1, -1, -1, 1, 1, -1, -1, 1};

  function automatic int first_of(input int peak);
    return (peak + SEGMENT - 3) % SEGMENT;
  endfunction

  // Every channel marks its starts three symbols before its peak, the peaks
  // at 0 and 1 by the wrap to 829 and 830. After the slip the starts move
  // once, by the slip, and stay at the neighbour, whose position CHAN_STATUS
  // reads at the end. Every symbol, the final status and the seeds equal the
  // model's.
  task automatic run_edges();
    logic [15:0] data;
    int          locked_first;
    int          followed_first;
    int          moves;
    int          moved_at;
    int          gap;
    watchdog_ns = 5.0e6;
    play_set("edges");

    for (int c = 0; c < CHANNELS; c++) begin
      locked_first   = first_of(EDGES_PEAK[c]);
      followed_first = first_of(EDGES_PEAK[c] + EDGES_SLIP[c]);
      if (start_list[c].size() < 4) begin
        fail($sformatf("edges: channel %0d marked %0d segment starts", c, start_list[c].size()));
        continue;
      end
      if (start_list[c][0] % SEGMENT != locked_first)
        fail($sformatf("edges: channel %0d first start at position %0d, %0d expected", c,
                       start_list[c][0] % SEGMENT, locked_first));

      moves    = 0;
      moved_at = -1;
      for (int k = 1; k < start_list[c].size(); k++) begin
        gap = start_list[c][k] - start_list[c][k - 1];
        if (gap == SEGMENT) continue;
        moves++;
        moved_at = start_list[c][k];
        if (gap != SEGMENT + EDGES_SLIP[c])
          fail($sformatf("edges: channel %0d starts %0d symbols apart at symbol %0d, the slip is %0d", c, gap,
                         start_list[c][k], EDGES_SLIP[c]));
      end
      if (moves != 1) fail($sformatf("edges: channel %0d moved its start %0d times, once expected", c, moves));
      if (start_list[c][$] % SEGMENT != followed_first)
        fail($sformatf("edges: channel %0d last start at position %0d, %0d expected", c,
                       start_list[c][$] % SEGMENT, followed_first));

      reg_read(ADDR_STATUS + 7'(c), data);
      note($sformatf("edges: channel %0d starts at position %0d, moves at symbol %0d, ends at %0d, status position %0d",
                     c, start_list[c][0] % SEGMENT, moved_at, start_list[c][$] % SEGMENT, data[14:5]));
      if (data[14:5] != 10'(followed_first))
        fail($sformatf("edges: channel %0d status position %0d, %0d expected", c, data[14:5], followed_first));
    end
  endtask

  // --------------------------------------------------------------------------
  // acquisition: pull-in after noise alone, steps in tracking, loss count 0
  // --------------------------------------------------------------------------

  // Every channel of the acquisition set is in tracking over these symbols,
  // before the half turns of the even channels (3.3 and 3.4 ms)
  localparam int HALF_TURN_FROM = 34400;

  task automatic run_acquisition8();
    logic [15:0] data;
    watchdog_ns = 6.0e6;
    play_paused("acquisition");

    // Gear change at the pull-in limit after 0.7 ms of noise alone
    for (int c = 0; c < CHANNELS; c++) begin
      if (gear_index[c] < 0) begin
        fail($sformatf("acquisition: channel %0d never in tracking gear", c));
        continue;
      end
      note($sformatf("acquisition: channel %0d in tracking gear by symbol %0d, %0d gear changes up to the pause",
                     c, gear_index[c], gear_changes[c]));
      check_pilot(c, gear_index[c], 1024, 25.0, "acquisition after the gear change");
    end

    // The odd channels leave tracking after the 120 degree jump and return.
    // The even ones do so once after their half turn, keep segment lock
    // through it and return at the true polarity; the slip of channels 0
    // and 4 neither takes them out of tracking nor moves the start.
    for (int c = 0; c < CHANNELS; c++) begin
      if (c % 2 == 1) begin
        if (gear_changes[c] < 3) fail($sformatf("acquisition: channel %0d did not leave tracking and return", c));
        check_pilot(c, pause_symbols[c] - 1024, 1024, 25.0, "acquisition after the phase jump");
        continue;
      end
      if (gear_changes[c] != 3)
        fail($sformatf("acquisition: channel %0d changed gear %0d times, once in and out and in again expected",
                       c, gear_changes[c]));
      if (lock_drops[c] != 0 || start_gaps[c] != 0)
        fail($sformatf("acquisition: channel %0d lost segment lock in its half turn (%0d drops seen, %0d gaps)",
                       c, lock_drops[c], start_gaps[c]));
      check_pilot(c, HALF_TURN_FROM, 1024, 20.0, "acquisition before the half turn");
      if (gear_return_index[c] >= 0)
        check_pilot(c, gear_return_index[c], 1024, 25.0, "acquisition after the return to tracking");
      check_pilot(c, pause_symbols[c] - 1024, 1024, 20.0, "acquisition at the end of the half turn");
    end

    // With a loss count of 0 each change to tracking ends at the next decided
    // symbol, which the symbols show; segment lock holds
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(ADDR_STATUS + 7'(c), data);
      if (data[0] !== 1'b1) fail($sformatf("acquisition: channel %0d ends with status %04h", c, data));
    end
    lose_segment_lock();
  endtask

  // Noise alone with a loss count of 1: segment lock ends at the first
  // missed segment, the position is held and no start is marked after it.
  // The model lost lock 9 segments into such noise with the default count.
  // A neighbour of the peak can win K segments of the noise first, so the
  // position read at the loss may lie one away from the set's final one.
  localparam int LOSS_LATEST = 12;

  task automatic lose_segment_lock();
    logic [15:0] data;
    bit          lost [8];
    int          from [8];
    int          lost_index [8];
    logic [9:0]  position [8];
    int          remaining;
    reg_write(7'h07, 16'h1308);
    reg_expect[7] = 16'h1308;
    fill_mode       = FILL_RANDOM;
    play_state      = PLAY_IDLE;
    sample_clock_on = 1;
    from            = symbol_total;
    lost            = '{default: 0};
    remaining       = CHANNELS;
    while (remaining > 0) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (lost[c]) continue;
        reg_read(ADDR_STATUS + 7'(c), data);
        if (data[0] === 1'b0) begin
          lost[c]       = 1;
          lost_index[c] = symbol_total[c];
          remaining--;
          note($sformatf("noise: channel %0d out of segment lock %0d symbols in, status %04h", c,
                         symbol_total[c] - from[c], data));
          position[c]   = data[14:5];
          if (!((int'(data[14:5]) - int'(final_status[3*c][14:5]) + SEGMENT + 1) % SEGMENT inside {0, 1, 2}))
            fail($sformatf("channel %0d position %0d at the loss of segment lock, %0d at the end of the set", c,
                           data[14:5], final_status[3*c][14:5]));
        end else if (symbol_total[c] - from[c] > LOSS_LATEST * SEGMENT) begin
          fail($sformatf("channel %0d still in segment lock %0d segments into noise", c, LOSS_LATEST));
          lost[c]       = 1;
          lost_index[c] = symbol_total[c];
          remaining--;
        end
      end
      ring_cycles(40);
    end
    wait_ns(20000.0);
    for (int c = 0; c < CHANNELS; c++) begin
      if (starts_after(c, lost_index[c]) != 0) fail($sformatf("channel %0d marked a start after losing segment lock", c));
      reg_read(ADDR_STATUS + 7'(c), data);
      if (data[14:5] !== position[c])
        fail($sformatf("channel %0d position %0d after the loss of segment lock, %0d at the loss", c, data[14:5],
                       position[c]));
    end
  endtask

  // --------------------------------------------------------------------------
  // polarity: phases, polarity flip, sample resets, segment lock with K = 15
  // --------------------------------------------------------------------------

  // Latest segment lock after a clear: evaluation 29 with K = 3, one more
  // for every further win
  function automatic int lock_latest();
    return LOCK_LATEST + segment_wins() - 3;
  endfunction

  task automatic relock_wide(input bit flipped [8]);
    logic [15:0] data;
    bit          relocked [8];
    int          unlocked_index [8];
    int          count_before;
    int          remaining;
    int          marks [$];
    int          first;

    // Polls until every channel shows segment lock: the flag holds up to
    // that read and is 0 in it
    relocked       = '{default: 0};
    unlocked_index = release_symbols;
    remaining      = CHANNELS;
    while (remaining > 0 && play_state != PLAY_DONE) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (relocked[c]) continue;
        count_before = symbol_total[c];
        reg_read(ADDR_STATUS + 7'(c), data);
        if (data[0] === 1'b1) begin
          relocked[c] = 1;
          remaining--;
          note($sformatf("polarity: channel %0d in segment lock %0d symbols after the release, status %04h", c,
                         symbol_total[c] - release_symbols[c], data));
          if (data[4] !== 1'b0) fail($sformatf("channel %0d kept the flag at its new segment lock, status %04h", c, data));
        end else begin
          unlocked_index[c] = count_before;
          if (data[4] !== flipped[c]) fail($sformatf("channel %0d flag changed before segment lock, status %04h", c, data));
          if (count_before - release_symbols[c] > lock_latest() * SEGMENT) begin
            fail($sformatf("channel %0d without segment lock %0d symbols after the release, past evaluation %0d", c,
                           count_before - release_symbols[c], lock_latest()));
            relocked[c] = 1;
            remaining--;
          end
        end
      end
      ring_cycles(40);
    end
    for (int c = 0; c < CHANNELS; c++)
      if (!relocked[c]) fail($sformatf("channel %0d not in segment lock by the end of the relock set", c));

    // Three starts on every channel, none before the lock was read, none
    // before the settling and K wins, each on the sync pattern
    for (int c = 0; c < CHANNELS; c++)
      while (starts_after(c, release_symbols[c]) < 3 && play_state != PLAY_DONE) wait_ns(1000.0);
    wait_ns(2000.0);
    stop_play();
    wait_ns(3000.0);
    for (int c = 0; c < CHANNELS; c++) begin
      marks.delete();
      foreach (start_list[c][k])
        if (start_list[c][k] >= release_symbols[c] && marks.size() < 3) marks.push_back(start_list[c][k]);
      if (marks.size() < 3) begin
        fail($sformatf("channel %0d marked %0d segment starts after the sample reset", c, marks.size()));
        continue;
      end
      first = marks[0] - release_symbols[c];
      note($sformatf("polarity: channel %0d first start %0d symbols after the release", c, first));
      if (marks[0] < unlocked_index[c])
        fail($sformatf("channel %0d marked symbol %0d while CHAN_STATUS showed no segment lock up to %0d", c, first,
                       unlocked_index[c] - release_symbols[c]));
      if (first <= lock_earliest())
        fail($sformatf("channel %0d marked a start %0d symbols after the release, the settling and K = %0d wins end at %0d",
                       c, first, segment_wins(), lock_earliest()));
      check_segment_start(c, marks, "after the sample reset with K = 15");
    end
  endtask

  task automatic run_polarity8();
    logic [15:0] data;
    bit          flipped [8];
    watchdog_ns = 9.0e6;

    // Phases over the circle, 10 dB SNR at first, a one-segment half turn,
    // then a half-turn step that the flip undoes where the model flips
    play_set("polarity");
    for (int c = 0; c < CHANNELS; c++) begin
      check_pilot(c, symbol_total[c] - 512, 512, 20.0, "polarity end");
      flipped[c] = final_status[3*c][4];
    end

    // Sample resets at four phases of clk_sample and close to an edge, each
    // from segment lock; the flag stays through them
    sample_clock_on = 1;
    play_state      = PLAY_IDLE;
    for (int c = 0; c < CHANNELS; c++) reg_check(ADDR_STATUS + 7'(c), final_status[3*c][15:0], "before the sample resets");
    sample_reset_round(1, 3.3);
    sample_reset_round(0, 17.9);
    sample_reset_round(1, 31.1);
    sample_reset_round(0, 38.7);
    edge_reset_round();
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(ADDR_STATUS + 7'(c), data);
      if (data[1:0] !== 2'b00 || data[4] !== flipped[c] || data[15] !== 1'b0)
        fail($sformatf("channel %0d status %04h after the sample resets", c, data));
    end

    // K = 15 on the relock set after one more sample reset
    reg_write(7'h07, 16'h4F08);
    reg_expect[7] = 16'h4F08;
    @(posedge clk_sample);
    wait_ns(13.0);
    sample_rst_n = 0;
    forget_segments();
    first_allowed = 0;
    wait_ns(1000.0);
    fill_mode = FILL_RANDOM;
    load_set("relock");
    release_sample_reset(1, 0, stimulus_count);
    first_allowed = 1;
    relock_wide(flipped);
  endtask
