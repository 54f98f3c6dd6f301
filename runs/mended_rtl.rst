==========================================
Builds E15 and D7 of the mended RTL
==========================================

Two faults of the shared RTL were mended in ``04ea555``: the pipeline's
channel fields reset to the running rotation, and the ring node retimes the
core reset (review rows DR-29 and DR-30). Both levels were built again from
fresh clones with empty build folders, eight flow threads each, side by
side, hssync as E15 and hssync8 as D7.

1 E15, first sign-off runs
==========================

E15 reached the filled GDS in 80 minutes. Global route read +0.211 ns of
setup margin at slow, with eight end points of engine 0's timing loop below
+0.25 ns, ahead of the ECO's repair. The first sign-off run
(``make signoff SIGNOFF_FLAGS=--record CORES=6``) failed its crossings
check::

   FAIL  crossings    6 of 7 items passed, 187 s
           fail synchroniser/u_engine0.g_fifo[*].u_fifo.write_gray: u_engine0.g_fifo[*].u_fifo.read_binary[3]: matches no crossing that an earlier entry has not taken

The allowance for the binary pointers had just been narrowed to bit 3 of
both pointers. In E15's synthesis every FIFO keeps ``write_binary[3]`` on the
write side and ``read_gray[3]`` on the read side, so the read entry matched
nothing. The synthesized netlist of D7 keeps ``read_binary[3]`` in every FIFO
and ``write_binary[3]`` only in engine 0 FIFO 0. Each level's entry now names
exactly those flip-flops (``b06000f``), and the run was stopped.

The second run, on ``b06000f``, passed crossings and every other check that
finished before it was stopped, but electrical::

   FAIL  electrical   17 of 19 items passed, 275 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine0.g_bank[0].u_ram.u_sram/A_DOUT[11] 66.51 fF (at most 64)

The ECO buffered SRAM inputs for slew only. It now puts a buf_4 beside every
SRAM output whose net carries more than 51.2 fF on the ECO's extraction at
slow (``64f1e7d``). In E15 that took two outputs::

   ECO load  u_engine0.g_bank\[0\].u_ram.u_sram/A_DOUT[15]    52.6 fF
   ECO load  u_engine0.g_bank\[0\].u_ram.u_sram/A_DOUT[11]    60.6 fF
   ECO buffers: 43 (27 SRAM inputs, 2 SRAM outputs, 14 ports)

The ECO stage and fill were run again from E15's routed database, and the
third sign-off run (``make signoff SIGNOFF_FLAGS=--record CORES=7`` at
``64f1e7d``) passed every check, its last line::

   SIGNOFF PASS hssync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 2,732 s, DRC last (2,732 s), mutants 2,018 s, the RTL comparison
1,511 s. Its record replaced hssync's rows of ``runs/signoff.csv``: setup
+0.404 ns (E14 +0.426), hold +0.047 ns (E14 +0.020), power 43.95 mW (E14
43.77), 43,231 cells after synthesis (E14 43,194), 759,319 um2 of cells,
1,894,870 um of wire. The RTL bench run took 38.9 s. The mutant check drew
survivors 13, 25, 91 and 109, the same four mutants as E14's 13, 26, 91 and
108 under this RTL's numbering (the bench's description, section 5).

The project's own checks that ``make signoff`` runs after sign-off passed::

   FLOORPLAN CHECK PASSED         54.4% at the floorplan, core 1.503:1, 12 chains 9/2/1
   FOUR-STATE PASS 120000.000 ns: no unknown or stray value on the checked outputs
   fill_timing: PASS              func slow setup +0.2322 ns, fast hold +0.0506 ns with the fill
   setup_margin: worst slack none, 0 end points below 0.25 ns
   PASS  offset sram_clock slow   4 sinks  mean -1.085 ns  target -1.00 ns  worst miss -0.113 ns (limit 0.150)
   PASS  offset carrier_c2 slow  24 sinks  mean +0.251 ns  target +0.25 ns  worst miss +0.060 ns (limit 0.150)
   PASS  insertion clk_core slow  latest 2.083 ns  earliest 0.660 ns  mean 1.773 ns (limit 2.7)
   PASS  skew clk_core slow       0.506 ns beyond offsets over 4981 sinks (limit 0.6)
   PASS  hold share               0.11% of standard-cell area (limit under 8%)
   SCAN-SHIFT PASS at 55680.0 ns  12 chains, 128 bits through each

The second run, on ``b06000f``, had passed crossings and every other check
that finished before it was stopped, but electrical; DRC, power, IR drop,
gate-level simulation, mutants and the project's own checks did not run in
it.

2 D7, clock tree
================

D7's clock tree stage stopped at the flow's chain check::

   FAIL  chains         longest 4 (limit 3), rebuffer25286 to place12073, span 24.4 um, wire 45.2 um estimated

The tree hook takes out chains of rebuffer cells only (17 buffers here), and
its second setup repair strung three rebuffer cells onto a placement buffer,
a pile over 24 um. hssync8's hook is now ``flow/cts_chains.tcl``, which
sources the common hook and then takes out chains of four or more buffers of
any origin and repairs setup again, up to three rounds. hssync's stage keys
are unchanged. The stage then passed::

   Buffers in chains of four or more, round 1: 4
   Buffers in chains of four or more, round 2: 0
   Verdict       PASS, longest 3 (limit 3), rebuffer25287 to place12744, span 11.5 um, wire 33.7 um estimated

Global route ended with 0 overflow (26.55% usage) and +0.137 ns of setup
margin at slow::

   worst slack  0.1372
   below target 43 end points, 1.492 ns in all
     u_hssync.u_engine0.u_timing                 42
     u_hssync.g_engine1.u_engine1.u_carrier       1
   Clock rebalance after: registers at slow -0.247 to +0.244 ns of their mean 2.342 ns, spread 0.490 ns

D6 had +0.228 ns with 7 end points below target, all in the same timing
loop. Detailed route was running when this record was written, and the
ECO, fill and sign-off of D7 are still to run.
