// ============================================================================
// hssync_tb_runs.svh          Runs of the Huangshan-SYNC testbench
// ============================================================================

  // --------------------------------------------------------------------------
  // Shared checks
  // --------------------------------------------------------------------------

  // Status registers of every channel against the model's final status, one
  // line per channel with status, frequency and phase
  logic [16:0] final_status [0:23];

  task automatic check_final_status(input string name);
    string path;
    for (int i = 0; i < 24; i++) final_status[i] = 17'h10000;
    path = $sformatf("%s/%s/status.hex", case_dir, name);
    $readmemh(path, final_status);
    if (final_status[3 * set_channels - 1][16]) begin
      fail($sformatf("no final status read from %s", path));
      return;
    end
    for (int c = 0; c < 8; c++) begin
      reg_check(ADDR_STATUS + 7'(c), c < CHANNELS ? final_status[3*c][15:0] : 16'h0,
                $sformatf("%s channel %0d status", name, c));
      reg_check(ADDR_FREQ + 7'(c),   c < CHANNELS ? final_status[3*c + 1][15:0] : 16'h0,
                $sformatf("%s channel %0d frequency", name, c));
      reg_check(ADDR_PHASE + 7'(c),  c < CHANNELS ? final_status[3*c + 2][15:0] : 16'h0,
                $sformatf("%s channel %0d phase", name, c));
    end
  endtask

  // Every channel must have reached segment lock
  task automatic check_all_locked(input string name);
    for (int c = 0; c < CHANNELS; c++)
      if (lock_time[c] < 0.0) fail($sformatf("%s: channel %0d never marked a segment start", name, c));
  endtask

  // The pilot is the mean of the derotated symbols, at 1.25 levels on the
  // in-phase axis: its angle is the carrier phase error, and a negative
  // in-phase mean is a channel locked upside down.
  task automatic check_pilot(input int channel, input int from, input int count, input real bound,
                             input string what);
    real sum_i;
    real sum_q;
    real angle;
    sum_i = 0.0;
    sum_q = 0.0;
    if (from + count > symbol_total[channel] || from + count > MAX_SYMBOLS) begin
      fail($sformatf("%s: channel %0d has no %0d symbols from %0d", what, channel, count, from));
      return;
    end
    for (int k = from; k < from + count; k++) begin
      sum_i += real'($signed(received[channel * MAX_SYMBOLS + k][9:0]));
      sum_q += real'($signed(received[channel * MAX_SYMBOLS + k][19:10]));
    end
    angle = $atan2(sum_q, sum_i) * 180.0 / 3.14159265;
    note($sformatf("%s: channel %0d pilot %0.1f, %0.1f LSB, %0.1f degrees", what, channel,
                   sum_i / count, sum_q / count, angle));
    if (sum_i <= 0.0 || angle > bound || angle < -bound)
      fail($sformatf("%s: channel %0d pilot at %0.1f, %0.1f LSB, %0.1f degrees", what, channel,
                     sum_i / count, sum_q / count, angle));
  endtask

  // Gear and seed bit of every channel, polled over the ring while a set
  // plays. Each event is bracketed by the symbol counts before the last read
  // without it and after the first read with it.
  bit gear_watch_on   = 0;
  bit gear_watch_busy = 0;
  int gear_changes [8];
  int gear_index [8];
  int gear_before [8];
  int gear_return_index [8];
  int lock_drops [8];
  int seeded_first [8];
  int seeded_before [8];
  int seeded_index [8];

  task automatic watch_gears();
    logic [15:0] data;
    bit          tracking [8];
    bit          locked [8];
    int          count_before;
    for (int c = 0; c < 8; c++) begin
      gear_changes[c]      = 0;
      gear_index[c]        = -1;
      gear_before[c]       = 0;
      gear_return_index[c] = -1;
      lock_drops[c]        = 0;
      seeded_first[c]      = -1;
      seeded_before[c]     = 0;
      seeded_index[c]      = -1;
      tracking[c]          = 0;
      locked[c]            = 0;
    end
    gear_watch_busy = 1;
    while (gear_watch_on) begin
      for (int c = 0; c < CHANNELS; c++) begin
        count_before = symbol_total[c];
        reg_read(ADDR_STATUS + 7'(c), data);
        if (seeded_first[c] < 0) seeded_first[c] = data[15];
        if (seeded_index[c] < 0) begin
          if (data[15] === 1'b1) seeded_index[c] = symbol_total[c];
          else seeded_before[c] = count_before;
        end
        if (gear_index[c] < 0 && data[1] !== 1'b1) gear_before[c] = count_before;
        if (data[1] !== tracking[c]) begin
          tracking[c] = data[1];
          gear_changes[c]++;
          if (data[1] && gear_index[c] < 0) gear_index[c] = symbol_total[c];
          if (data[1]) gear_return_index[c] = symbol_total[c];
        end
        if (locked[c] && data[0] !== 1'b1) lock_drops[c]++;
        locked[c] = data[0];
      end
      ring_cycles(40);
    end
    gear_watch_busy = 0;
  endtask

  // Seed events of the model, one line per channel: carrier seeds, timing
  // seeds, the symbol of the first timing seed and of the first change to
  // tracking (FFFFF where none came)
  localparam int SEED_FIELDS  = 4;
  localparam int NO_EVENT     = 20'hFFFFF;
  localparam int SEED_SLACK   = 2;

  logic [20:0] seed_events [0:8*SEED_FIELDS];

  // Every cold start applies both seeds before its gear change. The seed bit
  // reads 0 in the first poll after the release, and it rises between the
  // polls that bracket the model's timing seed. With a loss count of 0 the
  // poll sees tracking only by chance, so only its first sighting bounds the
  // model's first change.
  task automatic check_seeds(input string name);
    string path;
    int    carrier_seeds;
    int    timing_seeds;
    int    timing_symbol;
    int    tracking_symbol;
    for (int i = 0; i <= 8 * SEED_FIELDS; i++) seed_events[i] = 21'h100000;
    path = $sformatf("%s/%s/seeds.hex", case_dir, name);
    $readmemh(path, seed_events);
    if (seed_events[SEED_FIELDS * set_channels - 1][20]) begin
      fail($sformatf("no seed events read from %s", path));
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      carrier_seeds   = seed_events[SEED_FIELDS * c];
      timing_seeds    = seed_events[SEED_FIELDS * c + 1];
      timing_symbol   = seed_events[SEED_FIELDS * c + 2];
      tracking_symbol = seed_events[SEED_FIELDS * c + 3];
      note($sformatf("%s: channel %0d seeds %0d and %0d, seed bit read 0 up to symbol %0d and 1 from %0d (model %0d), tracking from %0d (model %0d)",
                     name, c, carrier_seeds, timing_seeds, seeded_before[c], seeded_index[c],
                     timing_symbol == NO_EVENT ? -1 : timing_symbol, gear_index[c],
                     tracking_symbol == NO_EVENT ? -1 : tracking_symbol));
      if (seeded_first[c] !== 0)
        fail($sformatf("%s: channel %0d seed bit %0d in the first poll after the release", name, c, seeded_first[c]));
      if (tracking_symbol != NO_EVENT && (carrier_seeds == 0 || timing_seeds == 0 || timing_symbol > tracking_symbol))
        fail($sformatf("%s: model channel %0d in tracking from symbol %0d with %0d carrier and %0d timing seeds",
                       name, c, tracking_symbol, carrier_seeds, timing_seeds));
      if (timing_symbol == NO_EVENT) begin
        if (seeded_index[c] >= 0)
          fail($sformatf("%s: channel %0d seed bit set by symbol %0d, the model gives no timing seed", name, c,
                         seeded_index[c]));
      end else if (seeded_index[c] < 0) begin
        fail($sformatf("%s: channel %0d seed bit never read 1, the model's timing seed is at symbol %0d", name, c,
                       timing_symbol));
      end else if (timing_symbol < seeded_before[c] - SEED_SLACK || timing_symbol > seeded_index[c] + SEED_SLACK) begin
        fail($sformatf("%s: channel %0d seed bit rose between symbols %0d and %0d, the model's timing seed is at %0d",
                       name, c, seeded_before[c], seeded_index[c], timing_symbol));
      end
      if (gear_index[c] >= 0 && tracking_symbol == NO_EVENT)
        fail($sformatf("%s: channel %0d in tracking by symbol %0d, never in the model", name, c, gear_index[c]));
      else if (gear_index[c] >= 0 && (tracking_symbol > gear_index[c] + SEED_SLACK
                                      || (tracking_symbol < gear_before[c] - SEED_SLACK && name != "loss_zero")))
        fail($sformatf("%s: channel %0d changed to tracking between symbols %0d and %0d, the model at %0d",
                       name, c, gear_before[c], gear_index[c], tracking_symbol));
    end
  endtask

  // Every set ends with every channel in segment lock and tracking gear.
  // With a loss count of 0 tracking lasts one decided symbol, so that set
  // ends in segment lock alone.
  bit end_tracking [8];

  task automatic check_end_state(input string name);
    logic [15:0] data;
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(ADDR_STATUS + 7'(c), data);
      end_tracking[c] = data[1];
      if (data[0] !== 1'b1 || (data[1] !== 1'b1 && name != "loss_zero"))
        fail($sformatf("%s: channel %0d ends with status %04h", name, c, data));
    end
  endtask

  // Play a whole vector set from a fresh start and compare every symbol
  task automatic play_set(input string name);
    load_set(name);
    start_up(1, 1, 0, stimulus_count);
    start_compare();
    gear_watch_on   = 1;
    gear_watch_busy = 1;
    fork
      watch_gears();
    join_none
    wait_drain();
    gear_watch_on = 0;
    wait (!gear_watch_busy);
    check_compare_complete();
    check_all_locked(name);
    check_final_status(name);
    check_end_state(name);
    check_seeds(name);
    stop_compare();

    // The polarity set starts at 10 dB SNR, where the carrier loop may
    // still wander when the first starts are marked
    if (name != "polarity")
      for (int c = 0; c < CHANNELS; c++) check_lock_starts(c, name);
  endtask

  // The first three starts of every segment lock in the played set must lie
  // on the sync pattern. A new lock begins after any gap but 831 to 833.
  task automatic check_lock_starts(input int channel, input string what);
    int marks [$];
    for (int k = 0; k < start_list[channel].size(); k++) begin
      if (k == 0 || start_list[channel][k] - start_list[channel][k - 1] > SEGMENT + 1) begin
        marks.delete();
        for (int j = k; j < k + 3 && j < start_list[channel].size(); j++) marks.push_back(start_list[channel][j]);
        check_segment_start(channel, marks, $sformatf("%s, lock from symbol %0d", what, marks[0]));
      end
    end
  endtask

  // Output rate of channel c from its first segment start to its last symbol
  function automatic real channel_rate(input int c);
    real span;
    if (lock_time[c] < 0.0) return 0.0;
    span = symbol_last_time[c] - lock_time[c];
    if (span <= 0.0) return 0.0;
    return real'(symbol_total[c] - lock_index[c]) / span * 1.0e6;
  endfunction

  // --------------------------------------------------------------------------
  // workload: eight channels, offsets, noise, level, bit-exact, rate
  // --------------------------------------------------------------------------

  task automatic run_workload();
    real lowest;
    int  lowest_channel;
    watchdog_ns = 4.0e6;
    play_set("workload");
    for (int c = 0; c < CHANNELS; c++) check_pilot(c, symbol_total[c] - 2048, 2048, 20.0, "workload end");
    lowest         = 1.0e12;
    lowest_channel = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("channel %0d: %0d symbols, %0d after lock over %0.1f ns, %0.1f ksymbol/s", c,
                     symbol_total[c], symbol_total[c] - lock_index[c], symbol_last_time[c] - lock_time[c],
                     channel_rate(c)));
      if (channel_rate(c) < lowest) begin
        lowest         = channel_rate(c);
        lowest_channel = c;
      end
    end
    $display("FIGURE channel_ksym_s %0.1f", lowest);
    if (lowest < 10750.0) fail($sformatf("channel %0d leaves %0.1f ksymbol/s", lowest_channel, lowest));
  endtask

  // --------------------------------------------------------------------------
  // acquisition: pull-in at the limit, gear change, loss of lock and return
  // --------------------------------------------------------------------------

  task automatic run_acquisition();
    watchdog_ns = 11.0e6;
    play_set("pull_in");
    for (int c = 0; c < CHANNELS; c++) begin
      if (gear_index[c] < 0) fail($sformatf("pull_in: channel %0d never in tracking gear", c));
      else begin
        note($sformatf("pull_in: channel %0d in tracking gear by symbol %0d", c, gear_index[c]));
        check_pilot(c, gear_index[c], 1024, 25.0, "pull_in after the gear change");
      end
    end
    play_set("loss");
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("loss: channel %0d changed gear %0d times", c, gear_changes[c]));
      if (c % 2 == 1 && gear_changes[c] < 3) fail($sformatf("loss: channel %0d did not leave tracking and return", c));
      if (c % 2 == 0 && gear_changes[c] != 1) fail($sformatf("loss: channel %0d changed gear %0d times", c, gear_changes[c]));
      if (end_tracking[c]) check_pilot(c, symbol_total[c] - 1024, 1024, 25.0, "loss end");
    end

    // Loss count 0: tracking ends at the first decided symbol after each
    // change to it, too briefly for the status poll, so the symbols show it
    play_set("loss_zero");
  endtask

  // --------------------------------------------------------------------------
  // phases: carrier phases over the whole circle
  // --------------------------------------------------------------------------

  task automatic run_phases();
    watchdog_ns = 4.0e6;
    play_set("phases");
    for (int c = 0; c < CHANNELS; c++) check_pilot(c, symbol_total[c] - 2048, 2048, 20.0, "phases end");
  endtask

  // --------------------------------------------------------------------------
  // silence: noise only, then signal
  // --------------------------------------------------------------------------

  task automatic run_silence();
    watchdog_ns = 4.0e6;
    play_set("silence");
    for (int c = 0; c < CHANNELS; c++)
      if (end_tracking[c]) check_pilot(c, symbol_total[c] - 2048, 2048, 20.0, "silence end");
  endtask

  // --------------------------------------------------------------------------
  // ring: register map, forwarding, foreign responses, short runs
  // --------------------------------------------------------------------------

  // Forward a packet of `length` bytes and expect it one stage later
  task automatic check_forward(input logic [7:0] header, input int length);
    bit           received;
    logic [255:0] bytes;
    int           out_length;
    int           start;
    tx_packet[0] = header;
    for (int i = 1; i < length; i++) tx_packet[i] = 8'($urandom);
    ring_send(length);
    ring_receive(8, received, bytes, out_length, start);
    if (!received) begin
      fail($sformatf("packet with header %02h not forwarded", header));
      return;
    end
    if (out_length != length) fail($sformatf("forwarded %0d bytes of %0d", out_length, length));
    if (start != tx_start_cycle + RING_DELAY)
      fail($sformatf("forwarded after %0d cycles", start - tx_start_cycle));
    if (rx_byte(bytes, 0) != (header[7] ? header : header - 8'd1))
      fail($sformatf("header %02h forwarded as %02h", header, rx_byte(bytes, 0)));
    for (int i = 1; i < length && i < 32; i++)
      if (rx_byte(bytes, i) != tx_packet[i])
        fail($sformatf("forwarded byte %0d is %02h, sent %02h", i, rx_byte(bytes, i), tx_packet[i]));
  endtask

  // A read to this node, `gap` idle cycles, then a packet of `length` bytes
  // for a later node. This breaks the master rule, and the node's own rule
  // decides: byte 0 of the response goes out in the first cycle c from
  // L + 7 on that follows a cycle with ring_out_valid and ring_in_valid both
  // low, a header in cycles c to c + 3 is dropped whole, and any other packet
  // is forwarded one cycle later. Both must come out whole and apart.
  localparam int MEET_LENGTHS [4] = '{1, 2, 5, 9};

  task automatic ring_meet(input int gap, input int length);
    logic [7:0] forward [0:15];
    bit         in_valid [0:63];
    bit         out_valid [0:63];
    int         header;
    int         response;
    bit         forwarded;
    int         expect_count;
    int         base;
    string      what;
    what = $sformatf("read, %0d idle, %0d-byte forward", gap, length);
    master_rule_waived = 1;
    header = 2 + gap;
    forward[0] = 8'h02;
    for (int i = 1; i < length; i++) forward[i] = 8'($urandom);

    // The node's rule, cycle by cycle from the read's header (cycle 0)
    for (int t = 0; t < 64; t++) in_valid[t] = t < 2 || (t >= header && t < header + length);
    response = 8;
    forever begin
      forwarded = header < response || header >= response + 4;
      for (int t = 0; t < 64; t++) out_valid[t] = forwarded && t > header && t <= header + length;
      if (!in_valid[response - 1] && !out_valid[response - 1]) break;
      response++;
    end
    expect_count = forwarded ? 2 : 1;

    // Stimulus
    @(negedge clk_ring);
    base = ring_cycle + 1;
    for (int t = 0; t < header + length; t++) begin
      ring_in_valid = in_valid[t];
      ring_in_data  = t == 0 ? 8'h00 : t == 1 ? 8'h07 : in_valid[t] ? forward[t - header] : 8'h00;
      @(negedge clk_ring);
    end
    ring_in_valid = 0;
    ring_in_data  = 8'h00;
    ring_cycles(24);

    // Packets as the rule gives them
    if (rx_bytes.size() != expect_count) begin
      fail($sformatf("%s: %0d packets out, expected %0d", what, rx_bytes.size(), expect_count));
    end else begin
      for (int k = 0; k < expect_count; k++) begin
        if (rx_byte(rx_bytes[k], 0)[7]) begin
          if (rx_start[k] != base + response || rx_length[k] != 4 || rx_byte(rx_bytes[k], 0) != 8'h80
              || rx_byte(rx_bytes[k], 1) != 8'h07 || {rx_byte(rx_bytes[k], 2), rx_byte(rx_bytes[k], 3)} != reg_expect[7])
            fail($sformatf("%s: response in cycle %0d (expected %0d), %0d bytes, %02h %02h %02h %02h", what,
                           rx_start[k] - base, response, rx_length[k], rx_byte(rx_bytes[k], 0),
                           rx_byte(rx_bytes[k], 1), rx_byte(rx_bytes[k], 2), rx_byte(rx_bytes[k], 3)));
        end else begin
          if (!forwarded || rx_start[k] != base + header + 1 || rx_length[k] != length || rx_byte(rx_bytes[k], 0) != 8'h01)
            fail($sformatf("%s: forward in cycle %0d (expected %0d), %0d bytes, header %02h", what,
                           rx_start[k] - base, header + 1, rx_length[k], rx_byte(rx_bytes[k], 0)));
          for (int i = 1; i < length; i++)
            if (rx_byte(rx_bytes[k], i) != forward[i])
              fail($sformatf("%s: forwarded byte %0d is %02h, sent %02h", what, i, rx_byte(rx_bytes[k], i), forward[i]));
        end
      end
      if (!forwarded) note($sformatf("%s: header in the response's cycle %0d, dropped", what, header - response));
    end
    rx_bytes.delete();
    rx_length.delete();
    rx_start.delete();
  endtask

  task automatic run_ring();
    logic [15:0]  data;
    logic [15:0]  value;
    bit           responded;
    bit           not_ready;
    bit           received;
    logic [255:0] bytes;
    int           length;
    int           start;
    int           latency;
    watchdog_ns = 1.0e6;
    start_up(0, 0, 0, 0);

    // Every address at its default
    for (int a = 0; a < 128; a++) reg_check(7'(a), reg_expect[a], "after reset");

    // Configuration fields, one register at a time
    for (int a = 1; a < 8; a++) begin
      for (int p = 0; p < 4; p++) begin
        case (p)
          0: value = 16'hFFFF;
          1: value = 16'h0000;
          2: value = 16'hA5A5;
          default: value = 16'h5A5A;
        endcase
        reg_write(7'(a), value);
        reg_expect[a] = value & reg_writable[a];
        reg_check(7'(a), reg_expect[a], "pattern");
      end
    end

    // Distinct values everywhere, then writes to read-only and unmapped addresses
    for (int a = 1; a < 8; a++) begin
      value = 16'(a * 16'h1111 + 16'h0F0F * (a & 1));
      reg_write(7'(a), value);
      reg_expect[a] = value & reg_writable[a];
    end
    for (int a = 0; a < 128; a++) begin
      if (!reg_is_config[a] && (a < 8 || a % 5 == 0 || (a >= 7'h10 && a < 7'h28 && a % 3 == 0) || a == 127)) begin
        reg_write(7'(a), 16'(16'hC3A0 + a));
      end
    end
    for (int a = 0; a < 128; a++) reg_check(7'(a), reg_expect[a], "after writes to other addresses");

    // Bytes beyond the command are ignored
    ring_access(1, 7'h05, 16'h0123, 3, responded, not_ready, data);
    if (!responded || not_ready) fail("long write not answered OK");
    reg_expect[5] = 16'h0123 & reg_writable[5];
    ring_access(0, 7'h05, 16'h0000, 5, responded, not_ready, data);
    if (!responded || not_ready || data !== reg_expect[5]) fail($sformatf("long read gave %04h", data));

    // Response latency of a plain read
    tx_packet[0] = 8'h00;
    tx_packet[1] = 8'h00;
    ring_send(2);
    latency = tx_start_cycle;
    ring_receive(RING_TIMEOUT, received, bytes, length, start);
    if (!received) fail("no response to an ID read");
    else begin
      latency = start - latency;
      note($sformatf("ID read answered %0d cycles after its first byte", latency));
      if ({rx_byte(bytes, 2), rx_byte(bytes, 3)} != ID_VALUE) fail("ID read wrong");
    end

    // Requests for other nodes and responses of other nodes
    check_forward(8'h01, 4);
    check_forward(8'h01, 1);
    check_forward(8'h02, 2);
    check_forward(8'h7F, 12);
    check_forward(8'h40, 32);
    check_forward(8'h80, 4);
    check_forward(8'hC1, 4);
    check_forward(8'hFF, 7);
    check_forward(8'h81, 1);

    // Back to back with the minimum gap
    master_rule_waived = 1;
    tx_packet[0] = 8'h03;
    tx_packet[1] = 8'h55;
    ring_send(2);
    tx_packet[0] = 8'h85;
    tx_packet[1] = 8'hAA;
    tx_packet[2] = 8'h11;
    ring_send(3);
    ring_cycles(6);
    if (rx_bytes.size() != 2) fail($sformatf("%0d packets forwarded of two back to back", rx_bytes.size()));
    else begin
      if (rx_length[0] != 2 || rx_byte(rx_bytes[0], 0) != 8'h02 || rx_byte(rx_bytes[0], 1) != 8'h55)
        fail("first of two back-to-back packets wrong");
      if (rx_length[1] != 3 || rx_byte(rx_bytes[1], 0) != 8'h85 || rx_byte(rx_bytes[1], 2) != 8'h11)
        fail("second of two back-to-back packets wrong");
    end
    rx_bytes.delete();
    rx_length.delete();
    rx_start.delete();
    master_rule_waived = 0;

    // Runs shorter than their command are dropped
    tx_packet[0] = 8'h00;
    ring_send(1);
    expect_ring_silent(RING_TIMEOUT, "header alone");
    tx_packet[0] = 8'h00;
    tx_packet[1] = 8'h83;
    ring_send(2);
    expect_ring_silent(RING_TIMEOUT, "write of two bytes");
    tx_packet[0] = 8'h00;
    tx_packet[1] = 8'h84;
    tx_packet[2] = 8'h12;
    ring_send(3);
    expect_ring_silent(RING_TIMEOUT, "write of three bytes");
    reg_check(7'h03, reg_expect[3], "after short writes");
    reg_check(7'h04, reg_expect[4], "after short writes");

    // A response waits while a foreign packet passes
    master_rule_waived = 1;
    tx_packet[0] = 8'h00;
    tx_packet[1] = 8'h07;
    ring_send(2);
    tx_packet[0] = 8'h82;
    for (int i = 1; i < 6; i++) tx_packet[i] = 8'(8'h30 + i);
    ring_send(6);
    ring_cycles(RING_TIMEOUT);
    if (rx_bytes.size() != 2) fail($sformatf("%0d packets where a forward and a response were due", rx_bytes.size()));
    else begin
      if (rx_length[0] != 6 || rx_byte(rx_bytes[0], 0) != 8'h82 || rx_byte(rx_bytes[0], 5) != 8'h35)
        fail("foreign response not forwarded first and unchanged");
      if (rx_length[1] != 4 || rx_byte(rx_bytes[1], 0) != 8'h80 || rx_byte(rx_bytes[1], 1) != 8'h07
          || {rx_byte(rx_bytes[1], 2), rx_byte(rx_bytes[1], 3)} != reg_expect[7])
        fail("delayed response wrong");
      if (rx_start[1] != rx_start[0] + 7)
        fail($sformatf("response %0d cycles after a 6-byte forward began, expected 7", rx_start[1] - rx_start[0]));
    end
    rx_bytes.delete();
    rx_length.delete();
    rx_start.delete();

    // A second request before the first is answered is dropped whole
    tx_packet[0] = 8'h00;
    tx_packet[1] = 8'h01;
    ring_send(2);
    tx_packet[0] = 8'h00;
    tx_packet[1] = 8'h82;
    tx_packet[2] = 8'h77;
    tx_packet[3] = 8'h66;
    ring_send(4);
    ring_cycles(RING_TIMEOUT);
    if (rx_bytes.size() != 1 || rx_length[0] != 4 || rx_byte(rx_bytes[0], 1) != 8'h01
        || {rx_byte(rx_bytes[0], 2), rx_byte(rx_bytes[0], 3)} != reg_expect[1])
      fail($sformatf("second request while busy: %0d packets out", rx_bytes.size()));
    rx_bytes.delete();
    rx_length.delete();
    rx_start.delete();
    reg_check(7'h02, reg_expect[2], "after a request dropped while busy");

    // A packet whose header comes in the first four cycles of a response is
    // dropped whole
    for (int kind = 0; kind < 3; kind++) begin
      tx_packet[0] = 8'h00;
      tx_packet[1] = 8'h00;
      ring_send(2);
      wait (rx_count == 1);
      if (kind == 2) ring_cycles(2);
      tx_packet[0] = kind == 0 ? 8'h00 : 8'h01;
      tx_packet[1] = 8'h82;
      tx_packet[2] = 8'hDE;
      tx_packet[3] = 8'hAD;
      ring_send(4);
      ring_cycles(RING_TIMEOUT);
      if (rx_bytes.size() != 1 || rx_length[0] != 4 || {rx_byte(rx_bytes[0], 2), rx_byte(rx_bytes[0], 3)} != ID_VALUE)
        fail($sformatf("packet during a response: %0d packets out", rx_bytes.size()));
      rx_bytes.delete();
      rx_length.delete();
      rx_start.delete();
    end
    master_rule_waived = 0;
    reg_check(7'h02, reg_expect[2], "after a packet dropped during a response");

    // A header in the fifth cycle of a response is forwarded after one idle cycle
    master_rule_waived = 1;
    tx_packet[0] = 8'h00;
    tx_packet[1] = 8'h00;
    ring_send(2);
    wait (rx_count == 1);
    ring_cycles(3);
    tx_packet[0] = 8'h03;
    tx_packet[1] = 8'h9C;
    tx_packet[2] = 8'h5B;
    ring_send(3);
    ring_cycles(8);
    if (rx_bytes.size() != 2 || rx_length[1] != 3 || rx_start[1] != rx_start[0] + 5
        || rx_byte(rx_bytes[1], 0) != 8'h02 || rx_byte(rx_bytes[1], 2) != 8'h5B)
      fail($sformatf("packet after a response: %0d packets out", rx_bytes.size()));
    rx_bytes.delete();
    rx_length.delete();
    rx_start.delete();

    // A read, idle cycles, then a packet for a later node while the read is
    // answered; one idle cycle with a long packet is the plain case
    for (int gap = 1; gap <= 10; gap++)
      foreach (MEET_LENGTHS[k]) ring_meet(gap, MEET_LENGTHS[k]);
    master_rule_waived = 0;

    // Every address once more
    for (int a = 0; a < 128; a++) reg_check(7'(a), reg_expect[a], "at the end");
  endtask

  // --------------------------------------------------------------------------
  // reset_ring: ring reset alone in mid-packet and mid-access
  // --------------------------------------------------------------------------

  // A write to UNLOCK whose last byte is at edge L, with ring_rst_n falling
  // `offset` ns from edge L + `after_last` (negative: before it). The handshake
  // loads at edge L + 2, and the parser acts at the first two edges after
  // the fall, so the write is done when the fall comes after edge L. Either
  // way the register holds the old or the new value whole, no other
  // register changes and the response is lost.
  task automatic ring_reset_near_write(input int after_last, input real offset, input logic [15:0] value);
    logic [7:0]  bytes [0:3];
    logic [15:0] old_value;
    logic [15:0] data;
    int          last;
    bit          done;
    string       what;
    what = $sformatf("ring reset %0.1f ns from edge L + %0d of a write", offset, after_last);
    old_value = reg_expect[6];
    bytes[0] = 8'h00;
    bytes[1] = 8'h86;
    bytes[2] = value[15:8];
    bytes[3] = value[7:0];
    @(negedge clk_ring);
    last = ring_cycle + 4;
    for (int t = 0; ring_rst_n; t++) begin
      ring_in_valid = t < 4;
      ring_in_data  = t < 4 ? bytes[t] : 8'h00;
      if (ring_cycle + 1 == last + after_last) begin
        wait_ns(ring_period / 2.0 + offset);
        ring_rst_n = 0;
      end
      @(negedge clk_ring);
    end
    ring_in_valid = 0;
    ring_in_data  = 8'h00;
    ring_cycles(4);
    ring_rst_n = 1;
    expect_ring_silent(RING_TIMEOUT, what);

    done = after_last > 0 || (after_last == 0 && offset >= 0.0);
    reg_read(7'h06, data);
    if (data !== value && data !== old_value)
      fail($sformatf("%s: UNLOCK reads %04h, neither the old %04h nor the new %04h", what, data, old_value, value));
    else if (data !== (done ? value : old_value))
      fail($sformatf("%s: UNLOCK reads %04h, expected the %s value", what, data, done ? "new" : "old"));
    reg_expect[6] = data;
    check_config(what);
  endtask

  task automatic run_reset_ring();
    int           previous [8];
    bit           responded;
    bit           not_ready;
    logic [15:0]  data;
    bit           received;
    logic [255:0] bytes;
    int           length;
    int           start;
    int           latency;
    watchdog_ns = 1.0e6;
    start_up(1, 0, 0, 0);
    for (int a = 1; a < 8; a++) begin
      reg_write(7'(a), 16'(16'h2461 * a));
      reg_expect[a] = 16'(16'h2461 * a) & reg_writable[a];
    end

    // Response latency of a write
    tx_packet[0] = 8'h00;
    tx_packet[1] = 8'h81;
    tx_packet[2] = reg_expect[1][15:8];
    tx_packet[3] = reg_expect[1][7:0];
    ring_send(4);
    latency = tx_start_cycle;
    ring_receive(RING_TIMEOUT, received, bytes, length, start);
    latency = received ? start - latency : 8;
    note($sformatf("write answered %0d cycles after its first byte", latency));

    // Reset asserted and released inside a packet whose tail looks like writes
    for (int i = 0; i < 24; i += 4) begin
      tx_packet[i]     = 8'h00;
      tx_packet[i + 1] = 8'h81;
      tx_packet[i + 2] = 8'hBE;
      tx_packet[i + 3] = 8'hEF;
    end
    for (int c = 0; c < 8; c++) previous[c] = symbol_total[c];
    fork
      ring_send(24);
      begin
        ring_cycles(3);
        ring_rst_n = 0;
        ring_cycles(4);
        ring_rst_n = 1;
      end
    join
    for (int c = 0; c < CHANNELS; c++)
      if (symbol_total[c] - previous[c] < 10)
        fail($sformatf("channel %0d gave %0d symbols across a ring reset", c, symbol_total[c] - previous[c]));
    expect_ring_silent(RING_TIMEOUT, "packet cut by a ring reset");
    check_config("after a reset inside a packet");

    // Reset while a write is in the handshake: it completes, its response is lost
    tx_packet[0] = 8'h00;
    tx_packet[1] = 8'h86;
    tx_packet[2] = 8'h5E;
    tx_packet[3] = 8'hED;
    fork
      ring_send(4);
      begin
        ring_cycles(6);
        ring_rst_n = 0;
        ring_cycles(12);
        ring_rst_n = 1;
      end
    join
    expect_ring_silent(RING_TIMEOUT, "response of a write cut by a ring reset");
    reg_expect[6] = 16'h5EED & reg_writable[6];
    check_config("after a write cut by a ring reset");

    // The same with clk_core stopped, so the write waits in the handshake
    // while the ring reset clears the parser; the held request must execute
    // when the clock returns
    @(negedge clk_core);
    core_clock_on = 0;
    tx_packet[0] = 8'h00;
    tx_packet[1] = 8'h83;
    tx_packet[2] = 8'h00;
    tx_packet[3] = 8'hB9;
    fork
      ring_send(4);
      begin
        ring_cycles(8);
        ring_rst_n = 0;
        ring_cycles(6);
        ring_rst_n = 1;
      end
    join
    ring_cycles(4);
    core_clock_on = 1;
    expect_ring_silent(RING_TIMEOUT, "response of a write held while clk_core stopped");
    reg_expect[3] = 16'h00B9 & reg_writable[3];
    check_config("after a write held while clk_core stopped");

    // A packet in the first cycle after release is ignored, the next is taken
    @(negedge clk_ring);
    ring_rst_n = 0;
    ring_cycles(3);
    ring_rst_n = 1;
    tx_packet[0] = 8'h00;
    tx_packet[1] = 8'h82;
    tx_packet[2] = 8'hAB;
    tx_packet[3] = 8'hCD;
    tx_packet[4] = 8'h00;
    tx_packet[5] = 8'h82;
    tx_packet[6] = 8'hAB;
    tx_packet[7] = 8'hCD;
    ring_in_valid = 1;
    ring_in_data  = tx_packet[0];
    for (int i = 1; i < 8; i++) begin
      @(negedge clk_ring);
      ring_in_data = tx_packet[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 0;
    ring_in_data  = 8'h00;
    expect_ring_silent(RING_TIMEOUT, "packet in the first cycle after a ring reset");
    check_config("after a packet in the first cycle after a ring reset");
    reg_write(7'h02, 16'h1357);
    reg_expect[2] = 16'h1357 & reg_writable[2];
    check_config("at the end");

    // Ring reset close to the edge where a write loads the handshake
    ring_reset_near_write(0, -0.3, 16'hA5C3);
    ring_reset_near_write(1, -0.3, 16'h3CA5);
    ring_reset_near_write(2, -0.3, 16'hC35A);
    ring_reset_near_write(2, 0.3, 16'h5AC3);
    ring_reset_near_write(3, -0.3, 16'h96E1);
    check_config("after ring resets near a write");
  endtask

  // --------------------------------------------------------------------------
  // reset_core: core reset alone in mid-traffic and mid-access
  // --------------------------------------------------------------------------

  // Words played after a fresh start that only needs to match the model
  localparam int RESTART_WORDS = 10000;

  task automatic run_reset_core();
    bit          responded;
    bit          not_ready;
    logic [15:0] data;
    int          previous [8];
    watchdog_ns = 2.0e6;
    load_set("workload");
    start_up(1, 1, 0, stimulus_count);
    start_compare();
    wait_ns(50000.0);

    // Configuration away from its defaults, so that a replayed write would show
    stop_compare();
    for (int a = 1; a < 8; a++) begin
      reg_write(7'(a), reg_default[a] ^ 16'h0011);
      reg_expect[a] = (reg_default[a] ^ 16'h0011) & reg_writable[a];
    end
    check_config("written before the core reset");
    wait_ns(50000.0);

    // Assert while a write is in the handshake
    response_delay_check = 0;
    fork
      ring_access(1, 7'h03, 16'h00AA, 0, responded, not_ready, data);
      begin
        ring_cycles(5);
        @(negedge clk_core);
        core_rst_n = 0;
        forget_segments();
      end
    join
    if (!responded || !not_ready) fail("write cut by the core reset not answered NOT_READY");
    response_delay_check = 1;
    reset_register_expect();

    // During the reset: no symbols, NOT_READY, nothing executed
    core_cycles(2);
    forbid_symbols = 1;
    ring_access(1, 7'h04, 16'h0F0F, 0, responded, not_ready, data);
    if (!responded || !not_ready) fail("write during the core reset not answered NOT_READY");
    ring_access(0, 7'h00, 16'h0000, 0, responded, not_ready, data);
    if (!responded || !not_ready) fail("read during the core reset not answered NOT_READY");
    check_forward(8'h05, 4);
    check_forward(8'h90, 4);
    ring_cycles(10);

    // An access with its header at the first ring edge after release
    @(posedge clk_ring);
    #1;
    core_rst_n = 1;
    forbid_symbols = 0;
    ring_access(0, ADDR_STATUS, 16'h0000, 0, responded, not_ready, data);
    if (!responded || not_ready) fail("read in the first cycle after the core reset not answered OK");
    else if (data !== 16'h0004) fail($sformatf("status %04h just after the core reset, expected a sweep", data));
    reg_check(ADDR_STATUS + 7'(CHANNELS - 1), 16'h0004, "sweep after the core reset");
    reg_check(ADDR_STATUS + 7'd7, CHANNELS == 8 ? 16'h0004 : 16'h0000, "sweep after the core reset");
    wait_ns(5000.0);
    for (int c = 0; c < 8; c++) previous[c] = symbol_total[c];
    check_config("after the core reset");
    for (int c = 0; c < 8; c++) begin
      reg_read(ADDR_STATUS + 7'(c), data);
      if (data[3:0] !== 4'b0000) fail($sformatf("channel %0d status %04h after the core reset", c, data));
    end
    wait_ns(20000.0);
    for (int c = 0; c < CHANNELS; c++)
      if (symbol_total[c] - previous[c] < 150)
        fail($sformatf("channel %0d gave %0d symbols in 20 us after the core reset", c, symbol_total[c] - previous[c]));

    // A fresh start must match the model again
    sample_clock_on = 1;
    start_up(1, 1, 0, RESTART_WORDS);
    start_compare();
    wait_drain();
    for (int c = 0; c < CHANNELS; c++)
      if (compare_index[c] < RESTART_WORDS * 10 / 25 - 40)
        fail($sformatf("channel %0d gave %0d symbols after the restart", c, compare_index[c]));
    stop_compare();
  endtask

  // --------------------------------------------------------------------------
  // reset_sample: sample reset alone at several phases
  // --------------------------------------------------------------------------

  // Constant sample words, one value per channel
  function automatic logic [159:0] constant_word(input int base_i, input int base_q);
    logic [159:0] word;
    for (int c = 0; c < 8; c++) word[20*c +: 20] = {10'(base_q - 23 * c), 10'(base_i + 31 * c)};
    return word;
  endfunction

  // One sample reset. With `stale` set, the FIFOs hold large words when the
  // reset comes and zero words follow the release, so at most the
  // interpolator's own taps may give non-zero symbols. Otherwise zero words
  // precede the reset, large words are presented from the third edge after
  // assertion to the edge before W_FIRST, and no symbol may be non-zero.
  task automatic sample_reset_round(input bit stale, input real offset);
    logic [15:0] data;
    logic [15:0] freq [8];
    logic [15:0] phase [8];
    int          previous [8];
    int          allowed;
    stop_compare();
    play_state = PLAY_IDLE;
    fill_mode  = FILL_CONSTANT;
    fill_value = stale ? constant_word(230, -180) : '0;
    wait_ns(3000.0);

    // Assert at the given phase of clk_sample
    @(posedge clk_sample);
    wait_ns(offset);
    sample_rst_n = 0;
    forget_segments();
    repeat (2) @(negedge clk_sample);
    #1;
    fill_value = stale ? constant_word(-150, 120) : constant_word(170, 210);
    wait_ns(1000.0);
    forbid_symbols = 1;
    first_allowed  = 0;
    for (int c = 0; c < 8; c++) begin
      reg_read(ADDR_STATUS + 7'(c), data);
      if (data[1:0] !== 2'b00 || data[15] !== 1'b0)
        fail($sformatf("channel %0d status %04h during the sample reset", c, data));
      reg_read(ADDR_FREQ + 7'(c), freq[c]);
      reg_read(ADDR_PHASE + 7'(c), phase[c]);
    end
    for (int c = 0; c < 8; c++) begin
      reg_check(ADDR_FREQ + 7'(c), freq[c], "frequency held in the sample reset");
      reg_check(ADDR_PHASE + 7'(c), phase[c], "phase held in the sample reset");
    end

    // Release; words before W_FIRST are never written
    forbid_symbols = 0;
    for (int c = 0; c < 8; c++) begin
      previous[c]      = symbol_total[c];
      nonzero_count[c] = 0;
    end
    release_sample_reset(0, 0, 0);
    repeat (W_FIRST - 2) @(negedge clk_sample);
    #1;
    fill_value = '0;
    reg_read(ADDR_STATUS, data);
    if (data[2] !== 1'b1) fail($sformatf("channel 0 status %04h, no sweep after the sample reset", data));
    reg_read(ADDR_STATUS + 7'(CHANNELS - 1), data);
    if (data[2] !== 1'b1) fail($sformatf("channel %0d status %04h, no sweep after the sample reset", CHANNELS - 1, data));
    wait_ns(4000.0);
    allowed = stale ? 2 : 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (nonzero_count[c] > allowed)
        fail($sformatf("channel %0d gave %0d non-zero symbols from zero samples after the sample reset",
                       c, nonzero_count[c]));
      if (symbol_total[c] - previous[c] < 30)
        fail($sformatf("channel %0d gave %0d symbols after the sample reset", c, symbol_total[c] - previous[c]));
    end

    // Zero samples make no decision, so the frequency stays where it was
    if (!stale)
      for (int c = 0; c < 8; c++) reg_check(ADDR_FREQ + 7'(c), freq[c], "frequency after the sample reset");
    first_allowed = 1;
  endtask

  // Sample reset 0.3 ns before a clk_sample edge with zero words flowing.
  // The words of edges 1 and 2 after the assertion may reach the engine or
  // not, and the large words that follow up to edge 4 after the release
  // never may. Among zeros, the first two give at most three non-zero
  // symbols, none above 1.25 times their own magnitude (the interpolator's
  // largest gain, on two equal samples).
  task automatic edge_reset_round();
    logic [159:0] edge_word;
    int           from [8];
    int           count;
    real          level;
    real          largest;
    real          bound;
    stop_compare();
    play_state = PLAY_IDLE;
    fill_mode  = FILL_CONSTANT;
    fill_value = '0;
    edge_word  = constant_word(60, -45);
    wait_ns(3000.0);
    for (int c = 0; c < 8; c++) from[c] = symbol_total[c];

    // Edges 1 and 2 take edge_word; assertion 0.3 ns before edge 1
    @(posedge clk_sample);
    #1;
    fill_value = edge_word;
    wait_ns(sample_period - 1.3);
    sample_rst_n = 0;
    forget_segments();
    @(negedge clk_sample);
    #1;
    fill_value = constant_word(-420, 400);
    wait_ns(1000.0);
    forbid_symbols = 1;
    first_allowed  = 0;
    wait_ns(1000.0);
    forbid_symbols = 0;
    release_sample_reset(0, 0, 0);
    repeat (W_FIRST - 2) @(negedge clk_sample);
    #1;
    fill_value = '0;
    wait_ns(4000.0);
    first_allowed = 1;

    for (int c = 0; c < CHANNELS; c++) begin
      count   = 0;
      largest = 0.0;
      for (int k = from[c]; k < symbol_total[c] && k < MAX_SYMBOLS; k++) begin
        level = symbol_magnitude(c, k);
        if (level > 0.0) count++;
        if (level > largest) largest = level;
      end
      bound = 1.25 * $sqrt(real'((60 + 31 * c) ** 2 + (45 + 23 * c) ** 2)) + 2.0;
      note($sformatf("edge reset: channel %0d gave %0d non-zero symbols, largest %0.1f (bound %0.1f)",
                     c, count, largest, bound));
      if (count > 3 || largest > bound)
        fail($sformatf("channel %0d gave %0d non-zero symbols up to %0.1f after a sample reset 0.3 ns before an edge",
                       c, count, largest));
    end
  endtask

  // Segment start check on the delivered symbols of channel c: the sync
  // pattern (+5, -5, -5, +5) summed over the segments marked at `marks`
  // must begin at the marked symbol, well above its neighbours. The level
  // unit is taken as the mean |I| over 4.06, that of 8-level data with the
  // pilot.
  function automatic real pattern_sum(input int channel, input int marks [$], input int shift);
    real sum;
    sum = 0.0;
    foreach (marks[k])
      for (int j = 0; j < 4; j++)
        sum += (j == 0 || j == 3 ? 1.0 : -1.0)
               * real'($signed(received[channel * MAX_SYMBOLS + marks[k] + shift + j][9:0]));
    return sum;
  endfunction

  task automatic check_segment_start(input int channel, input int marks [$], input string what);
    real value;
    real unit;
    real at_mark;
    real beside;
    int  from;
    int  to;
    from = marks[0] - 2;
    to   = marks[marks.size() - 1] + 6;
    if (from < 0 || to > symbol_total[channel] || to > MAX_SYMBOLS) begin
      fail($sformatf("%s: channel %0d has no symbols around its segment starts", what, channel));
      return;
    end
    unit = 0.0;
    for (int k = from; k < to; k++) begin
      value = real'($signed(received[channel * MAX_SYMBOLS + k][9:0]));
      unit += value < 0.0 ? -value : value;
    end
    unit = unit / real'(to - from) / 4.06;
    at_mark = pattern_sum(channel, marks, 0);
    beside  = -1.0e9;
    for (int shift = -2; shift <= 2; shift++)
      if (shift != 0 && pattern_sum(channel, marks, shift) > beside) beside = pattern_sum(channel, marks, shift);
    note($sformatf("%s: channel %0d sync sum %0.0f at the marked symbol, %0.0f at most beside it (level unit %0.1f)",
                   what, channel, at_mark, beside, unit));
    if (at_mark < 12.0 * unit * marks.size() || at_mark < beside + 8.0 * unit * marks.size())
      fail($sformatf("%s: channel %0d marks symbol %0d, not a true segment start (sync sum %0.0f there, %0.0f and %0.0f one symbol before and after)",
                     what, channel, marks[0], at_mark, pattern_sum(channel, marks, -1), pattern_sum(channel, marks, 1)));
  endtask

  // K of SEGMENT as the channels use it
  function automatic int segment_wins();
    return reg_expect[7][11:8] == 0 ? 1 : int'(reg_expect[7][11:8]);
  endfunction

  // Earliest segment lock, in evaluations after a clear. Evaluation 0 is the
  // first on-time symbol after a release or the losing evaluation, and
  // evaluation 1 closes the clearing segment with a best value of 0.
  function automatic int lock_evaluation();
    return 1 + SETTLING + segment_wins();
  endfunction

  // With the default K every clean model start had segment lock by
  // evaluation 29, which the bench takes as the latest.
  localparam int LOCK_LATEST = 29;

  function automatic int lock_earliest();
    return lock_evaluation() * SEGMENT;
  endfunction

  function automatic int starts_after(input int channel, input int from);
    int count;
    count = 0;
    foreach (start_list[channel][k])
      if (start_list[channel][k] >= from) count++;
    return count;
  endfunction

  // End the play at the next word, as at the end of the stimulus
  task automatic stop_play();
    if (play_state == PLAY_RUN) play_stop = play_index;
    wait (play_state == PLAY_DONE);
  endtask

  // Poll CHAN_STATUS until every served channel shows segment lock, keeping
  // the symbol count of each channel's last read without it. A channel still
  // without it after evaluation `latest` since the last release fails.
  task automatic await_segment_lock(input int latest, output int unlocked_index [8], input string what);
    logic [15:0] data;
    bit          locked [8];
    int          remaining;
    int          count_before;
    for (int c = 0; c < 8; c++) begin
      unlocked_index[c] = release_symbols[c];
      locked[c]         = c >= CHANNELS;
    end
    remaining = CHANNELS;
    while (remaining > 0 && play_state != PLAY_DONE) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (locked[c]) continue;
        count_before = symbol_total[c];
        reg_read(ADDR_STATUS + 7'(c), data);
        if (data[0] === 1'b1) begin
          locked[c] = 1;
          remaining--;
          note($sformatf("%s: channel %0d in segment lock %0d symbols after the release", what, c,
                         symbol_total[c] - release_symbols[c]));
        end else begin
          unlocked_index[c] = count_before;
          if (count_before - release_symbols[c] > latest * SEGMENT) begin
            fail($sformatf("%s: channel %0d without segment lock %0d symbols after the release, past evaluation %0d",
                           what, c, count_before - release_symbols[c], latest));
            locked[c] = 1;
            remaining--;
          end
        end
      end
      ring_cycles(40);
    end
    for (int c = 0; c < CHANNELS; c++)
      if (!locked[c]) fail($sformatf("%s: channel %0d without segment lock at the end of the played words", what, c));
  endtask

  // Samples stop for 10 us while the broadcast goes on, from 0.3 ns before
  // a clk_sample edge once the stimulus has reached word `reset_at`, with
  // every channel in segment lock. No segment start may be marked before
  // CHAN_STATUS shows segment lock again or before its earliest evaluation,
  // and the first three after the release must be true segment starts of the
  // broadcast. The play stops once every channel has marked them.
  // BROADCAST_AT (2.52 ms) follows segment lock at evaluation 29 and three
  // starts, and the relock set leaves room after it for the same again.
  localparam int  BROADCAST_AT = 63000;
  localparam real SKIP_NS      = 10000.0;

  task automatic broadcast_reset(input int reset_at);
    logic [15:0] data;
    int          release_index [8];
    int          unlocked_index [8];
    int          marks [$];
    int          first;
    bit          done;
    real         asserted;
    int          skipped;
    wait (play_index >= reset_at);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(ADDR_STATUS + 7'(c), data);
      if (data[0] !== 1'b1) fail($sformatf("channel %0d status %04h before the broadcast's sample reset", c, data));
      if (start_list[c].size() < 3) begin
        fail($sformatf("channel %0d marked %0d segment starts before the broadcast's sample reset", c,
                       start_list[c].size()));
        continue;
      end
      marks.delete();
      for (int k = start_list[c].size() - 3; k < start_list[c].size(); k++) marks.push_back(start_list[c][k]);
      check_segment_start(c, marks, "before the sample reset");
    end

    // Assertion 0.3 ns before an edge; words in flight must still match
    @(posedge clk_sample);
    wait_ns(sample_period - 0.3);
    sample_rst_n      = 0;
    asserted          = $realtime;
    skipped           = play_index + 1;
    compare_data_only = 1;
    forget_segments();
    wait_ns(150.0);
    first_allowed = 0;
    wait_ns(1000.0);
    stop_compare();
    compare_data_only = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (compare_index[c] < reset_at * 10 / 25 - 50)
        fail($sformatf("channel %0d gave %0d symbols before the sample reset", c, compare_index[c]));
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(ADDR_STATUS + 7'(c), data);
      if (data[1:0] !== 2'b00 || data[15] !== 1'b0)
        fail($sformatf("channel %0d status %04h during the broadcast's sample reset", c, data));
    end

    // Release 10 us later, the broadcast still playing
    wait_ns(SKIP_NS - ($realtime - asserted) - sample_period);
    release_sample_reset(0, 0, 0);
    first_allowed = 1;
    release_index = release_symbols;
    note($sformatf("broadcast: stimulus words %0d to %0d not written", skipped, play_index + W_FIRST - 3));
    await_segment_lock(LOCK_LATEST, unlocked_index, "broadcast");

    // Three starts on every channel, and the symbols after the last of them
    done = 0;
    while (!done && play_state != PLAY_DONE) begin
      done = 1;
      for (int c = 0; c < CHANNELS; c++)
        if (starts_after(c, release_index[c]) < 3) done = 0;
      if (!done) wait_ns(1000.0);
    end
    wait_ns(2000.0);
    stop_play();
    wait_ns(3000.0);

    for (int c = 0; c < CHANNELS; c++) begin
      marks.delete();
      foreach (start_list[c][k])
        if (start_list[c][k] >= release_index[c] && marks.size() < 3) marks.push_back(start_list[c][k]);
      if (marks.size() < 3) begin
        fail($sformatf("channel %0d marked %0d segment starts after the sample reset", c, marks.size()));
        continue;
      end
      first = marks[0] - release_index[c];
      foreach (start_list[c][k])
        if (start_list[c][k] == marks[0])
          note($sformatf("broadcast: channel %0d first segment start %0d symbols after the release, at %0.1f ns",
                         c, first, start_time[c][k]));
      if (marks[0] < unlocked_index[c])
        fail($sformatf("channel %0d marked symbol %0d after the release while CHAN_STATUS showed no segment lock up to symbol %0d",
                       c, first, unlocked_index[c] - release_index[c]));
      if (first <= lock_earliest())
        fail($sformatf("channel %0d marked a segment start %0d symbols after the release, where the settling and K = %0d wins end at %0d",
                       c, first, segment_wins(), lock_earliest()));
      check_segment_start(c, marks, "after the sample reset");
    end
  endtask

  task automatic run_reset_sample();
    logic [15:0] data;
    int          unlocked_index [8];
    bit          marked;
    watchdog_ns = 10.0e6;

    // Broadcast reset once every channel holds segment lock, then lock again
    load_set("relock");
    start_up(1, 1, 0, stimulus_count);
    start_compare();
    broadcast_reset(BROADCAST_AT);

    // Sample resets of the held lock at several phases of clk_sample
    sample_clock_on = 1;
    play_state      = PLAY_IDLE;
    for (int c = 0; c < 8; c++) begin
      reg_read(ADDR_STATUS + 7'(c), data);
      if (data[0] !== (c < CHANNELS)) fail($sformatf("channel %0d status %04h before the sample reset", c, data));
    end
    sample_reset_round(1, 3.3);
    sample_reset_round(0, 17.9);
    sample_reset_round(1, 31.1);
    sample_reset_round(0, 38.7);
    edge_reset_round();

    // Signal again: segment lock returns on every channel
    fill_mode = FILL_RANDOM;
    for (int c = 0; c < 8; c++) lock_time[c] = -1.0;
    play_state = PLAY_RUN;
    play_index = 0;
    play_stop  = stimulus_count;
    await_segment_lock(LOCK_LATEST, unlocked_index, "after the sample resets");
    marked = 0;
    while (!marked && play_state != PLAY_DONE) begin
      marked = 1;
      for (int c = 0; c < CHANNELS; c++)
        if (lock_time[c] < 0.0) marked = 0;
      if (!marked) wait_ns(1000.0);
    end
    stop_play();
    check_all_locked("after the sample resets");
  endtask

  // --------------------------------------------------------------------------
  // corrections: several before one slot, one in the take cycle
  // --------------------------------------------------------------------------

  logic [15:0] phase_expect [8];

  task automatic add_phase(input int channel, input logic [7:0] value);
    if (channel < CHANNELS) phase_expect[channel] = phase_expect[channel] + 16'({{8{value[7]}}, value} << 2);
  endtask

  task automatic check_phases(input string what);
    for (int c = 0; c < 8; c++) reg_check(ADDR_PHASE + 7'(c), phase_expect[c], what);
  endtask

  task automatic run_corrections();
    logic [7:0] value;
    int         channel;
    watchdog_ns = 1.0e6;
    start_up(0, 0, 0, 0);
    for (int c = 0; c < 8; c++) phase_expect[c] = 16'h0000;
    check_phases("after reset");

    // One correction
    @(negedge clk_core);
    correction(0, 8'h01);
    add_phase(0, 8'h01);
    @(negedge clk_core);
    correction_idle();
    check_phases("one correction");

    // Four in a row on one channel, at each phase of the rotation
    for (int shift = 0; shift < 4; shift++) begin
      for (int c = 0; c < 8; c++) begin
        @(negedge clk_core);
        correction_idle();
        core_cycles(shift);
        for (int k = 0; k < 4; k++) begin
          value = 8'(8'h20 * c + 8'h11 * k + shift);
          correction(c, value);
          add_phase(c, value);
          @(negedge clk_core);
        end
        correction_idle();
      end
      check_phases($sformatf("four corrections in a row, shift %0d", shift));
    end

    // Limits of the pending sum
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 4; k++) begin
        @(negedge clk_core);
        correction(c, 8'h80);
        add_phase(c, 8'h80);
      end
      for (int k = 0; k < 4; k++) begin
        @(negedge clk_core);
        correction(c, 8'h7F);
        add_phase(c, 8'h7F);
      end
      @(negedge clk_core);
      correction_idle();
    end
    check_phases("extreme corrections");

    // Both engines at once, channels interleaved, valid low ignored, and a
    // ring reset in the middle that must not touch them
    for (int k = 0; k < 64; k++) begin
      @(negedge clk_core);
      correction_idle();
      if (k == 10) ring_rst_n = 0;
      if (k == 50) ring_rst_n = 1;
      if (k % 5 != 3) begin
        channel = $urandom % 4;
        value   = 8'($urandom);
        correction(channel, value);
        add_phase(channel, value);
        channel = 4 + $urandom % 4;
        value   = 8'($urandom);
        correction(channel, value);
        add_phase(channel, value);
      end else begin
        eq_corr_chan  = 4'($urandom);
        eq_corr_phase = 16'($urandom);
      end
    end
    @(negedge clk_core);
    correction_idle();
    ring_cycles(6);
    check_phases("random corrections");

    // During a core reset corrections are ignored
    @(negedge clk_core);
    core_rst_n = 0;
    for (int c = 0; c < 8; c++) phase_expect[c] = 16'h0000;
    for (int k = 0; k < 16; k++) begin
      @(negedge clk_core);
      correction(k % 8, 8'h11);
    end
    @(negedge clk_core);
    correction_idle();
    core_cycles(4);
    core_rst_n = 1;
    correction(1, 8'h21);
    @(negedge clk_core);
    correction_idle();
    correction(6, 8'h32);
    @(negedge clk_core);
    correction_idle();
    correction(3, 8'h43);
    add_phase(3, 8'h43);
    @(negedge clk_core);
    correction_idle();

    // Slot 0 of each engine at edges 4 and 6
    correction(0, 8'h54);
    correction(4, 8'h54);
    add_phase(0, 8'h54);
    add_phase(4, 8'h54);
    @(negedge clk_core);
    correction_idle();
    @(negedge clk_core);
    correction(0, 8'h65);
    correction(4, 8'h65);
    add_phase(0, 8'h65);
    add_phase(4, 8'h65);
    @(negedge clk_core);
    correction_idle();
    core_cycles(700);
    check_phases("corrections during and just after the core reset");
  endtask

  // --------------------------------------------------------------------------
  // fifo: empty FIFO in mid-stream, overflow with a fast sample clock
  // --------------------------------------------------------------------------

  // The clock stops all fall within the first 0.2 ms of the set
  localparam int FIFO_WORDS = 12500;

  task automatic run_fifo();
    logic [15:0] data;
    int          previous [8];
    real         pauses [4] = '{500.0, 3000.0, 12000.0, 41.0};
    watchdog_ns = 3.0e6;
    load_set("phases");
    start_up(1, 1, 0, FIFO_WORDS);
    start_compare();

    // Sample clock stopped now and then; the symbols must not change
    for (int p = 0; p < 4; p++) begin
      wait_ns(40000.0 + 13.0 * p);
      sample_clock_on = 0;
      wait_ns(1000.0);
      for (int c = 0; c < CHANNELS; c++) previous[c] = symbol_total[c];
      wait_ns(pauses[p]);
      for (int c = 0; c < 8; c++)
        if (symbol_total[c] != previous[c]) fail($sformatf("channel %0d symbols with no samples", c));
      sample_clock_on = 1;
    end
    wait_drain();
    for (int c = 0; c < CHANNELS; c++)
      if (compare_index[c] < FIFO_WORDS * 10 / 25 - 40)
        fail($sformatf("channel %0d gave %0d symbols with the clock stops", c, compare_index[c]));
    stop_compare();
    for (int c = 0; c < 8; c++) begin
      reg_read(ADDR_STATUS + 7'(c), data);
      if (data[3] !== 1'b0) fail($sformatf("channel %0d overflow without cause", c));
    end

    // Sample clock at 40 MHz, above the 30 Msample/s of slots
    sample_clock_on = 1;
    play_state = PLAY_RUN;
    play_index = 0;
    play_stop  = FIFO_WORDS;
    sample_period = 25.0;
    wait_ns(4000.0);
    sample_period = 40.0;
    for (int c = 0; c < 8; c++) previous[c] = symbol_total[c];
    for (int c = 0; c < 8; c++) begin
      reg_read(ADDR_STATUS + 7'(c), data);
      if (data[3] !== (c < CHANNELS)) fail($sformatf("channel %0d status %04h after an overflow", c, data));
    end
    wait_ns(20000.0);
    for (int c = 0; c < CHANNELS; c++) begin
      if (symbol_total[c] - previous[c] < 180)
        fail($sformatf("channel %0d gave %0d symbols after the overflow", c, symbol_total[c] - previous[c]));
      reg_read(ADDR_STATUS + 7'(c), data);
      if (data[3] !== 1'b1) fail($sformatf("channel %0d overflow not sticky", c));
    end

    // A fresh start clears the flag and matches the model again
    start_up(1, 1, 0, RESTART_WORDS);
    start_compare();
    wait_drain();
    stop_compare();
    for (int c = 0; c < 8; c++) begin
      reg_read(ADDR_STATUS + 7'(c), data);
      if (data[3] !== 1'b0) fail($sformatf("channel %0d overflow kept through the core reset", c));
    end

    // Core clock stopped while samples arrive: the full FIFO keeps its words
    sample_clock_on = 1;
    play_state      = PLAY_IDLE;
    fill_mode       = FILL_CONSTANT;
    for (int round = 0; round < 32; round++) full_fifo_round(round);
    for (int c = 0; c < 8; c++) begin
      reg_read(ADDR_STATUS + 7'(c), data);
      if (data[3] !== (c < CHANNELS)) fail($sformatf("channel %0d status %04h after writes into a full FIFO", c, data));
    end
  endtask

  // Every channel gets the same sample
  function automatic logic [159:0] same_word(input int value_i, input int value_q);
    logic [159:0] word;
    for (int c = 0; c < 8; c++) word[20*c +: 20] = {10'(value_q), 10'(value_i)};
    return word;
  endfunction

  function automatic real symbol_magnitude(input int channel, input int index);
    real value_i;
    real value_q;
    value_i = real'($signed(received[channel * MAX_SYMBOLS + index][9:0]));
    value_q = real'($signed(received[channel * MAX_SYMBOLS + index][19:10]));
    return $sqrt(value_i * value_i + value_q * value_q);
  endfunction

  // With clk_core stopped the FIFO fills with one value, and the writes of a
  // second value that follow are dropped. After the restart the symbols show
  // the first value until they change to the second, and never the first
  // again: an overwritten oldest word would put the second value in front.
  // The rounds start at different read pointers, so that the full FIFO ends
  // at every one of its eight words.
  localparam real FIRST_LEVEL  = 98.5;
  localparam real SECOND_LEVEL = 390.5;
  localparam real LEVEL_SPREAD = 6.0;

  task automatic full_fifo_round(input int round);
    int  from [8];
    int  first_count;
    bit  changed;
    bit  near_first;
    real level;
    fill_value = same_word(90, 40);
    wait_ns(3000.0 + 40.0 * (3 * round % 8) + 7.0 * round);
    @(negedge clk_core);
    core_clock_on = 0;
    repeat (12) @(negedge clk_sample);
    fill_value = same_word(-300, 250);
    repeat (12 + round) @(negedge clk_sample);
    for (int c = 0; c < 8; c++) from[c] = symbol_total[c];
    core_clock_on = 1;
    wait_ns(3000.0);
    for (int c = 0; c < CHANNELS; c++) begin
      first_count = 0;
      changed     = 0;
      if (symbol_total[c] - from[c] < 20 || symbol_total[c] > MAX_SYMBOLS) begin
        fail($sformatf("channel %0d gave %0d symbols after the core clock restart", c, symbol_total[c] - from[c]));
        continue;
      end
      for (int k = from[c]; k < symbol_total[c]; k++) begin
        level      = symbol_magnitude(c, k);
        near_first = level > FIRST_LEVEL - LEVEL_SPREAD && level < FIRST_LEVEL + LEVEL_SPREAD;
        if (near_first && changed)
          fail($sformatf("round %0d: channel %0d symbol %0d of magnitude %0.1f after the change of value",
                         round, c, k - from[c], level));
        if (near_first) first_count++;
        else changed = 1;
      end
      level = symbol_magnitude(c, symbol_total[c] - 1);
      if (first_count < 2 || level < SECOND_LEVEL - LEVEL_SPREAD || level > SECOND_LEVEL + LEVEL_SPREAD)
        fail($sformatf("round %0d: channel %0d gave %0d symbols of the stored value, last magnitude %0.1f",
                       round, c, first_count, level));
    end
  endtask

  // --------------------------------------------------------------------------
  // polarity: seeds in acquisition, polarity flip, the flag kept to the next lock
  // --------------------------------------------------------------------------

  // A half turn of the carrier in tracking gear, after the seeds, with the
  // default loss rule: the loop falls back to acquisition while segment
  // lock holds and must return to the true polarity on its own. Every
  // channel is in tracking from symbol 31,000 (2.88 ms) to the first step.
  localparam int HALF_TURN_BEFORE = 31000;

  task automatic half_turn_step();
    play_set("half_turn");
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("half_turn: channel %0d changed gear %0d times, segment starts %0d, lock drops seen %0d",
                     c, gear_changes[c], start_list[c].size(), lock_drops[c]));
      if (gear_changes[c] < 3)
        fail($sformatf("half_turn: channel %0d did not leave tracking and return (%0d gear changes)", c, gear_changes[c]));
      if (lock_drops[c] != 0 || start_gaps[c] != 0 || symbol_total[c] - last_first_index[c] > 832)
        fail($sformatf("half_turn: channel %0d lost segment lock (%0d drops seen, %0d gaps between starts)",
                       c, lock_drops[c], start_gaps[c]));
      check_pilot(c, HALF_TURN_BEFORE, 1024, 20.0, "half_turn before the step");
      if (gear_return_index[c] >= 0)
        check_pilot(c, gear_return_index[c], 1024, 25.0, "half_turn after the return to tracking");
      check_pilot(c, symbol_total[c] - 1024, 1024, 20.0, "half_turn end");
    end
  endtask

  task automatic run_polarity();
    logic [15:0] data;
    bit          flipped [8];
    bit          relocked [8];
    int          remaining;
    int          first;
    watchdog_ns = 13.0e6;
    play_set("polarity");
    for (int c = 0; c < CHANNELS; c++) check_pilot(c, symbol_total[c] - 512, 512, 20.0, "polarity end");
    for (int c = 0; c < 8; c++) begin
      flipped[c]  = c < CHANNELS && final_status[3*c][4];
      relocked[c] = 0;
    end

    // A sample reset drops segment lock and keeps the flag
    sample_clock_on = 1;
    fill_mode       = FILL_RANDOM;
    @(posedge clk_sample);
    wait_ns(13.0);
    sample_rst_n = 0;
    forget_segments();
    first_allowed = 0;
    wait_ns(1000.0);
    for (int c = 0; c < 8; c++) begin
      reg_read(ADDR_STATUS + 7'(c), data);
      if (data[1:0] !== 2'b00 || data[4] !== flipped[c] || data[15] !== 1'b0)
        fail($sformatf("channel %0d status %04h during the sample reset", c, data));
    end

    // Segment lock again with K = 15; the flag clears where lock is declared.
    // The clean relock set is played, which is long enough for the settling
    // and 15 wins in a row.
    reg_write(7'h07, 16'h4F08);
    reg_expect[7] = 16'h4F08;
    load_set("relock");
    release_sample_reset(1, 0, stimulus_count);
    first_allowed = 1;
    remaining     = CHANNELS;
    while (remaining > 0 && play_state != PLAY_DONE) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (relocked[c]) continue;
        reg_read(ADDR_STATUS + 7'(c), data);
        if (data[0] === 1'b1) begin
          relocked[c] = 1;
          remaining--;
          note($sformatf("polarity: channel %0d in segment lock again, status %04h", c, data));
          if (data[4] !== 1'b0) fail($sformatf("channel %0d flag kept at the new segment lock, status %04h", c, data));
        end else if (data[4] !== flipped[c]) begin
          fail($sformatf("channel %0d flag changed before the new segment lock, status %04h", c, data));
        end
      end
      ring_cycles(40);
    end
    for (int c = 0; c < CHANNELS; c++)
      if (!relocked[c]) fail($sformatf("channel %0d not in segment lock again with K = 15", c));

    // No start before the settling and 15 wins
    for (int c = 0; c < CHANNELS; c++)
      while (starts_after(c, release_symbols[c]) == 0 && play_state != PLAY_DONE) wait_ns(1000.0);
    stop_play();
    for (int c = 0; c < CHANNELS; c++) begin
      first = -1;
      foreach (start_list[c][k])
        if (first < 0 && start_list[c][k] >= release_symbols[c]) first = start_list[c][k] - release_symbols[c];
      note($sformatf("polarity: channel %0d first segment start with K = 15 %0d symbols after the release", c, first));
      if (first < 0) fail($sformatf("channel %0d marked no segment start with K = 15", c));
      else if (first <= lock_earliest())
        fail($sformatf("channel %0d marked a segment start %0d symbols after the release with K = 15, before %0d",
                       c, first, lock_earliest()));
    end

    half_turn_step();
  endtask
