// ============================================================================
// hssync_tb.sv                Huangshan-SYNC self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module hssync_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // The design's default engine count; channels 4 to 7 are absent with one
  localparam int     ENGINES          = 1;
  localparam int     CHANNELS         = 4 * ENGINES;

  localparam int     W_FIRST          = 5;
  localparam int     RING_DELAY       = 1;
  localparam int     RING_TIMEOUT     = 64;
  localparam int     OK_DELAY         = 7;
  localparam int     NOT_READY_DELAY  = 4;
  localparam int     MAX_WORDS        = 131072;
  localparam int     MAX_SYMBOLS      = 65536;
  localparam [15:0]  ID_VALUE         = 16'h4853;
  localparam [6:0]   ADDR_STATUS      = 7'h10;
  localparam [6:0]   ADDR_FREQ        = 7'h18;
  localparam [6:0]   ADDR_PHASE       = 7'h20;
  localparam [23:0]  NO_SYMBOL        = 24'hFFFFFF;

  // One segment evaluation per 832 on-time symbols. After a clear, the
  // evaluation closing the clearing segment finds nothing, and 18 segments
  // above the threshold must pass before a win counts.
  localparam int     SEGMENT          = 832;
  localparam int     SETTLING         = 18;

  // TIMING_GAIN's reset value and writable bits come from the bench defines
  // where the design file gives them, as the interface's register table does
`ifndef TIMING_GAIN_DEFAULT
`define TIMING_GAIN_DEFAULT 16'h0042
`endif
`ifndef TIMING_GAIN_WRITABLE
`define TIMING_GAIN_WRITABLE 16'h00FF
`endif
  localparam [15:0]  TIMING_GAIN_RESET    = `TIMING_GAIN_DEFAULT;
  localparam [15:0]  TIMING_GAIN_BITS     = `TIMING_GAIN_WRITABLE;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk_core     = 0;
  logic         clk_sample   = 0;
  logic         clk_ring     = 0;
  logic         core_rst_n   = 1;
  logic         sample_rst_n = 1;
  logic         ring_rst_n   = 1;
  logic [159:0] sample_data  = '0;
  logic [1:0]   eq_corr_valid = '0;
  logic [3:0]   eq_corr_chan  = '0;
  logic [15:0]  eq_corr_phase = '0;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_valid = 0;
  logic         scan_en       = 0;
  logic         test_mode     = 0;
  logic [11:0]  scan_in       = '0;

  wire  [1:0]   eq_sym_valid;
  wire  [3:0]   eq_sym_chan;
  wire  [39:0]  eq_sym_data;
  wire  [1:0]   eq_sym_first;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire  [11:0]  scan_out;

  hssync dut (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .clk_sample     (clk_sample),
    .sample_rst_n   (sample_rst_n),
    .sample_data    (sample_data),
    .eq_sym_valid   (eq_sym_valid),
    .eq_sym_chan    (eq_sym_chan),
    .eq_sym_data    (eq_sym_data),
    .eq_sym_first   (eq_sym_first),
    .eq_corr_valid  (eq_corr_valid),
    .eq_corr_chan   (eq_corr_chan),
    .eq_corr_phase  (eq_corr_phase),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  string test_name;
  bit    power_on_done = 0;
  int    error_count = 0;
  int    error_limit = 20;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (error_count >= error_limit) finish_run();
  endtask

  task automatic note(input string message);
    $display("%0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("%0.1f ns: %s done", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("%0.1f ns: %s, %0d errors", $realtime, test_name, error_count);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // Watchdog, in simulated time
  real watchdog_ns = 3.0e6;

  initial begin
    #1;
    while ($realtime < watchdog_ns) #(1000.0);
    $display("ERROR %0.1f ns: watchdog expired", $realtime);
    error_count++;
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real core_period   = 8.333;
  real sample_period = 40.0;
  real ring_period   = 50.0;
  bit  sample_clock_on = 1;
  bit  core_clock_on   = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    #(1.3);
    forever begin
      #(core_period / 2.0);
      if (core_clock_on || clk_core) clk_core = ~clk_core;
    end
  end

  initial begin
    #(7.1);
    forever begin
      #(sample_period / 2.0);
      if (sample_clock_on || clk_sample) clk_sample = ~clk_sample;
    end
  end

  initial begin
    #(11.7);
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // Cycle counters
  longint core_cycle   = 0;
  longint sample_cycle = 0;
  int     ring_cycle   = 0;

  always @(posedge clk_core)   core_cycle++;
  always @(posedge clk_sample) sample_cycle++;

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic wait_ns(input real duration);
    #(duration);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus storage and sample driver
  // --------------------------------------------------------------------------

  logic [159:0] stimulus [0:MAX_WORDS-1];
  int           stimulus_count = 0;

  // Driver modes
  typedef enum int {FILL_RANDOM, FILL_CONSTANT} fill_mode_t;
  typedef enum int {PLAY_IDLE, PLAY_WAIT, PLAY_RUN, PLAY_DONE} play_state_t;

  fill_mode_t   fill_mode      = FILL_RANDOM;
  logic [159:0] fill_value     = '0;
  play_state_t  play_state     = PLAY_IDLE;
  int           play_wait      = 0;
  int           play_index     = 0;
  int           play_stop      = 0;
  bit           release_request = 0;
  bit           stop_clock_at_end = 1;
  longint       release_edge   = 0;
  int           release_symbols [8];
  longint       first_play_edge = 0;
  real          last_play_time = 0.0;
  int unsigned  fill_seed      = 32'h1234_5678;

  function automatic logic [159:0] fill_word();
    logic [159:0] word;
    if (fill_mode == FILL_CONSTANT) return fill_value;
    for (int k = 0; k < 5; k++) word[32*k +: 32] = $urandom(fill_seed + k);
    fill_seed = fill_seed * 32'd1664525 + 32'd1013904223;
    return word;
  endfunction

  // Data for rising edge n is driven at the falling edge before it. A release
  // request lifts sample_rst_n at a falling edge, so the word for rising edge
  // W_FIRST after it is driven W_FIRST - 1 falling edges later.
  always @(negedge clk_sample) begin
    if (release_request) begin
      release_request = 0;
      sample_rst_n    = 1;
      release_edge    = sample_cycle;
      release_symbols = symbol_total;
      if (play_state == PLAY_WAIT) play_wait = W_FIRST - 1;
    end else if (play_state == PLAY_WAIT && sample_rst_n) begin
      play_wait--;
      if (play_wait == 0) begin
        play_state      = PLAY_RUN;
        first_play_edge = sample_cycle + 1;
      end
    end
    if (play_state == PLAY_RUN) begin
      if (play_index < play_stop) begin
        sample_data    = stimulus[play_index];
        play_index++;
        last_play_time = $realtime + sample_period / 2.0;
      end else begin
        play_state = PLAY_DONE;
        if (stop_clock_at_end) sample_clock_on = 0;
        sample_data = fill_word();
      end
    end else begin
      sample_data = fill_word();
    end
  end

  // Ask for a sample reset release at the next falling edge, with the vectors
  // from index `from` to `to` - 1 played from edge W_FIRST on.
  task automatic release_sample_reset(input bit play, input int from, input int to);
    if (play) begin
      play_state = PLAY_WAIT;
      play_index = from;
      play_stop  = to;
    end
    release_request = 1;
    wait (release_request == 0);
  endtask

  // --------------------------------------------------------------------------
  // Expected symbols and symbol monitor
  // --------------------------------------------------------------------------

  logic [23:0] expected [0:8*MAX_SYMBOLS-1];
  int          expected_count [8];

  bit          compare_on [8];
  int          compare_index [8];
  bit          quiet_check = 1;

  int          symbol_total [8];
  logic [19:0] received [0:8*MAX_SYMBOLS-1];
  real         symbol_last_time [8];
  real         lock_time [8];
  int          lock_index [8];
  int          first_count [8];
  int          last_first_index [8];
  int          nonzero_count [8];
  bit          first_allowed = 1;
  int          symbols_forbidden = 0;
  bit          forbid_symbols = 0;
  int          start_list [8][$];
  real         start_time [8][$];
  int          start_gaps [8];
  int          starts_in_place [8];
  bit          compare_data_only = 0;

  // Segment-start spacing restarts after a reset
  task automatic forget_segments();
    for (int c = 0; c < 8; c++) last_first_index[c] = -1;
  endtask

  task automatic clear_symbol_counts();
    for (int c = 0; c < 8; c++) begin
      symbol_total[c]     = 0;
      symbol_last_time[c] = 0.0;
      lock_time[c]        = -1.0;
      lock_index[c]       = -1;
      first_count[c]      = 0;
      last_first_index[c] = -1;
      nonzero_count[c]    = 0;
      start_gaps[c]       = 0;
      starts_in_place[c]  = 0;
      start_list[c].delete();
      start_time[c].delete();
    end
  endtask

  // Core edges since the last release of core_rst_n, and the edge of each
  // channel's last symbol
  longint core_release_cycle = 0;
  longint symbol_cycle [8];

  always @(posedge core_rst_n) core_release_cycle = core_cycle;

  always @(posedge clk_core) if (power_on_done) begin
    for (int e = 0; e < 2; e++) begin
      if (e >= ENGINES && eq_sym_valid[e] !== 1'b0)
        fail($sformatf("symbol from engine %0d, which is absent", e));
      if (eq_sym_valid[e] === 1'b1) begin
        automatic int          channel = 4 * e + int'(eq_sym_chan[2*e +: 2]);
        automatic logic [20:0] symbol  = {eq_sym_first[e], eq_sym_data[20*e +: 20]};
        // Slot s reads in cycles 4k + s + 3 and its symbol leaves 6 cycles later
        if ((core_cycle - core_release_cycle - 1 - longint'(eq_sym_chan[2*e +: 2])) % 4 != 0)
          fail($sformatf("channel %0d symbol in cycle %0d after the core reset, outside its slot", channel,
                         core_cycle - core_release_cycle));
        if (symbol_total[channel] != 0 && core_cycle - symbol_cycle[channel] < 8)
          fail($sformatf("channel %0d symbols %0d cycles apart", channel, core_cycle - symbol_cycle[channel]));
        symbol_cycle[channel] = core_cycle;
        if (symbol_total[channel] < MAX_SYMBOLS)
          received[channel * MAX_SYMBOLS + symbol_total[channel]] = symbol[19:0];
        symbol_total[channel]++;
        symbol_last_time[channel] = $realtime;
        if (symbol[19:0] != 0) nonzero_count[channel]++;
        if (symbol[20]) begin
          first_count[channel]++;
          if (!first_allowed) fail($sformatf("channel %0d segment start marked while it must stay low", channel));
          if (lock_time[channel] < 0.0) begin
            lock_time[channel]  = $realtime;
            lock_index[channel] = symbol_total[channel];
          end
          // The peak follows a neighbour only after K wins in a row, and a new
          // segment lock needs the empty segment, the settling and K wins
          if (last_first_index[channel] >= 0) begin
            automatic int gap = symbol_total[channel] - last_first_index[channel];
            if (gap == SEGMENT) begin
              starts_in_place[channel]++;
            end else if (gap == SEGMENT - 1 || gap == SEGMENT + 1) begin
              if (starts_in_place[channel] < segment_wins())
                fail($sformatf("channel %0d segment start moved by one symbol after %0d starts in place, K is %0d",
                               channel, starts_in_place[channel], segment_wins()));
              starts_in_place[channel] = 1;
            end else begin
              start_gaps[channel]++;
              if (gap <= lock_evaluation() * SEGMENT)
                fail($sformatf("channel %0d segment starts %0d symbols apart, a new lock needs more than %0d",
                               channel, gap, lock_evaluation() * SEGMENT));
              starts_in_place[channel] = 1;
            end
          end else begin
            starts_in_place[channel] = 1;
          end
          last_first_index[channel] = symbol_total[channel];
          start_list[channel].push_back(symbol_total[channel] - 1);
          start_time[channel].push_back($realtime);
        end
        if (forbid_symbols) begin
          symbols_forbidden++;
          fail($sformatf("channel %0d symbol while none may leave", channel));
        end
        if (compare_on[channel]) begin
          automatic int index = compare_index[channel];
          if (index >= expected_count[channel]) begin
            fail($sformatf("channel %0d symbol %0d beyond the %0d expected", channel, index,
                           expected_count[channel]));
          end else if ({3'b000, symbol} !== expected[channel * MAX_SYMBOLS + index]
                       && !(compare_data_only && symbol[19:0] === expected[channel * MAX_SYMBOLS + index][19:0])) begin
            automatic logic [23:0] want = expected[channel * MAX_SYMBOLS + index];
            fail($sformatf("channel %0d symbol %0d: first %0d I %0d Q %0d, expected first %0d I %0d Q %0d",
                           channel, index, symbol[20], $signed(symbol[9:0]), $signed(symbol[19:10]),
                           want[20], $signed(want[9:0]), $signed(want[19:10])));
          end
          compare_index[channel] = index + 1;
        end
      end else if (power_on_done) begin
        if (eq_sym_valid[e] !== 1'b0 && core_rst_n === 1'b1)
          fail($sformatf("eq_sym_valid[%0d] unknown", e));
        if (quiet_check && (eq_sym_chan[2*e +: 2] !== 2'b00 || eq_sym_data[20*e +: 20] !== 20'h0
                            || eq_sym_first[e] !== 1'b0))
          fail($sformatf("engine %0d symbol outputs not quiet while eq_sym_valid is low", e));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Vector sets
  // --------------------------------------------------------------------------

  string case_dir = "tests/cases";

  // The spare top bit of each word stays set where the file has no line
  logic [163:0] stimulus_file [0:MAX_WORDS-1];

  // Registers written before a set starts, {address, value} per line
  localparam int     CONFIG_LINES     = 7;
  localparam [23:0]  NO_CONFIG        = 24'hFFFFFF;

  logic [23:0] set_config [0:CONFIG_LINES];
  int          set_config_count = 0;
  int          set_channels     = 8;

  task automatic load_set(input string name);
    string path;
    int    handle;
    for (int i = 0; i <= CONFIG_LINES; i++) set_config[i] = NO_CONFIG;
    path = $sformatf("%s/%s/config.hex", case_dir, name);
    $readmemh(path, set_config);
    set_config_count = 0;
    while (set_config_count <= CONFIG_LINES && set_config[set_config_count] != NO_CONFIG) set_config_count++;
    if (set_config_count != CONFIG_LINES)
      fail($sformatf("%0d configuration lines read from %s, expected %0d", set_config_count, path, CONFIG_LINES));

    // A set for one engine has no files for channels 4 to 7
    path = $sformatf("%s/%s/expected_ch4.hex", case_dir, name);
    handle = $fopen(path, "r");
    set_channels = handle != 0 ? 8 : 4;
    if (handle != 0) $fclose(handle);
    if (set_channels < CHANNELS)
      fail($sformatf("set %s covers %0d channels, the design serves %0d", name, set_channels, CHANNELS));

    for (int i = 0; i < MAX_WORDS; i++) stimulus_file[i] = {1'b1, 163'h0};
    path = $sformatf("%s/%s/stimulus.hex", case_dir, name);
    $readmemh(path, stimulus_file);
    stimulus_count = 0;
    while (stimulus_count < MAX_WORDS && !stimulus_file[stimulus_count][163]) begin
      stimulus[stimulus_count] = stimulus_file[stimulus_count][159:0];
      stimulus_count++;
    end
    if (stimulus_count == 0) fail($sformatf("no stimulus read from %s", path));
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < MAX_SYMBOLS; i++) expected[c * MAX_SYMBOLS + i] = NO_SYMBOL;
      expected_count[c] = 0;
      if (c >= set_channels) continue;
      path = $sformatf("%s/%s/expected_ch%0d.hex", case_dir, name, c);
      $readmemh(path, expected, c * MAX_SYMBOLS);
      expected_count[c] = 0;
      while (expected_count[c] < MAX_SYMBOLS && expected[c * MAX_SYMBOLS + expected_count[c]] != NO_SYMBOL)
        expected_count[c]++;
      if (expected_count[c] == 0) fail($sformatf("no expected symbols read from %s", path));
    end
    note($sformatf("set %s: %0d sample words, expected symbols %0d %0d %0d %0d %0d %0d %0d %0d", name,
                   stimulus_count, expected_count[0], expected_count[1], expected_count[2],
                   expected_count[3], expected_count[4], expected_count[5], expected_count[6],
                   expected_count[7]));
  endtask

  task automatic start_compare();
    for (int c = 0; c < 8; c++) begin
      compare_on[c]    = c < CHANNELS;
      compare_index[c] = 0;
    end
  endtask

  task automatic stop_compare();
    for (int c = 0; c < 8; c++) compare_on[c] = 0;
  endtask

  // Every expected symbol must have arrived, and no more
  task automatic check_compare_complete();
    for (int c = 0; c < 8; c++)
      if (compare_on[c] && compare_index[c] != expected_count[c])
        fail($sformatf("channel %0d gave %0d symbols, expected %0d", c, compare_index[c],
                       expected_count[c]));
  endtask

  // Wait until the played words have left as symbols
  task automatic wait_drain();
    wait (play_state == PLAY_DONE);
    wait_ns(3000.0);
  endtask

  // --------------------------------------------------------------------------
  // Ring master
  // --------------------------------------------------------------------------

  logic [7:0]   tx_packet [0:31];
  int           tx_start_cycle = 0;

  // Master rule: a request stays outstanding until a packet returns or
  // RING_TIMEOUT cycles pass after its last byte, and nothing else is sent
  // meanwhile. Steps that break the rule on purpose, to show what the node
  // does then, set master_rule_waived; +ring_rule_strict ignores the waiver.
  bit           master_rule_waived = 0;
  bit           master_rule_strict = 0;
  bit           access_open = 0;
  int           access_last_cycle = 0;

  logic [255:0] rx_bytes [$];
  int           rx_length [$];
  int           rx_start [$];
  logic [255:0] rx_current;
  int           rx_count = 0;
  int           rx_first_cycle = 0;
  bit           ring_quiet_check = 1;

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (ring_out_valid === 1'b1) begin
      if (rx_count == 0) begin
        rx_current     = '0;
        rx_first_cycle = ring_cycle;
      end
      if (rx_count < 32) rx_current[255 - 8*rx_count -: 8] = ring_out_data;
      rx_count++;
    end else if (power_on_done) begin
      if (ring_out_valid !== 1'b0 && ring_rst_n === 1'b1)
        fail("ring_out_valid unknown");
      if (ring_quiet_check && ring_out_data !== 8'h00)
        fail("ring_out_data not zero while ring_out_valid is low");
      if (rx_count != 0) begin
        access_open = 0;
        rx_bytes.push_back(rx_current);
        rx_length.push_back(rx_count);
        rx_start.push_back(rx_first_cycle);
        rx_count = 0;
      end
    end
  end

  function automatic logic [7:0] rx_byte(input logic [255:0] bytes, input int index);
    return bytes[255 - 8*index -: 8];
  endfunction

  task automatic ring_send(input int length);
    @(negedge clk_ring);
    if (access_open && ring_cycle - access_last_cycle < RING_TIMEOUT
        && (!master_rule_waived || master_rule_strict))
      fail($sformatf("ring master: packet %02h sent %0d cycles after a request still outstanding",
                     tx_packet[0], ring_cycle - access_last_cycle));
    tx_start_cycle = ring_cycle + 1;
    for (int i = 0; i < length; i++) begin
      ring_in_valid = 1;
      ring_in_data  = tx_packet[i];
      @(negedge clk_ring);
    end
    ring_in_valid = 0;
    ring_in_data  = 8'h00;
    if (!tx_packet[0][7]) begin
      access_open       = 1;
      access_last_cycle = ring_cycle;
    end
  endtask

  // Nothing may leave the ring output for `cycles` cycles
  task automatic expect_ring_silent(input int cycles, input string what);
    ring_cycles(cycles);
    if (rx_bytes.size() != 0 || rx_count != 0) begin
      fail($sformatf("%s: unexpected packet of %0d bytes, first byte %02h", what,
                     rx_bytes.size() != 0 ? rx_length[0] : rx_count,
                     rx_bytes.size() != 0 ? rx_byte(rx_bytes[0], 0) : rx_byte(rx_current, 0)));
      rx_bytes.delete();
      rx_length.delete();
      rx_start.delete();
    end
  endtask

  // Wait for one packet, at most `cycles` after the last byte sent
  task automatic ring_receive(input int cycles, output bit received, output logic [255:0] bytes,
                              output int length, output int start);
    int waited = 0;
    received = 0;
    while (rx_bytes.size() == 0 && waited < cycles) begin
      @(negedge clk_ring);
      waited++;
    end
    if (rx_bytes.size() == 0 && rx_count != 0) begin
      wait (rx_bytes.size() != 0);
    end
    if (rx_bytes.size() != 0) begin
      received = 1;
      bytes    = rx_bytes.pop_front();
      length   = rx_length.pop_front();
      start    = rx_start.pop_front();
    end
  endtask

  // Response delay after the last request byte on a free output
  bit response_delay_check = 1;

  task automatic check_response_delay(input bit not_ready, input int delay);
    automatic int want = not_ready ? NOT_READY_DELAY : OK_DELAY;
    if (response_delay_check && delay != want)
      fail($sformatf("%s response %0d cycles after the last request byte, expected %0d",
                     not_ready ? "NOT_READY" : "OK", delay, want));
  endtask

  // One access through the node. Returns the status bit and the data bytes.
  task automatic ring_access(input bit write, input logic [6:0] address, input logic [15:0] data,
                             input int extra, output bit responded, output bit not_ready,
                             output logic [15:0] read_data);
    logic [255:0] bytes;
    int           length;
    int           start;
    int           size;
    if (rx_bytes.size() != 0) begin
      fail("ring packet left over before an access");
      rx_bytes.delete();
      rx_length.delete();
      rx_start.delete();
    end
    tx_packet[0] = 8'h00;
    tx_packet[1] = {write, address};
    tx_packet[2] = data[15:8];
    tx_packet[3] = data[7:0];
    size = write ? 4 : 2;
    for (int i = 0; i < extra; i++) tx_packet[size + i] = 8'($urandom);
    ring_send(size + extra);
    ring_receive(RING_TIMEOUT, responded, bytes, length, start);
    not_ready = 0;
    read_data = 16'h0;
    if (responded) begin
      check_response_delay(rx_byte(bytes, 0)[0], start - (tx_start_cycle + size + extra - 1));
      if (length != 4) fail($sformatf("response of %0d bytes", length));
      if (rx_byte(bytes, 0)[7:1] != 7'b1000000)
        fail($sformatf("response header %02h", rx_byte(bytes, 0)));
      not_ready = rx_byte(bytes, 0)[0];
      if (rx_byte(bytes, 1) != {write, address})
        fail($sformatf("response command %02h, expected %02h", rx_byte(bytes, 1), {write, address}));
      read_data = {rx_byte(bytes, 2), rx_byte(bytes, 3)};
      if (write && read_data != data)
        fail($sformatf("write echo %04h, expected %04h at %02h", read_data, data, address));
      if (!write && not_ready && read_data != 16'h0000)
        fail($sformatf("NOT_READY read of %02h carries %04h", address, read_data));

      // The gear change waits for the timing seed, and the seed bit holds in tracking
      if (!write && !not_ready && address >= ADDR_STATUS && address < ADDR_STATUS + 7'd8
          && read_data[1] && !read_data[15])
        fail($sformatf("channel %0d in tracking without its timing seed, status %04h", address - ADDR_STATUS,
                       read_data));
    end
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    bit          responded;
    bit          not_ready;
    logic [15:0] echo;
    ring_access(1, address, data, 0, responded, not_ready, echo);
    if (!responded) fail($sformatf("no response to a write of %02h", address));
    else if (not_ready) fail($sformatf("write of %02h answered NOT_READY", address));
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
    bit responded;
    bit not_ready;
    ring_access(0, address, 16'h0, 0, responded, not_ready, data);
    if (!responded) fail($sformatf("no response to a read of %02h", address));
    else if (not_ready) fail($sformatf("read of %02h answered NOT_READY", address));
  endtask

  task automatic reg_check(input logic [6:0] address, input logic [15:0] want, input string what);
    logic [15:0] data;
    reg_read(address, data);
    if (data !== want) fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, data, want));
  endtask

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  logic [15:0] reg_default [0:127];
  logic [15:0] reg_writable [0:127];
  logic [15:0] reg_expect [0:127];
  bit          reg_is_config [0:127];

  task automatic init_register_map();
    for (int a = 0; a < 128; a++) begin
      reg_default[a]   = 16'h0000;
      reg_writable[a]  = 16'h0000;
      reg_is_config[a] = 0;
    end
    reg_default[7'h00] = ID_VALUE;
    // Configuration fields and their defaults
    reg_writable[7'h01] = 16'h00FF;  reg_default[7'h01] = 16'h00C7;
    reg_writable[7'h02] = 16'h00FF;  reg_default[7'h02] = 16'h0035;
    reg_writable[7'h03] = TIMING_GAIN_BITS;  reg_default[7'h03] = TIMING_GAIN_RESET;
    reg_writable[7'h04] = 16'h3FFF;  reg_default[7'h04] = 16'h1020;
    reg_writable[7'h05] = 16'h03FF;  reg_default[7'h05] = 16'h0080;
    reg_writable[7'h06] = 16'hFFFF;  reg_default[7'h06] = 16'h8020;
    reg_writable[7'h07] = 16'hFFFF;  reg_default[7'h07] = 16'h4308;
    for (int a = 1; a <= 7; a++) reg_is_config[a] = 1;
    reset_register_expect();
  endtask

  task automatic reset_register_expect();
    for (int a = 0; a < 128; a++) reg_expect[a] = reg_default[a];
  endtask

  // Configuration registers against their expected values
  task automatic check_config(input string what);
    for (int a = 0; a < 8; a++) reg_check(7'(a), reg_expect[a], what);
  endtask

  // --------------------------------------------------------------------------
  // Equalizer corrections
  // --------------------------------------------------------------------------

  task automatic correction(input int channel, input logic [7:0] value);
    automatic int engine = channel / 4;
    eq_corr_valid[engine]            = 1;
    eq_corr_chan[2*engine +: 2]      = 2'(channel % 4);
    eq_corr_phase[8*engine +: 8]     = value;
  endtask

  task automatic correction_idle();
    eq_corr_valid = '0;
    eq_corr_chan  = '0;
    eq_corr_phase = '0;
  endtask

  // --------------------------------------------------------------------------
  // Start-up
  // --------------------------------------------------------------------------

  // Every reset asserted, the core released, the sweep left to finish, then
  // the sample reset released with the vectors (if any) played from W_FIRST.
  task automatic start_up(input bit release_samples, input bit play, input int from, input int to);
    wait (power_on_done);
    core_rst_n   = 0;
    sample_rst_n = 0;
    ring_rst_n   = 0;
    correction_idle();
    ring_in_valid = 0;
    ring_in_data  = 0;
    sample_clock_on = 1;
    play_state = PLAY_IDLE;
    ring_cycles(3);
    rx_bytes.delete();
    rx_length.delete();
    rx_start.delete();
    ring_rst_n = 1;
    @(negedge clk_core);
    core_rst_n = 1;
    reset_register_expect();

    // Registers of the loaded set, before its first sample
    if (set_config_count != 0) begin
      ring_cycles(6);
      for (int k = 0; k < set_config_count; k++) begin
        reg_write(set_config[k][22:16], set_config[k][15:0]);
        reg_expect[set_config[k][22:16]] = set_config[k][15:0] & reg_writable[set_config[k][22:16]];
      end
    end
    core_cycles(700);
    clear_symbol_counts();
    if (release_samples) release_sample_reset(play, from, to);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  `include "hssync_tb_runs.svh"

  // Resets start high for a few cycles of every clock so that each
  // synchronized reset sees a falling edge; a register on a gated clock
  // would otherwise keep its initial value in a two-state simulation.
  initial begin
    #(150.0);
    core_rst_n   = 0;
    sample_rst_n = 0;
    ring_rst_n   = 0;
    power_on_done = 1;
  end

  initial begin
    init_register_map();
    clear_symbol_counts();
    stop_compare();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;
    master_rule_strict = $test$plusargs("ring_rule_strict");
    note($sformatf("run %s, clk_core period %0.3f ns", test_name, core_period));
    case (test_name)
      "workload":     run_workload();
      "acquisition":  run_acquisition();
      "phases":       run_phases();
      "silence":      run_silence();
      "ring":         run_ring();
      "reset_core":   run_reset_core();
      "reset_sample": run_reset_sample();
      "reset_ring":   run_reset_ring();
      "corrections":  run_corrections();
      "fifo":         run_fifo();
      "polarity":     run_polarity();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
