// ============================================================================
// hssync8_tb.sv               Eight-channel derivative testbench
// ============================================================================

`timescale 1ns/1ps

module hssync8_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int     ENGINES          = 2;
  localparam int     CHANNELS         = 4 * ENGINES;

  localparam int     W_FIRST          = 5;
  localparam int     RING_DELAY       = 1;
  localparam int     RING_TIMEOUT     = 64;
  localparam int     OK_DELAY         = 7;
  localparam int     NOT_READY_DELAY  = 4;
  localparam int     MAX_WORDS        = 131072;
  localparam int     MAX_SYMBOLS      = 131072;
  localparam [15:0]  ID_VALUE         = 16'h4853;
  localparam [6:0]   ADDR_STATUS      = 7'h10;
  localparam [6:0]   ADDR_FREQ        = 7'h18;
  localparam [6:0]   ADDR_PHASE       = 7'h20;
  localparam [23:0]  NO_SYMBOL        = 24'hFFFFFF;
  localparam int     SEGMENT          = 832;
  localparam int     SETTLING         = 18;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk_core      = 0;
  logic         core_rst_n    = 1;
  logic         clk_sample    = 0;
  logic         sample_rst_n  = 1;
  logic [159:0] sample_data   = '0;
  logic         clk_ring      = 0;
  logic         ring_rst_n    = 1;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_valid = 0;
  logic [1:0]   eq_corr_valid = '0;
  logic [3:0]   eq_corr_chan  = '0;
  logic [15:0]  eq_corr_phase = '0;
  logic         scan_en       = 0;
  logic         test_mode     = 0;
  logic [15:0]  scan_in       = '0;

  wire  [1:0]   eq_sym_valid;
  wire  [3:0]   eq_sym_chan;
  wire  [39:0]  eq_sym_data;
  wire  [1:0]   eq_sym_first;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire  [15:0]  scan_out;

  hssync8 dut (.*);

  // --------------------------------------------------------------------------
  // Verdict and watchdog
  // --------------------------------------------------------------------------

  string test_name;
  int    error_count = 0;
  int    error_limit = 20;
  real   watchdog_ns = 3.0e6;

  task automatic note(input string message);
    $display("%0.1f ns: %s", $realtime, message);
  endtask

  task automatic fail(input string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    error_count++;
    if (error_count >= error_limit) finish_run();
  endtask

  task automatic finish_run();
    if (error_count != 0) begin
      note($sformatf("%s failed with %0d errors", test_name, error_count));
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
    end else begin
      note($sformatf("%s passed", test_name));
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    do #(1000.0); while ($realtime < watchdog_ns);
    fail("watchdog expired");
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Clocks and cycle counts
  // --------------------------------------------------------------------------

  real    core_period     = 8.333;
  real    sample_period   = 40.0;
  real    ring_period     = 50.0;
  bit     core_clock_on   = 1;
  bit     sample_clock_on = 1;
  longint core_cycle      = 0;
  longint sample_cycle    = 0;
  int     ring_cycle      = 0;

  // A stopped clock halts low, after its falling edge
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(1.3);
    forever begin
      #(core_period / 2.0);
      if (clk_core || core_clock_on) clk_core = !clk_core;
    end
  end

  initial begin
    #(7.1);
    forever begin
      #(sample_period / 2.0);
      if (clk_sample || sample_clock_on) clk_sample = !clk_sample;
    end
  end

  initial begin
    #(11.7);
    forever #(ring_period / 2.0) clk_ring = !clk_ring;
  end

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
  // Sample driver
  // --------------------------------------------------------------------------

  typedef enum int {FILL_RANDOM, FILL_CONSTANT} fill_mode_t;
  typedef enum int {PLAY_IDLE, PLAY_WAIT, PLAY_RUN, PLAY_DONE} play_state_t;

  logic [159:0] stimulus [0:MAX_WORDS-1];
  int           stimulus_count    = 0;
  fill_mode_t   fill_mode         = FILL_RANDOM;
  logic [159:0] fill_value        = '0;
  int unsigned  fill_seed         = 32'h1234_5678;
  play_state_t  play_state        = PLAY_IDLE;
  int           play_wait         = 0;
  int           play_index        = 0;
  int           play_stop         = 0;
  bit           stop_clock_at_end = 1;
  bit           release_request   = 0;
  longint       release_edge      = 0;
  int           release_symbols [8];

  function automatic logic [159:0] fill_word();
    logic [159:0] word;
    if (fill_mode == FILL_CONSTANT) return fill_value;
    for (int part = 0; part < 5; part++) word[32*part +: 32] = $urandom(fill_seed + part);
    fill_seed = fill_seed * 32'd1664525 + 32'd1013904223;
    return word;
  endfunction

  // The word of a rising edge is driven at the falling edge before it. The
  // release of the sample reset comes at a falling edge, and the first played
  // word is driven W_FIRST - 1 falling edges later for edge W_FIRST.
  always @(negedge clk_sample) begin
    if (release_request) begin
      sample_rst_n    = 1;
      release_request = 0;
      release_edge    = sample_cycle;
      release_symbols = symbol_total;
      if (play_state == PLAY_WAIT) play_wait = W_FIRST - 1;
    end else if (play_state == PLAY_WAIT && sample_rst_n) begin
      play_wait--;
      if (play_wait == 0) play_state = PLAY_RUN;
    end

    if (play_state != PLAY_RUN) begin
      sample_data = fill_word();
    end else if (play_index >= play_stop) begin
      play_state  = PLAY_DONE;
      sample_data = fill_word();
      if (stop_clock_at_end) sample_clock_on = 0;
    end else begin
      sample_data = stimulus[play_index];
      play_index++;
    end
  end

  // Release the sample reset at the next falling edge, and play the words
  // from `from` to `to` - 1 if asked
  task automatic release_sample_reset(input bit play, input int from, input int to);
    if (play) begin
      play_index = from;
      play_stop  = to;
      play_state = PLAY_WAIT;
    end
    release_request = 1;
    wait (!release_request);
  endtask

  // --------------------------------------------------------------------------
  // Symbol monitor
  // --------------------------------------------------------------------------

  logic [23:0] expected [0:8*MAX_SYMBOLS-1];
  int          expected_count [8];
  logic [19:0] received [0:8*MAX_SYMBOLS-1];
  bit          compare_on [8];
  int          compare_index [8];
  bit          compare_data_only = 0;

  int          symbol_total [8];
  longint      symbol_cycle [8];
  real         symbol_last_time [8];
  int          nonzero_count [8];
  real         lock_time [8];
  int          lock_index [8];
  int          last_first_index [8];
  int          starts_in_place [8];
  int          start_gaps [8];
  int          start_list [8][$];
  real         start_time [8][$];
  bit          first_allowed  = 1;
  bit          forbid_symbols = 0;
  bit          power_on_done  = 0;
  longint      core_release_cycle = 0;

  task automatic forget_segments();
    last_first_index = '{default: -1};
  endtask

  task automatic clear_symbol_counts();
    symbol_total     = '{default: 0};
    symbol_last_time = '{default: 0.0};
    nonzero_count    = '{default: 0};
    lock_time        = '{default: -1.0};
    lock_index       = '{default: -1};
    starts_in_place  = '{default: 0};
    start_gaps       = '{default: 0};
    forget_segments();
    foreach (start_list[c]) begin
      start_list[c].delete();
      start_time[c].delete();
    end
  endtask

  always @(posedge core_rst_n) core_release_cycle = core_cycle;

  // A segment start: 832 symbols after the last, 831 or 833 once the peak
  // has stayed K starts, else a new lock after the settling and K wins
  task automatic mark_start(input int channel);
    int gap;
    if (!first_allowed) fail($sformatf("channel %0d marked a segment start while none may come", channel));
    if (lock_time[channel] < 0.0) begin
      lock_time[channel]  = $realtime;
      lock_index[channel] = symbol_total[channel];
    end
    gap = symbol_total[channel] - last_first_index[channel];
    if (last_first_index[channel] < 0) begin
      starts_in_place[channel] = 1;
    end else if (gap == SEGMENT) begin
      starts_in_place[channel]++;
    end else if (gap == SEGMENT - 1 || gap == SEGMENT + 1) begin
      if (starts_in_place[channel] < segment_wins())
        fail($sformatf("channel %0d start moved by one symbol after %0d starts in place, K = %0d", channel,
                       starts_in_place[channel], segment_wins()));
      starts_in_place[channel] = 1;
    end else begin
      if (gap <= lock_evaluation() * SEGMENT)
        fail($sformatf("channel %0d starts %0d symbols apart, a new segment lock needs more than %0d", channel,
                       gap, lock_evaluation() * SEGMENT));
      start_gaps[channel]++;
      starts_in_place[channel] = 1;
    end
    last_first_index[channel] = symbol_total[channel];
    start_list[channel].push_back(symbol_total[channel] - 1);
    start_time[channel].push_back($realtime);
  endtask

  task automatic compare_symbol(input int channel, input logic [20:0] symbol);
    logic [23:0] want;
    int          index;
    index = compare_index[channel];
    compare_index[channel]++;
    if (index >= expected_count[channel]) begin
      fail($sformatf("channel %0d symbol %0d past the %0d expected", channel, index, expected_count[channel]));
      return;
    end
    want = expected[channel * MAX_SYMBOLS + index];
    if (want === {3'b000, symbol} || (compare_data_only && want[19:0] === symbol[19:0])) return;
    fail($sformatf("channel %0d symbol %0d is first %0d I %0d Q %0d, the model has first %0d I %0d Q %0d", channel,
                   index, symbol[20], $signed(symbol[9:0]), $signed(symbol[19:10]), want[20], $signed(want[9:0]),
                   $signed(want[19:10])));
  endtask

  task automatic take_symbol(input int engine);
    logic [1:0]  slot;
    logic [20:0] symbol;
    int          channel;
    slot    = eq_sym_chan[2*engine +: 2];
    symbol  = {eq_sym_first[engine], eq_sym_data[20*engine +: 20]};
    channel = 4 * engine + slot;

    // Slot s reads in cycles 4k + s + 3 and its symbol is out 6 cycles later
    if ((core_cycle - core_release_cycle - 1 - slot) % 4 != 0)
      fail($sformatf("channel %0d symbol in cycle %0d after the core reset, not in its slot", channel,
                     core_cycle - core_release_cycle));
    if (symbol_total[channel] != 0 && core_cycle - symbol_cycle[channel] < 8)
      fail($sformatf("channel %0d symbols %0d cycles apart", channel, core_cycle - symbol_cycle[channel]));
    if (forbid_symbols) fail($sformatf("channel %0d symbol while none may come", channel));

    symbol_cycle[channel] = core_cycle;
    if (symbol_total[channel] < MAX_SYMBOLS) received[channel * MAX_SYMBOLS + symbol_total[channel]] = symbol[19:0];
    symbol_total[channel]++;
    symbol_last_time[channel] = $realtime;
    if (symbol[19:0] != 0) nonzero_count[channel]++;
    if (symbol[20]) mark_start(channel);
    if (compare_on[channel]) compare_symbol(channel, symbol);
  endtask

  always @(posedge clk_core) if (power_on_done) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (eq_sym_valid[engine] === 1'b1) begin
        take_symbol(engine);
      end else begin
        if (eq_sym_valid[engine] !== 1'b0 && core_rst_n === 1'b1) fail($sformatf("eq_sym_valid[%0d] unknown", engine));
        if ({eq_sym_chan[2*engine +: 2], eq_sym_data[20*engine +: 20], eq_sym_first[engine]} !== '0)
          fail($sformatf("engine %0d symbol outputs not 0 while eq_sym_valid is low", engine));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Vector sets
  // --------------------------------------------------------------------------

  localparam int     CONFIG_LINES = 7;
  localparam [23:0]  NO_CONFIG    = 24'hFFFFFF;

  string        case_dir = "tests/cases/hssync8";
  logic [23:0]  set_config [0:CONFIG_LINES];
  int           set_config_count = 0;
  int           set_channels     = 8;

  // Lines that a file does not fill keep the marker of the spare top bit
  logic [163:0] stimulus_file [0:MAX_WORDS-1];

  task automatic expect_lines(input string what, input int count);
    if (count == 0) fail($sformatf("nothing read from %s", what));
  endtask

  task automatic load_set(input string name);
    string path;
    int    count;

    set_config = '{default: NO_CONFIG};
    path = $sformatf("%s/%s/config.hex", case_dir, name);
    $readmemh(path, set_config);
    set_config_count = 0;
    while (set_config_count <= CONFIG_LINES && set_config[set_config_count] != NO_CONFIG) set_config_count++;
    if (set_config_count != CONFIG_LINES)
      fail($sformatf("%s holds %0d configuration lines, not %0d", path, set_config_count, CONFIG_LINES));

    for (int k = 0; k < MAX_WORDS; k++) stimulus_file[k] = {1'b1, 163'h0};
    path = $sformatf("%s/%s/stimulus.hex", case_dir, name);
    $readmemh(path, stimulus_file);
    for (count = 0; count < MAX_WORDS && !stimulus_file[count][163]; count++) stimulus[count] = stimulus_file[count][159:0];
    stimulus_count = count;
    expect_lines(path, count);

    // Every set of this bench covers both engines
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < MAX_SYMBOLS; k++) expected[c * MAX_SYMBOLS + k] = NO_SYMBOL;
      path = $sformatf("%s/%s/expected_ch%0d.hex", case_dir, name, c);
      $readmemh(path, expected, c * MAX_SYMBOLS);
      for (count = 0; count < MAX_SYMBOLS && expected[c * MAX_SYMBOLS + count] != NO_SYMBOL; count++) ;
      expected_count[c] = count;
      expect_lines(path, count);
    end
    set_channels = 8;
    note($sformatf("set %s: %0d words, symbols %p", name, stimulus_count, expected_count));
  endtask

  task automatic start_compare();
    compare_on    = '{default: 1};
    compare_index = '{default: 0};
  endtask

  task automatic stop_compare();
    compare_on = '{default: 0};
  endtask

  task automatic check_compare_complete();
    foreach (compare_on[c])
      if (compare_on[c] && compare_index[c] != expected_count[c])
        fail($sformatf("channel %0d gave %0d symbols, the model %0d", c, compare_index[c], expected_count[c]));
  endtask

  task automatic wait_drain();
    wait (play_state == PLAY_DONE);
    wait_ns(3000.0);
  endtask

  // --------------------------------------------------------------------------
  // Ring master and monitor
  // --------------------------------------------------------------------------

  logic [7:0]   tx_packet [0:31];
  int           tx_start_cycle = 0;

  // One access outstanding: nothing is sent until a packet has come back or
  // RING_TIMEOUT cycles have passed. Steps that break the rule on purpose
  // set master_rule_waived, which +ring_rule_strict overrides.
  bit           master_rule_waived = 0;
  bit           master_rule_strict = 0;
  bit           access_open        = 0;
  int           access_last_cycle  = 0;
  bit           response_delay_check = 1;

  logic [255:0] rx_bytes [$];
  int           rx_length [$];
  int           rx_start [$];
  logic [255:0] rx_current;
  int           rx_count       = 0;
  int           rx_first_cycle = 0;

  function automatic logic [7:0] rx_byte(input logic [255:0] bytes, input int index);
    return bytes[255 - 8*index -: 8];
  endfunction

  task automatic rx_flush();
    rx_bytes.delete();
    rx_length.delete();
    rx_start.delete();
  endtask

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
      if (ring_out_valid !== 1'b0 && ring_rst_n === 1'b1) fail("ring_out_valid unknown");
      if (ring_out_data !== 8'h00) fail("ring_out_data not 0 while ring_out_valid is low");
      if (rx_count != 0) begin
        rx_bytes.push_back(rx_current);
        rx_length.push_back(rx_count);
        rx_start.push_back(rx_first_cycle);
        rx_count    = 0;
        access_open = 0;
      end
    end
  end

  task automatic ring_send(input int length);
    @(negedge clk_ring);
    if (access_open && ring_cycle - access_last_cycle < RING_TIMEOUT && (master_rule_strict || !master_rule_waived))
      fail($sformatf("ring master sent %02h %0d cycles after a request that is still open", tx_packet[0],
                     ring_cycle - access_last_cycle));
    tx_start_cycle = ring_cycle + 1;
    for (int k = 0; k < length; k++) begin
      ring_in_valid = 1;
      ring_in_data  = tx_packet[k];
      @(negedge clk_ring);
    end
    ring_in_valid = 0;
    ring_in_data  = '0;
    if (tx_packet[0][7] == 1'b0) begin
      access_open       = 1;
      access_last_cycle = ring_cycle;
    end
  endtask

  task automatic ring_receive(input int cycles, output bit received, output logic [255:0] bytes,
                              output int length, output int start);
    for (int waited = 0; waited < cycles && rx_bytes.size() == 0; waited++) @(negedge clk_ring);
    if (rx_bytes.size() == 0 && rx_count != 0) wait (rx_bytes.size() != 0);
    received = rx_bytes.size() != 0;
    if (received) begin
      bytes  = rx_bytes.pop_front();
      length = rx_length.pop_front();
      start  = rx_start.pop_front();
    end
  endtask

  task automatic expect_ring_silent(input int cycles, input string what);
    ring_cycles(cycles);
    if (rx_bytes.size() == 0 && rx_count == 0) return;
    if (rx_bytes.size() != 0)
      fail($sformatf("%s: packet of %0d bytes out, header %02h", what, rx_length[0], rx_byte(rx_bytes[0], 0)));
    else
      fail($sformatf("%s: packet out, header %02h", what, rx_byte(rx_current, 0)));
    rx_flush();
  endtask

  // One access; the status and the data bytes of its response come back
  task automatic ring_access(input bit write, input logic [6:0] address, input logic [15:0] data, input int extra,
                             output bit responded, output bit not_ready, output logic [15:0] read_data);
    logic [255:0] bytes;
    logic [7:0]   header;
    int           length;
    int           start;
    int           size;
    if (rx_bytes.size() != 0) begin
      fail("ring packet left over before an access");
      rx_flush();
    end
    size = write ? 4 : 2;
    tx_packet[0] = 8'h00;
    tx_packet[1] = {write, address};
    tx_packet[2] = data[15:8];
    tx_packet[3] = data[7:0];
    for (int k = size; k < size + extra; k++) tx_packet[k] = 8'($urandom);
    ring_send(size + extra);
    ring_receive(RING_TIMEOUT, responded, bytes, length, start);
    not_ready = 0;
    read_data = '0;
    if (!responded) return;

    header    = rx_byte(bytes, 0);
    not_ready = header[0];
    read_data = {rx_byte(bytes, 2), rx_byte(bytes, 3)};
    if (response_delay_check) begin
      automatic int delay = start - (tx_start_cycle + size + extra - 1);
      if (delay != (not_ready ? NOT_READY_DELAY : OK_DELAY))
        fail($sformatf("%s response %0d cycles after the last request byte", not_ready ? "NOT_READY" : "OK", delay));
    end
    if (length != 4) fail($sformatf("response of %0d bytes", length));
    if (header[7:1] != 7'b100_0000) fail($sformatf("response header %02h", header));
    if (rx_byte(bytes, 1) != {write, address})
      fail($sformatf("response command %02h for %02h", rx_byte(bytes, 1), {write, address}));
    if (write && read_data != data) fail($sformatf("write of %02h echoes %04h, sent %04h", address, read_data, data));
    if (!write && not_ready && read_data != '0) fail($sformatf("NOT_READY read of %02h carries %04h", address, read_data));

    // Tracking needs the timing seed, and the seed bit holds in tracking
    if (!write && !not_ready && address >= ADDR_STATUS && address < ADDR_STATUS + 7'd8 && read_data[1] && !read_data[15])
      fail($sformatf("channel %0d tracks without its timing seed, status %04h", address - ADDR_STATUS, read_data));
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    bit          responded;
    bit          not_ready;
    logic [15:0] echo;
    ring_access(1, address, data, 0, responded, not_ready, echo);
    if (!responded || not_ready)
      fail($sformatf("write of %02h %s", address, responded ? "answered NOT_READY" : "not answered"));
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
    bit responded;
    bit not_ready;
    ring_access(0, address, '0, 0, responded, not_ready, data);
    if (!responded || not_ready)
      fail($sformatf("read of %02h %s", address, responded ? "answered NOT_READY" : "not answered"));
  endtask

  task automatic reg_check(input logic [6:0] address, input logic [15:0] want, input string what);
    logic [15:0] data;
    reg_read(address, data);
    if (data !== want) fail($sformatf("%s: %02h reads %04h, expected %04h", what, address, data, want));
  endtask

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  logic [15:0] reg_default [0:127];
  logic [15:0] reg_writable [0:127];
  logic [15:0] reg_expect [0:127];
  bit          reg_is_config [0:127];

  task automatic reset_register_expect();
    reg_expect = reg_default;
  endtask

  // Configuration registers: address, writable bits, reset value
  task automatic init_register_map();
    logic [39:0] fields [7] = '{
      {8'h01, 16'h00FF, 16'h00C7}, {8'h02, 16'h00FF, 16'h0035}, {8'h03, 16'hFFFF, 16'hAC22},
      {8'h04, 16'h3FFF, 16'h1020}, {8'h05, 16'h03FF, 16'h0080}, {8'h06, 16'hFFFF, 16'h8020},
      {8'h07, 16'hFFFF, 16'h4308}};
    reg_default   = '{default: '0};
    reg_writable  = '{default: '0};
    reg_is_config = '{default: 0};
    reg_default[0] = ID_VALUE;
    foreach (fields[k]) begin
      reg_writable[fields[k][38:32]]  = fields[k][31:16];
      reg_default[fields[k][38:32]]   = fields[k][15:0];
      reg_is_config[fields[k][38:32]] = 1;
    end
    reset_register_expect();
  endtask

  task automatic check_config(input string what);
    for (int address = 0; address < 8; address++) reg_check(7'(address), reg_expect[address], what);
  endtask

  // --------------------------------------------------------------------------
  // Equalizer corrections
  // --------------------------------------------------------------------------

  task automatic correction(input int channel, input logic [7:0] value);
    eq_corr_valid[channel / 4]         = 1;
    eq_corr_chan[2*(channel / 4) +: 2] = 2'(channel);
    eq_corr_phase[8*(channel / 4) +: 8] = value;
  endtask

  task automatic correction_idle();
    {eq_corr_valid, eq_corr_chan, eq_corr_phase} = '0;
  endtask

  // --------------------------------------------------------------------------
  // Start-up
  // --------------------------------------------------------------------------

  // All resets asserted, the ring and then the core released, the set's
  // registers written, 700 cycles for the sweep, then the sample reset
  // released, with the words from `from` to `to` - 1 played if asked
  task automatic start_up(input bit release_samples, input bit play, input int from, input int to);
    wait (power_on_done);
    {core_rst_n, sample_rst_n, ring_rst_n} = '0;
    correction_idle();
    ring_in_valid   = 0;
    ring_in_data    = '0;
    sample_clock_on = 1;
    play_state      = PLAY_IDLE;
    ring_cycles(3);
    rx_flush();
    ring_rst_n = 1;
    @(negedge clk_core);
    core_rst_n = 1;
    reset_register_expect();

    if (set_config_count != 0) ring_cycles(6);
    for (int k = 0; k < set_config_count; k++) begin
      reg_write(set_config[k][22:16], set_config[k][15:0]);
      reg_expect[set_config[k][22:16]] = set_config[k][15:0] & reg_writable[set_config[k][22:16]];
    end
    core_cycles(700);
    clear_symbol_counts();
    if (release_samples) release_sample_reset(play, from, to);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  `include "hssync_tb_runs.svh"
  `include "hssync8_tb_runs.svh"

  // The resets start high, so that every reset synchronizer sees a falling
  // edge: a register on a gated clock takes its reset value only then in a
  // two-state simulation.
  initial begin
    #(150.0);
    {core_rst_n, sample_rst_n, ring_rst_n} = '0;
    power_on_done = 1;
  end

  initial begin
    init_register_map();
    clear_symbol_counts();
    stop_compare();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("error_limit=%d", error_limit));
    master_rule_strict = $test$plusargs("ring_rule_strict");
    note($sformatf("run %s, clk_core period %0.3f ns, vectors from %s", test_name, core_period, case_dir));
    case (test_name)
      "workload":     run_workload();
      "acquisition":  run_acquisition8();
      "polarity":     run_polarity8();
      "a53":          run_a53();
      "edges":        run_edges();
      "ring":         run_ring();
      "reset_core":   run_reset_core();
      "reset_ring":   run_reset_ring();
      "corrections":  run_corrections();
      "fifo":         run_fifo();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
