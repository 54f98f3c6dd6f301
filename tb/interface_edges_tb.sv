// ============================================================================
// interface_edges_tb.sv       Core reset near ring accesses and corrections
// ============================================================================

`timescale 1ns/1ps

module interface_edges_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // The design's default engine count
  localparam int     ENGINES          = 1;
  localparam int     CHANNELS         = 4 * ENGINES;

  localparam int     RING_TIMEOUT     = 64;
  localparam int     OK_DELAY         = 7;
  localparam int     NOT_READY_DELAY  = 4;
  localparam int     RESET_EDGES      = 4;
  localparam int     LAST_EDGE        = 16;
  localparam int     FIRST_LIVE_EDGE  = 3;
  localparam real    EDGE_MARGIN      = 3.0;

  localparam [6:0]   ADDR_PROBE       = 7'h06;
  localparam [15:0]  PROBE_DEFAULT    = 16'h8020;
  localparam [6:0]   ADDR_MARK        = 7'h05;
  localparam [15:0]  MARK_DEFAULT     = 16'h0080;
  localparam [15:0]  MARK_WRITABLE    = 16'h03FF;
  localparam [6:0]   ADDR_PHASE       = 7'h20;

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

  real core_period   = 8.333;
  real sample_period = 40.0;
  real ring_period   = 50.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    #(1.3);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(7.1);
    forever #(sample_period / 2.0) clk_sample = ~clk_sample;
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

  // Sample reset stays low in both runs, so no sample is ever written
  always @(negedge clk_sample) sample_data = {5{$urandom}};

  // --------------------------------------------------------------------------
  // Equalizer outputs
  // --------------------------------------------------------------------------

  always @(posedge clk_core) if (power_on_done) begin
    if (eq_sym_valid !== 2'b00)
      fail($sformatf("eq_sym_valid %b with no sample written", eq_sym_valid));
    if (eq_sym_chan !== 4'h0 || eq_sym_data !== 40'h0 || eq_sym_first !== 2'b00)
      fail("symbol outputs not quiet while eq_sym_valid is low");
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

  logic [7:0] tx_packet [0:3];
  int         tx_size = 0;
  int         tx_last = 0;
  bit         access_open = 0;

  task automatic load_request(input bit write, input logic [6:0] address, input logic [15:0] data);
    tx_packet[0] = 8'h00;
    tx_packet[1] = {write, address};
    tx_packet[2] = data[15:8];
    tx_packet[3] = data[7:0];
    tx_size      = write ? 4 : 2;
  endtask

  // Called at a falling edge; byte 0 goes out at the next rising edge
  task automatic begin_request(input string what);
    if (access_open && ring_cycle - tx_last < RING_TIMEOUT)
      fail($sformatf("%s: ring master sends while a request is outstanding", what));
    if (rx_bytes.size() != 0 || rx_count != 0) begin
      fail($sformatf("%s: ring packet left over before the request", what));
      rx_bytes.delete();
      rx_length.delete();
      rx_start.delete();
    end
    tx_last       = ring_cycle + tx_size;
    ring_in_valid = 1;
    ring_in_data  = tx_packet[0];
  endtask

  task automatic finish_request();
    for (int i = 1; i < tx_size; i++) begin
      @(negedge clk_ring);
      ring_in_data = tx_packet[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 0;
    ring_in_data  = 8'h00;
    access_open   = 1;
  endtask

  task automatic receive(output bit received, output logic [31:0] bytes, output int length,
                         output int start);
    int waited = 0;
    received = 0;
    while (rx_bytes.size() == 0 && waited < RING_TIMEOUT) begin
      @(negedge clk_ring);
      waited++;
    end
    if (rx_bytes.size() == 0 && rx_count != 0) wait (rx_bytes.size() != 0);
    if (rx_bytes.size() != 0) begin
      received    = 1;
      access_open = 0;
      bytes       = rx_bytes.pop_front();
      length      = rx_length.pop_front();
      start       = rx_start.pop_front();
    end
  endtask

  // Response format: 4 bytes, {1, 6'b0, status}, {write, addr}, data
  task automatic check_response(input string what, input logic [31:0] bytes, input int length,
                                output bit not_ready, output logic [15:0] data);
    if (length != 4) fail($sformatf("%s: response of %0d bytes", what, length));
    if (rx_byte(bytes, 0)[7:1] !== 7'b1000000)
      fail($sformatf("%s: response header %02h", what, rx_byte(bytes, 0)));
    if (rx_byte(bytes, 1) !== tx_packet[1])
      fail($sformatf("%s: response command %02h, expected %02h", what, rx_byte(bytes, 1), tx_packet[1]));
    not_ready = rx_byte(bytes, 0)[0];
    data      = {rx_byte(bytes, 2), rx_byte(bytes, 3)};
  endtask

  function automatic string status_name(input bit not_ready);
    return not_ready ? "NOT_READY" : "OK";
  endfunction

  // One access, answered OK in cycle L + 7 on a free output
  task automatic access(input bit write, input logic [6:0] address, input logic [15:0] value,
                        input string what, output logic [15:0] data);
    bit           received;
    logic [31:0]  bytes;
    int           length;
    int           start;
    bit           not_ready;
    load_request(write, address, value);
    @(negedge clk_ring);
    begin_request(what);
    finish_request();
    receive(received, bytes, length, start);
    data = 16'h0000;
    if (!received) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    check_response(what, bytes, length, not_ready, data);
    if (not_ready) fail($sformatf("%s: answered NOT_READY", what));
    if (start - tx_last != OK_DELAY)
      fail($sformatf("%s: response %0d cycles after the last byte, expected %0d", what, start - tx_last,
                     OK_DELAY));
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
  // Start-up
  // --------------------------------------------------------------------------

  // Every reset asserted, the ring and then the core released. The sample
  // reset stays low.
  task automatic start_up();
    wait (power_on_done);
    core_rst_n    = 0;
    sample_rst_n  = 0;
    ring_rst_n    = 0;
    eq_corr_valid = '0;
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
  endtask

  // --------------------------------------------------------------------------
  // core_reset_window: core_rst_n falling near each edge of an access
  // --------------------------------------------------------------------------

  // Response to an access whose last byte is at edge L, with core_rst_n
  // falling before edge X (the first clk_ring edge after the fall)
  task automatic window_expect(input int last, input int first_low, output bit not_ready,
                               output int cycle);
    if (first_low <= last) begin
      not_ready = 1;
      cycle     = last + NOT_READY_DELAY;
    end else if (first_low <= last + 4) begin
      not_ready = 1;
      cycle     = first_low + 4 < last + OK_DELAY ? first_low + 4 : last + OK_DELAY;
    end else begin
      not_ready = 0;
      cycle     = last + OK_DELAY;
    end
  endtask

  // The access writes `value` to UNLOCK, or reads UNLOCK holding `value`.
  // core_rst_n falls EDGE_MARGIN before or after edge L + position, stays low
  // for RESET_EDGES ring edges and past the response, and rises just before
  // the edge that takes the header of a write to ACQ_TAU.
  task automatic reset_near_access(input bit write, input int position, input bit after,
                                   input logic [15:0] value, input logic [15:0] mark);
    string        what;
    int           fall_edge;
    int           first_low;
    int           release_edge;
    bit           want_not_ready;
    bit           either;
    int           want_cycle;
    bit           received;
    logic [31:0]  bytes;
    int           length;
    int           start;
    bit           not_ready;
    logic [15:0]  data;
    logic [15:0]  echo;
    string        side [2]        = '{"before", "after"};
    string        access_name [2] = '{"read", "write"};

    what = $sformatf("core_rst_n falling %0.0f ns %s edge L %s %0d", EDGE_MARGIN, side[after],
                     position < 0 ? "-" : "+", position < 0 ? -position : position);
    what = {access_name[write], ", ", what};
    reg_check(ADDR_PROBE, PROBE_DEFAULT, {what, ", UNLOCK before"});

    // A read follows a write of other data, so that stale request data shows
    if (!write) begin
      reg_write(ADDR_PROBE, value, {what, ", UNLOCK set"});
      reg_write(ADDR_MARK, value ^ 16'h00FF, {what, ", ACQ_TAU set"});
    end

    // Access with the fall
    load_request(write, ADDR_PROBE, value);
    @(negedge clk_ring);
    fall_edge = ring_cycle + tx_size + position;
    first_low = fall_edge + int'(after);
    begin_request(what);
    window_expect(tx_last, first_low, want_not_ready, want_cycle);

    // A fall close to edge L + 4, the last edge of the window, may go either way
    either = position == 4;
    for (int t = 1; core_rst_n || t <= tx_size; t++) begin
      if (ring_cycle == fall_edge - 1) begin
        #(ring_period / 2.0 + (after ? EDGE_MARGIN : -EDGE_MARGIN));
        core_rst_n = 0;
      end
      @(negedge clk_ring);
      ring_in_valid = t < tx_size;
      ring_in_data  = t < tx_size ? tx_packet[t] : 8'h00;
    end
    access_open = 1;

    // Response
    receive(received, bytes, length, start);
    if (!received) begin
      fail($sformatf("%s: no response", what));
      start = ring_cycle;
    end else begin
      check_response(what, bytes, length, not_ready, data);
      if (either) begin
        if (start != want_cycle)
          fail($sformatf("%s: %s response byte 0 in cycle L + %0d, expected L + %0d", what,
                         status_name(not_ready), start - tx_last, want_cycle - tx_last));
        else
          note($sformatf("%s: %s in cycle L + %0d, either allowed", what, status_name(not_ready),
                         start - tx_last));
      end else if (not_ready != want_not_ready || start != want_cycle) begin
        fail($sformatf("%s: %s response byte 0 in cycle L + %0d, expected %s in cycle L + %0d", what,
                       status_name(not_ready), start - tx_last, status_name(want_not_ready),
                       want_cycle - tx_last));
      end
      if (write && data !== value)
        fail($sformatf("%s: write echo %04h, expected %04h", what, data, value));
      if (!write && not_ready && data !== 16'h0000)
        fail($sformatf("%s: NOT_READY read carries %04h", what, data));
      if (!write && !not_ready && data !== value)
        fail($sformatf("%s: OK read gives %04h, expected %04h", what, data, value));
    end

    // Release just before the header of the next access
    release_edge = first_low + RESET_EDGES;
    if (release_edge < start + 5) release_edge = start + 5;
    while (ring_cycle < release_edge - 1) @(negedge clk_ring);
    load_request(1, ADDR_MARK, mark);
    begin_request({what, ", write at the first edge after the release"});
    #(ring_period / 2.0 - EDGE_MARGIN);
    core_rst_n = 1;
    finish_request();
    receive(received, bytes, length, start);
    if (!received) begin
      fail($sformatf("%s: no response to the write at the first edge after the release", what));
    end else begin
      check_response({what, ", write at the first edge after the release"}, bytes, length, not_ready, echo);
      if (not_ready || start - tx_last != OK_DELAY || echo !== mark)
        fail($sformatf("%s: write at the first edge after the release answered %s in cycle L + %0d, echo %04h",
                       what, status_name(not_ready), start - tx_last, echo));
    end

    // Reset values, the access not executed late, the first access executed
    reg_check(ADDR_PROBE, PROBE_DEFAULT, {what, ", UNLOCK after the release"});
    reg_check(ADDR_MARK, mark & MARK_WRITABLE, {what, ", ACQ_TAU written at the first edge after the release"});
  endtask

  task automatic run_core_reset_window();
    int count = 0;
    start_up();
    for (int write = 1; write >= 0; write--)
      for (int position = -1; position <= 7; position++)
        for (int after = 0; after < 2; after++) begin
          reset_near_access(write[0], position, after[0], 16'(16'h5A00 + 16'h0137 * count),
                            16'(16'h0100 + 16'h0009 * count));
          count++;
        end
    ring_cycles(RING_TIMEOUT);
    if (rx_bytes.size() != 0 || rx_count != 0) fail("ring packet after the last access");
  endtask

  // --------------------------------------------------------------------------
  // take_schedule: corrections at each core edge after a core reset
  // --------------------------------------------------------------------------

  // At most one correction per engine and edge; slot -1 is none
  int          plan_slot  [2][1:LAST_EDGE];
  logic [7:0]  plan_value [2][1:LAST_EDGE];
  logic [15:0] phase_expect [8];

  task automatic clear_plan();
    for (int e = 0; e < 2; e++)
      for (int k = 1; k <= LAST_EDGE; k++) begin
        plan_slot[e][k]  = -1;
        plan_value[e][k] = 8'h00;
      end
  endtask

  function automatic string plan_text(input int channel);
    string text = "";
    for (int k = 1; k <= LAST_EDGE; k++)
      if (plan_slot[channel / 4][k] == channel % 4)
        text = {text, $sformatf(" %0d@%0d", $signed(plan_value[channel / 4][k]), k)};
    return text == "" ? " none" : text;
  endfunction

  // Core reset held for five ring edges and released at a falling edge of
  // clk_core, the plan driven at edges 1 to LAST_EDGE after it, and
  // CHAN_PHASE of every channel read once the last take has passed
  task automatic play_plan(input string what);
    logic [15:0] data;
    for (int c = 0; c < 8; c++) phase_expect[c] = 16'h0000;
    @(negedge clk_core);
    core_rst_n = 0;
    ring_cycles(RESET_EDGES + 1);
    @(negedge clk_core);
    core_rst_n = 1;

    for (int k = 1; k <= LAST_EDGE; k++) begin
      for (int e = 0; e < 2; e++) begin
        eq_corr_valid[e]         = plan_slot[e][k] >= 0;
        eq_corr_chan[2*e +: 2]   = plan_slot[e][k] >= 0 ? 2'(plan_slot[e][k]) : 2'(k);
        eq_corr_phase[8*e +: 8]  = plan_value[e][k];
        if (plan_slot[e][k] >= 0 && k >= FIRST_LIVE_EDGE && e < ENGINES)
          phase_expect[4*e + plan_slot[e][k]] += 16'({{8{plan_value[e][k][7]}}, plan_value[e][k]} << 2);
      end
      @(negedge clk_core);
    end
    eq_corr_valid = '0;
    eq_corr_chan  = '0;
    eq_corr_phase = '0;
    core_cycles(16);

    for (int c = 0; c < 8; c++) begin
      access(0, ADDR_PHASE + 7'(c), 16'h0000, $sformatf("%s, CHAN_PHASE %0d", what, c), data);
      if (data !== phase_expect[c])
        fail($sformatf("%s: channel %0d CHAN_PHASE %04h, expected %04h (value@edge:%s)", what, c, data,
                       phase_expect[c], plan_text(c)));
    end
  endtask

  task automatic run_take_schedule();
    logic [7:0] value;
    start_up();

    // Single corrections: every slot of each engine at every edge, four
    // channels of an engine at four different edges per reset
    for (int round = 0; round < LAST_EDGE; round++) begin
      clear_plan();
      for (int e = 0; e < 2; e++)
        for (int s = 0; s < 4; s++) begin
          automatic int k = (round + s + 8 * e) % LAST_EDGE + 1;
          value = 8'(8'h25 + 8'h1B * (4 * e + s) + 8'h0B * round);
          plan_slot[e][k]  = s;
          plan_value[e][k] = value == 8'h00 ? 8'h01 : value;
        end
      play_plan($sformatf("single corrections, round %0d", round));
    end

    // One correction per edge, each for the slot whose take falls in the
    // next cycle (chain) or the one after (late). Values 1, 3, 9, 27 per
    // slot keep a lost or doubled correction visible.
    for (int swap = 0; swap < 2; swap++) begin
      clear_plan();
      for (int k = 1; k <= LAST_EDGE; k++)
        for (int e = 0; e < 2; e++) begin
          automatic int          late   = e ^ swap;
          automatic logic [7:0]  weight = 8'(k <= 4 ? 1 : k <= 8 ? 3 : k <= 12 ? 9 : 27);
          plan_slot[e][k]  = (k + late) % 4;
          plan_value[e][k] = e == 0 ? weight : -weight;
        end
      if (swap) play_plan("take cycle chain, engine 0 late");
      else      play_plan("take cycle chain, engine 0 in the take cycle");
    end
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
    if (!$value$plusargs("test=%s", test_name)) test_name = "core_reset_window";
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;
    note($sformatf("run %s, clk_core period %0.3f ns", test_name, core_period));
    case (test_name)
      "core_reset_window": run_core_reset_window();
      "take_schedule":     run_take_schedule();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
