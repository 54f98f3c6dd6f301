// ============================================================================
// four_state_tb.sv             Unknown values at the hssync8 ports after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  // The resets start unknown, so that the fall to 0 is an edge for every
  // asynchronous reset, as at power-up.
  logic         clk_core      = 0;
  logic         clk_sample    = 0;
  logic         clk_ring      = 0;
  logic         core_rst_n;
  logic         sample_rst_n;
  logic         ring_rst_n;
  logic [159:0] sample_data   = '0;
  logic [1:0]   eq_corr_valid = '0;
  logic [3:0]   eq_corr_chan  = '0;
  logic [15:0]  eq_corr_phase = '0;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_valid = 0;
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

  hssync8 dut (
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
  // Clocks
  // --------------------------------------------------------------------------

  always #(8.333 / 2.0) clk_core   = ~clk_core;
  always #(40.0 / 2.0)  clk_sample = ~clk_sample;
  always #(50.0 / 2.0)  clk_ring   = ~clk_ring;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  real   run_ns   = 120000.0;
  real   release_ns;
  string dump_file;
  bit    checking = 0;
  int    symbols [2] = '{0, 0};
  int    responses = 0;

  task automatic fail(input string message);
    $display("FOUR-STATE FAIL %0.3f ns: %s", $realtime, message);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Outputs are strobed on the falling edge of their own clock, where every
  // port register has settled.
  always @(negedge clk_core) if (checking) begin
    for (int e = 0; e < 2; e++) begin
      if ($isunknown(eq_sym_valid[e]))
        fail($sformatf("eq_sym_valid[%0d] = %b", e, eq_sym_valid[e]));
      if ($isunknown(eq_sym_first[e]))
        fail($sformatf("eq_sym_first[%0d] = %b", e, eq_sym_first[e]));
      if ($isunknown(eq_sym_chan[2*e +: 2]))
        fail($sformatf("eq_sym_chan[%0d:%0d] = %b", 2*e + 1, 2*e, eq_sym_chan[2*e +: 2]));
      if ($isunknown(eq_sym_data[20*e +: 20]))
        fail($sformatf("eq_sym_data[%0d:%0d] = %b with eq_sym_valid[%0d] = %b",
                       20*e + 19, 20*e, eq_sym_data[20*e +: 20], e, eq_sym_valid[e]));
      if (!eq_sym_valid[e] && {eq_sym_first[e], eq_sym_chan[2*e +: 2], eq_sym_data[20*e +: 20]} != '0)
        fail($sformatf("engine %0d outputs not 0 with eq_sym_valid low: first %b chan %b data %h",
                       e, eq_sym_first[e], eq_sym_chan[2*e +: 2], eq_sym_data[20*e +: 20]));
      if (eq_sym_valid[e]) symbols[e]++;
    end
    if ($isunknown(scan_out))
      fail($sformatf("scan_out = %b", scan_out));
  end

  always @(negedge clk_ring) if (checking) begin
    if ($isunknown(ring_out_valid))
      fail($sformatf("ring_out_valid = %b", ring_out_valid));
    if ($isunknown(ring_out_data))
      fail($sformatf("ring_out_data = %b with ring_out_valid = %b", ring_out_data, ring_out_valid));
    if (!ring_out_valid && ring_out_data != 8'd0)
      fail($sformatf("ring_out_data = %h with ring_out_valid low", ring_out_data));
    if (ring_out_valid) responses++;
  end

  // --------------------------------------------------------------------------
  // Sample and correction stimulus
  // --------------------------------------------------------------------------

  // Small defined samples from a 31-bit LFSR, four bits of each I and Q
  logic [30:0] lfsr = 31'h1234567;

  always @(negedge clk_sample) begin
    for (int c = 0; c < 8; c++) begin
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      sample_data[20*c +: 20] = {{6{lfsr[7]}}, lfsr[7:4], {6{lfsr[3]}}, lfsr[3:0]};
    end
  end

  int core_cycle = 0;

  always @(negedge clk_core) begin
    core_cycle++;
    eq_corr_valid = '0;
    if (core_rst_n === 1'b1 && core_cycle % 37 == 0) begin
      eq_corr_valid = 2'b11;
      eq_corr_chan  = 4'(core_cycle % 16);
      eq_corr_phase = 16'(core_cycle * 7);
    end
  end

  // --------------------------------------------------------------------------
  // Ring packets
  // --------------------------------------------------------------------------

  // Bytes are sent from the top of the word down
  task automatic ring_packet(input int length, input logic [31:0] bytes);
    for (int k = length - 1; k >= 0; k--) begin
      @(negedge clk_ring);
      ring_in_valid = 1;
      ring_in_data  = bytes[8*k +: 8];
    end
    @(negedge clk_ring);
    ring_in_valid = 0;
    ring_in_data  = 0;
    repeat (20) @(negedge clk_ring);
  endtask

  // --------------------------------------------------------------------------
  // Reset sequence and run
  // --------------------------------------------------------------------------

  // Each reset is held for five clk_ring edges, above the three edges of its
  // own clock that the interface asks for. The interface fixes no order of
  // release, so the ring, core and sample resets are released in the order
  // of the functional bench, the sample reset half a clk_sample period
  // before a rising edge. Outputs are checked from the assertion on.
  initial begin
    if (!$value$plusargs("run_ns=%f", run_ns)) run_ns = 120000.0;
    if (!$value$plusargs("dump=%s", dump_file)) dump_file = "";

    #1.0;
    core_rst_n   = 0;
    sample_rst_n = 0;
    ring_rst_n   = 0;
    #0.5;
    checking = 1;

    repeat (5) @(posedge clk_ring);
    @(negedge clk_ring);
    ring_rst_n = 1;
    @(negedge clk_core);
    core_rst_n = 1;
    release_ns = $realtime;
    @(negedge clk_sample);
    sample_rst_n = 1;
    $display("four-state: core reset released at %0.3f ns, sample reset at %0.3f ns",
             release_ns, $realtime);

    // End of reset: every synchronizer and retiming stage has passed
    repeat (4) @(posedge clk_ring);
    if (dump_file != "") begin
      $dumpfile(dump_file);
      $dumpvars(0, dut);
      #0.001 $dumpoff;
      $display("four-state: registers dumped at %0.3f ns", $realtime);
    end

    // Register reads (ID, SEGMENT) and one forwarded request
    ring_packet(2, 32'h0000);
    ring_packet(4, 32'h02001234);
    ring_packet(2, 32'h0007);

    #(run_ns - $realtime);
    $display("four-state: %0d and %0d symbol cycles of engines 0 and 1, %0d ring output bytes",
             symbols[0], symbols[1], responses);
    for (int e = 0; e < 2; e++)
      if (symbols[e] == 0)
        fail($sformatf("no symbol of engine %0d was seen, so eq_sym_data[%0d:%0d] was never checked while valid",
                       e, 20*e + 19, 20*e));
    if (responses == 0) fail("no ring output byte was seen");
    if (dump_file != "") $dumpon;
    $display("FOUR-STATE PASS %0.3f ns: no unknown or stray value on the checked outputs", $realtime);
    $finish;
  end

endmodule
