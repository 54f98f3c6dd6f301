// ============================================================================
// gain_edges_tb.sv            Carrier loop gains at the ends of their fields
// ============================================================================

`timescale 1ns/1ps

module gain_edges_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // The design's default engine count
  localparam int     ENGINES          = 1;
  localparam int     CHANNELS         = 4 * ENGINES;

  localparam int     W_FIRST          = 5;
  localparam int     SWEEP_CYCLES     = 700;
  localparam int     DRAIN_NS         = 3000;
  localparam int     RING_TIMEOUT     = 64;
  localparam int     OK_DELAY         = 7;
  localparam int     RESET_EDGES      = 4;
  localparam int     CONFIG_LINES     = 7;
  localparam int     MAX_WORDS        = 16384;
  localparam int     MAX_SYMBOLS      = 8192;

  localparam [6:0]   ADDR_STATUS      = 7'h10;
  localparam [6:0]   ADDR_FREQ        = 7'h18;
  localparam [6:0]   ADDR_PHASE       = 7'h20;
  localparam [23:0]  NO_LINE          = 24'hFFFFFF;

  // --------------------------------------------------------------------------
  // Ports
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
  int    error_count   = 0;
  int    error_limit   = 20;
  real   watchdog_ns   = 1.0e6;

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

  real core_period     = 8.333;
  real sample_period   = 40.0;
  real ring_period     = 50.0;
  bit  sample_clock_on = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    #(1.3);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The sample clock stops low after the last word, so that the FIFOs run
  // empty and the symbol count is exact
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

  int ring_cycle = 0;

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // --------------------------------------------------------------------------
  // Vector set
  // --------------------------------------------------------------------------

  string        case_dir = "tests/cases";

  // The spare top bit of each line stays set where the file has no line
  logic [163:0] stimulus_file [0:MAX_WORDS-1];
  logic [159:0] stimulus [0:MAX_WORDS-1];
  int           stimulus_count = 0;
  logic [23:0]  set_config [0:CONFIG_LINES];
  logic [23:0]  expected [0:4*MAX_SYMBOLS-1];
  int           expected_count [4];
  logic [16:0]  final_status [0:3*CHANNELS];

  task automatic load_set(input string name);
    string path;
    for (int i = 0; i <= CONFIG_LINES; i++) set_config[i] = NO_LINE;
    path = $sformatf("%s/%s/config.hex", case_dir, name);
    $readmemh(path, set_config);
    for (int i = 0; i <= CONFIG_LINES; i++)
      if ((set_config[i] == NO_LINE) != (i == CONFIG_LINES))
        fail($sformatf("%s does not hold %0d configuration lines", path, CONFIG_LINES));

    for (int i = 0; i < MAX_WORDS; i++) stimulus_file[i] = {1'b1, 163'h0};
    path = $sformatf("%s/%s/stimulus.hex", case_dir, name);
    $readmemh(path, stimulus_file);
    stimulus_count = 0;
    while (stimulus_count < MAX_WORDS && !stimulus_file[stimulus_count][163]) begin
      stimulus[stimulus_count] = stimulus_file[stimulus_count][159:0];
      stimulus_count++;
    end
    if (stimulus_count == 0 || stimulus_count == MAX_WORDS)
      fail($sformatf("%0d stimulus words read from %s", stimulus_count, path));

    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < MAX_SYMBOLS; i++) expected[c * MAX_SYMBOLS + i] = NO_LINE;
      path = $sformatf("%s/%s/expected_ch%0d.hex", case_dir, name, c);
      $readmemh(path, expected, c * MAX_SYMBOLS);
      expected_count[c] = 0;
      while (expected_count[c] < MAX_SYMBOLS && expected[c * MAX_SYMBOLS + expected_count[c]] != NO_LINE)
        expected_count[c]++;
      if (expected_count[c] == 0 || expected_count[c] == MAX_SYMBOLS)
        fail($sformatf("%0d expected symbols read from %s", expected_count[c], path));
    end

    for (int i = 0; i <= 3 * CHANNELS; i++) final_status[i] = 17'h10000;
    path = $sformatf("%s/%s/status.hex", case_dir, name);
    $readmemh(path, final_status);
    if (final_status[3 * CHANNELS - 1][16] || !final_status[3 * CHANNELS][16])
      fail($sformatf("%s does not hold %0d status lines", path, CHANNELS));

    note($sformatf("set %s: %0d sample words, expected symbols %0d %0d %0d %0d", name, stimulus_count,
                   expected_count[0], expected_count[1], expected_count[2], expected_count[3]));
  endtask

  // --------------------------------------------------------------------------
  // Sample driver
  // --------------------------------------------------------------------------

  typedef enum int {PLAY_IDLE, PLAY_WAIT, PLAY_RUN, PLAY_DONE} play_state_t;

  play_state_t play_state      = PLAY_IDLE;
  int          play_wait       = 0;
  int          play_index      = 0;
  bit          release_request = 0;

  // Data for rising edge n is driven at the falling edge before it. The
  // release lifts sample_rst_n at a falling edge, so the first word, for
  // rising edge W_FIRST after it, is driven W_FIRST - 1 falling edges later.
  always @(negedge clk_sample) begin
    if (release_request) begin
      release_request = 0;
      sample_rst_n    = 1;
      play_state      = PLAY_WAIT;
      play_wait       = W_FIRST - 1;
    end else if (play_state == PLAY_WAIT) begin
      play_wait--;
      if (play_wait == 0) play_state = PLAY_RUN;
    end
    if (play_state == PLAY_RUN) begin
      if (play_index < stimulus_count) begin
        sample_data = stimulus[play_index];
        play_index++;
      end else begin
        play_state      = PLAY_DONE;
        sample_clock_on = 0;
        sample_data     = {5{$urandom}};
      end
    end else begin
      sample_data = {5{$urandom}};
    end
  end

  // --------------------------------------------------------------------------
  // Symbol monitor
  // --------------------------------------------------------------------------

  bit compare_on = 0;
  int compare_index [4];

  always @(posedge clk_core) if (power_on_done) begin
    for (int e = 0; e < 2; e++) begin
      if (eq_sym_valid[e] === 1'b1) begin
        automatic int          channel = 4 * e + int'(eq_sym_chan[2*e +: 2]);
        automatic logic [20:0] symbol  = {eq_sym_first[e], eq_sym_data[20*e +: 20]};
        if (e >= ENGINES) begin
          fail($sformatf("symbol from engine %0d, which is absent", e));
        end else if (!compare_on) begin
          fail($sformatf("channel %0d symbol outside the played set", channel));
        end else begin
          automatic int index = compare_index[channel];
          if (index >= expected_count[channel]) begin
            fail($sformatf("channel %0d symbol %0d beyond the %0d expected", channel, index,
                           expected_count[channel]));
          end else if ({3'b000, symbol} !== expected[channel * MAX_SYMBOLS + index]) begin
            automatic logic [23:0] want = expected[channel * MAX_SYMBOLS + index];
            fail($sformatf("channel %0d symbol %0d: first %0d I %0d Q %0d, expected first %0d I %0d Q %0d",
                           channel, index, symbol[20], $signed(symbol[9:0]), $signed(symbol[19:10]),
                           want[20], $signed(want[9:0]), $signed(want[19:10])));
          end
          compare_index[channel] = index + 1;
        end
      end else begin
        if (eq_sym_valid[e] !== 1'b0 && core_rst_n === 1'b1)
          fail($sformatf("eq_sym_valid[%0d] unknown", e));
        if (eq_sym_chan[2*e +: 2] !== 2'b00 || eq_sym_data[20*e +: 20] !== 20'h0 || eq_sym_first[e] !== 1'b0)
          fail($sformatf("engine %0d symbol outputs not quiet while eq_sym_valid is low", e));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring monitor
  // --------------------------------------------------------------------------

  logic [31:0] rx_bytes [$];
  int          rx_length [$];
  int          rx_start [$];
  logic [31:0] rx_current;
  int          rx_count = 0;
  int          rx_first_cycle = 0;

  // A packet counts from its byte 0 cycle, the edge where it is sampled
  always @(posedge clk_ring) begin
    ring_cycle++;
    if (ring_out_valid === 1'b1) begin
      if (rx_count == 0) begin
        rx_current     = '0;
        rx_first_cycle = ring_cycle;
      end
      if (rx_count < 4) rx_current[31 - 8*rx_count -: 8] = ring_out_data;
      rx_count++;
    end else if (power_on_done) begin
      if (ring_out_valid !== 1'b0 && ring_rst_n === 1'b1)
        fail("ring_out_valid unknown");
      if (ring_out_data !== 8'h00)
        fail("ring_out_data not zero while ring_out_valid is low");
      if (rx_count != 0) begin
        rx_bytes.push_back(rx_current);
        rx_length.push_back(rx_count);
        rx_start.push_back(rx_first_cycle);
        rx_count = 0;
      end
    end
  end

  function automatic logic [7:0] rx_byte(input logic [31:0] bytes, input int index);
    return bytes[31 - 8*index -: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Ring master
  // --------------------------------------------------------------------------

  // One access at a falling edge of clk_ring, answered OK in cycle L + 7,
  // L being the cycle of the last request byte
  task automatic access(input bit write, input logic [6:0] address, input logic [15:0] value,
                        input string what, output logic [15:0] data);
    logic [7:0]  packet [0:3];
    int          size;
    int          last;
    int          waited;
    logic [31:0] bytes;
    int          length;
    int          start;
    packet[0] = 8'h00;
    packet[1] = {write, address};
    packet[2] = value[15:8];
    packet[3] = value[7:0];
    size      = write ? 4 : 2;
    data      = 16'h0000;
    if (rx_bytes.size() != 0 || rx_count != 0) begin
      fail($sformatf("%s: ring packet left over before the request", what));
      rx_bytes.delete();
      rx_length.delete();
      rx_start.delete();
    end
    @(negedge clk_ring);
    last = ring_cycle + size;
    for (int i = 0; i < size; i++) begin
      ring_in_valid = 1;
      ring_in_data  = packet[i];
      @(negedge clk_ring);
    end
    ring_in_valid = 0;
    ring_in_data  = 8'h00;

    waited = 0;
    while (rx_bytes.size() == 0 && waited < RING_TIMEOUT) begin
      @(negedge clk_ring);
      waited++;
    end
    if (rx_bytes.size() == 0) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    bytes  = rx_bytes.pop_front();
    length = rx_length.pop_front();
    start  = rx_start.pop_front();
    data   = {rx_byte(bytes, 2), rx_byte(bytes, 3)};
    if (length != 4) fail($sformatf("%s: response of %0d bytes", what, length));
    if (rx_byte(bytes, 0) !== 8'h80)
      fail($sformatf("%s: response header %02h, expected OK", what, rx_byte(bytes, 0)));
    if (rx_byte(bytes, 1) !== packet[1])
      fail($sformatf("%s: response command %02h, expected %02h", what, rx_byte(bytes, 1), packet[1]));
    if (start - last != OK_DELAY)
      fail($sformatf("%s: response %0d cycles after the last byte, expected %0d", what, start - last, OK_DELAY));
    if (write && data !== value) fail($sformatf("%s: write echo %04h, expected %04h", what, data, value));
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] value, input string what);
    logic [15:0] data;
    access(1, address, value, what, data);
  endtask

  task automatic reg_check(input logic [6:0] address, input logic [15:0] want, input string what);
    logic [15:0] data;
    access(0, address, 16'h0000, what, data);
    if (data !== want) fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, data, want));
  endtask

  // --------------------------------------------------------------------------
  // Play one set
  // --------------------------------------------------------------------------

  // Every reset asserted, the ring and then the core released, the set's
  // registers written and read back, the sweep left to finish, the sample
  // reset released at a falling edge of clk_sample and every word played.
  // Every symbol of every channel is compared in order, and the status
  // registers of every channel at the end against the model's.
  task automatic play_set(input string name);
    logic [15:0] value;
    load_set(name);
    wait (power_on_done);
    core_rst_n    = 0;
    sample_rst_n  = 0;
    ring_rst_n    = 0;
    ring_in_valid = 0;
    ring_in_data  = 8'h00;
    ring_cycles(RESET_EDGES);
    ring_rst_n = 1;
    ring_cycles(1);
    @(negedge clk_core);
    core_rst_n = 1;
    ring_cycles(6);
    rx_bytes.delete();
    rx_length.delete();
    rx_start.delete();

    for (int k = 0; k < CONFIG_LINES; k++)
      reg_write(set_config[k][22:16], set_config[k][15:0],
                $sformatf("%s, register %02h", name, set_config[k][22:16]));
    for (int k = 0; k < CONFIG_LINES; k++)
      reg_check(set_config[k][22:16], set_config[k][15:0],
                $sformatf("%s, register %02h read back", name, set_config[k][22:16]));
    core_cycles(SWEEP_CYCLES);

    for (int c = 0; c < CHANNELS; c++) compare_index[c] = 0;
    compare_on = 1;
    @(posedge clk_sample);
    release_request = 1;
    wait (play_state == PLAY_DONE);
    #(DRAIN_NS);
    compare_on = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (compare_index[c] != expected_count[c])
        fail($sformatf("%s: channel %0d gave %0d symbols, expected %0d", name, c, compare_index[c],
                       expected_count[c]));

    for (int c = 0; c < 8; c++) begin
      reg_check(ADDR_STATUS + 7'(c), c < CHANNELS ? final_status[3*c][15:0] : 16'h0,
                $sformatf("%s channel %0d status", name, c));
      reg_check(ADDR_FREQ + 7'(c), c < CHANNELS ? final_status[3*c + 1][15:0] : 16'h0,
                $sformatf("%s channel %0d frequency", name, c));
      reg_check(ADDR_PHASE + 7'(c), c < CHANNELS ? final_status[3*c + 2][15:0] : 16'h0,
                $sformatf("%s channel %0d phase", name, c));
    end
  endtask

  // --------------------------------------------------------------------------
  // gain_floor: both acquisition shifts at 0
  // --------------------------------------------------------------------------

  // CARRIER_ACQ 0x0000. Every channel passes the settled step in acquisition,
  // where both shifts must stay at 0 (one step lower, not below 0).
  task automatic run_gain_floor();
    watchdog_ns = 0.5e6;
    play_set("gain_floor");
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  // Resets start high so that every synchronized reset sees a falling edge
  initial begin
    #(150.0);
    core_rst_n    = 0;
    sample_rst_n  = 0;
    ring_rst_n    = 0;
    power_on_done = 1;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "gain_floor";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;
    note($sformatf("run %s, clk_core period %0.3f ns", test_name, core_period));
    case (test_name)
      "gain_floor": run_gain_floor();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
