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
third sign-off run followed. Its checks passed as far as they had run when
this record was written: lock, design, size, structure, placement, antenna,
equivalence, grid, crossings, routing, bench, LVS, macros, coverage, power,
parasitics, electrical (19 of 19, the SRAM output within its limit),
slack (39 of 39), corners, IR drop, constrained, clocks, exceptions and SDC.
DRC, gate-level simulation, mutants, the record check and the project's own
checks had not finished when the run was stopped. The checks of the second run that had finished
were lock, design, size, structure, placement, equivalence, crossings,
parasitics, slack, corners, grid, antenna, routing, bench, coverage, LVS,
constrained, clocks, exceptions, SDC and macros. DRC, power, IR drop,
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
