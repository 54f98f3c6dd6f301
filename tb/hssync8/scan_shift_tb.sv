// ============================================================================
// scan_shift_tb.sv             Scan shift through the 16 chains of hssync8
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int CHAINS = 16;
  localparam int DEPTH  = 4096;
  localparam int CLOCKS = 3;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk_core      = 0;
  logic         clk_sample    = 0;
  logic         clk_ring      = 0;
  logic         core_rst_n    = 1;
  logic         sample_rst_n  = 1;
  logic         ring_rst_n    = 1;
  logic [159:0] sample_data   = '0;
  logic [1:0]   eq_corr_valid = '0;
  logic [3:0]   eq_corr_chan  = '0;
  logic [15:0]  eq_corr_phase = '0;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_valid = 0;
  logic         scan_en       = 1;
  logic         test_mode     = 1;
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
  // Chains
  // --------------------------------------------------------------------------

  int          length [CHAINS];
  int          pattern_bits = 128;
  logic        history [CHAINS * DEPTH];
  logic [15:0] lfsr [CHAINS];
  logic [15:0] seed [CHAINS];
  int          errors [CHAINS];
  string       first_error [CHAINS];
  int          moved [CHAINS];
  bit          failed = 0;

  // x^16 + x^14 + x^13 + x^11 + 1, period 65535
  function automatic logic [15:0] next_state(input logic [15:0] state);
    return {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
  endfunction

  function automatic int chain_clock(input int chain);
    return chain < 13 ? 0 : chain < 15 ? 1 : 2;
  endfunction

  function automatic string clock_name(input int clock);
    return clock == 0 ? "clk_core" : clock == 1 ? "clk_sample" : "clk_ring";
  endfunction

  task automatic pulse(input int clock);
    #10;
    case (clock)
      0: clk_core   = 1;
      1: clk_sample = 1;
      2: clk_ring   = 1;
    endcase
    #20;
    clk_core   = 0;
    clk_sample = 0;
    clk_ring   = 0;
  endtask

  // --------------------------------------------------------------------------
  // Shift on one clock
  // --------------------------------------------------------------------------

  // Only the given clock runs, at 25 MHz. Each chain takes its own phase of
  // one 16-bit maximal-length sequence, 4,000 steps from the next chain's,
  // more than any chain length apart, so that the sixteen phases fit in one
  // period. No 16-bit window recurs within the period, so a chain one flop
  // longer or shorter, or fed from another chain, cannot pass. The chains
  // of the other clocks must hold still.
  int          cycles;
  logic [15:0] held;

  task shift(input int clock);
    cycles = 0;
    held   = scan_out;
    for (int k = 0; k < CHAINS; k++) if (chain_clock(k) == clock) begin
      if (length[k] + pattern_bits > cycles) cycles = length[k] + pattern_bits;
      lfsr[k] = seed[k];
    end
    for (int e = 0; e < cycles; e++) begin
      for (int k = 0; k < CHAINS; k++) if (chain_clock(k) == clock) begin
        history[k * DEPTH + e] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
        lfsr[k] = next_state(lfsr[k]);
      end
      #10;
      for (int k = 0; k < CHAINS; k++) begin
        if (chain_clock(k) != clock) begin
          if (scan_out[k] !== held[k]) begin
            if (moved[k] == 0)
              $display("scan-shift: chain %0d moved at %0.1f ns while only %s ran",
                       k, $realtime, clock_name(clock));
            moved[k] = moved[k] + 1;
          end
        end else if (e >= length[k] && e < length[k] + pattern_bits) begin
          if (scan_out[k] !== history[k * DEPTH + e - length[k]]) begin
            if (errors[k] == 0)
              first_error[k] = $sformatf("bit %0d of the pattern came out as %b, expected %b (shift %0d)",
                                         e - length[k], scan_out[k], history[k * DEPTH + e - length[k]], e);
            errors[k] = errors[k] + 1;
          end
        end
      end
      pulse(clock);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("pattern=%d", pattern_bits)) pattern_bits = 128;
    for (int k = 0; k < CHAINS; k++) begin
      int given;
      errors[k] = 0;
      moved[k]  = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), given)) begin
        $display("SCAN-SHIFT FAIL: no length given for chain %0d", k);
        $finish;
      end
      length[k] = given;
      if (length[k] + pattern_bits > DEPTH) begin
        $display("SCAN-SHIFT FAIL: chain %0d of %0d flops is longer than the bench holds", k, length[k]);
        $finish;
      end
    end

    seed[0] = 16'hACE1;
    for (int k = 1; k < CHAINS; k++) begin
      seed[k] = seed[k - 1];
      repeat (4000) seed[k] = next_state(seed[k]);
    end

    #40;
    for (int clock = 0; clock < CLOCKS; clock++) shift(clock);

    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] != 0 || moved[k] != 0) failed = 1;
      if (errors[k] != 0)
        $display("scan-shift: chain %2d  %-10s  %4d flops  FAIL, %0d of %0d bits wrong, first: %s",
                 k, clock_name(chain_clock(k)), length[k], errors[k], pattern_bits, first_error[k]);
      else
        $display("scan-shift: chain %2d  %-10s  %4d flops  %0d bits through unchanged",
                 k, clock_name(chain_clock(k)), length[k], pattern_bits);
    end
    $display("SCAN-SHIFT %s at %0.1f ns", failed ? "FAIL" : "PASS", $realtime);
    $finish;
  end

endmodule
