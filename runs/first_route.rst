==================================================
First routed design, first sign-off run and its ECO
==================================================

Runs R8, R9, E1 and E2, 2026-12-20, all at 8 threads except the trial R8 (4
threads). R9 is ``make finish`` from a clean build folder, E1 and E2 are
``make eco`` on the routed database of R9.

Changes after the first clock tree
==================================

Run R6 missed setup by 1.01 ns at global route. Three changes went into R9
together, each with its reason.

ABC area script (trial R8)
   The flow's closing notes report that the default ABC script gives slow
   logic on this kit. The trial R8 synthesized and placed with
   ``ABC_AREA = 1``: placed setup slack +0.103 ns against +0.022 ns, and
   650,577 um2 of cells against 696,098 um2, so the area script was kept.

Placement margin
   R6 left 0.297 ns of skew beyond the schedule, and every near-critical path
   lost it. Placement now repairs setup to a margin of 0.30 ns (the flow's
   0.05 ns elsewhere).

C2 offset
   The late target of the carrier C2 registers was 0.50/0.26 ns. At 0.50 ns
   the C3 path from ``derotated_i`` to ``c3_slicer`` was the worst in the
   block; at 0.30 ns (R7) it was not. The target is now 0.25/0.13 ns, within
   the 0.37 ns that C3 had after placement in R9.

R9 also put an antenna diode beside every SRAM input and every gate that an
SRAM output drives (752 diodes) before global routing, since the SRAM
abstract has no antenna values.

Results of R9
=============

.. table:: Table 1. R6 against R9

   ==========================  ==================  ==================
   Figure                      R6                  R9
   ==========================  ==================  ==================
   Placed setup, ideal clocks  +0.022 ns           +0.324 ns
   Cell area after placement   696,098 um2         650,682 um2
   Setup after the tree        -0.24 ns            -0.00 ns
   Setup at global route       -1.013 ns           -0.01 ns
   Overflow at global route    0                   0
   Detailed-route violations   not routed          0
   Antenna violations          not routed          0
   ==========================  ==================  ==================

Detailed routing, fill, the final report and GDS took 25 minutes. The
flow's final report read +0.38 ns of setup slack on its own extraction.

First whole sign-off run
========================

``signoff run signoff/hssync.toml`` on R9 (with the bench of the working
tree, whose new ``reset_sample`` step was still being written) gave these
lines among others::

   PASS  slack        39 of 39 items passed, 481 s
   PASS  corners      12 of 12 items passed, 481 s
   PASS  routing      6 of 6 items passed, 374 s
   PASS  lvs          10 of 10 items passed, 688 s
   PASS  ir           2 of 2 items passed, 860 s
   PASS  clocks       22 of 22 items passed, 760 s
   FAIL  structure    4 of 6 items passed, 30 s
   FAIL  crossings    1 of 2 items passed, 131 s
   FAIL  electrical   16 of 19 items passed, 480 s
           fail slew/func/slow_1p08V_125C: 8 pins over; worst u_engine0.g_bank[0].u_ram.u_sram/A_DIN[8] 0.687 ns (at most 0.5952)
           fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[11], scan_in[2], ...

Structure listed the engine 1 ports (24 constant outputs, 91 unread inputs),
which are constant and unread with ``ENGINES = 1`` by design, and crossings
had no entries. Both now have entries with their reasons in the sign-off
configuration. The slew misses are long wires to SRAM data inputs with their
antenna diodes, and the port misses are scan ports, which stitching connects
to the chain ends after the flow has buffered the ports.

ECO
===

``flow/eco.tcl`` reads the routed database with the flow's extraction,
puts a buffer beside each SRAM input whose slew at slow exceeds 0.50 ns (16
pins) and beside each port that meets logic (15 ports), legalizes only the
new cells, destroys and reroutes the changed nets, repairs antennas and
fills again. E1 took 19 minutes, with no routing violation. Sign-off's
structure, crossings, equivalence, electrical and slack checks then passed
(worst setup +0.085 ns, worst hold +0.028 ns), but scan_in[6] broke the
antenna rule (ratio 728 on Metal3): its diode from the flow's repair had been
left on the port's net, far from the port, and kept a long wire there. E2
moves the diodes with the loads.

Whole sign-off run of E2
========================

``signoff run signoff/hssync.toml -j 8 --record`` on E2, from a checkout of
commit ``53e3d77`` beside the project, took 48 minutes (DRC 48 of them)
and ended::

   PASS  slack        39 of 39 items passed, 356 s
   PASS  electrical   19 of 19 items passed, 355 s
   PASS  antenna      1 of 1 items passed, 148 s
   PASS  drc          3 of 3 items passed, 2864 s
   PASS  lvs          10 of 10 items passed, 773 s
   PASS  mutants      2 of 2 items passed, 1114 s
   figures: ... setup_slack_ns=0.085425 hold_slack_ns=0.028482 ...
   SIGNOFF PASS hssync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was not reachable from that checkout and was compared from the
project's own checkout afterwards (``PASS lock 2 of 2``). The figures are
in ``runs/signoff.csv``.

.. table:: Table 2. R9 against E2 in sign-off

   ==========================  ==================  ==================
   Item                        R9                  E2
   ==========================  ==================  ==================
   Structure, crossings        failed              passed
   SRAM input slew, slow       8 pins over         passed
   Port buffers                15 ports            passed
   Antennas                    passed              passed
   Setup, worst                +0.085 ns           +0.085 ns
   Hold, worst                 +0.026 ns           +0.028 ns
   ==========================  ==================  ==================

Not done
========

The bench's new directed steps were not settled when R9 was signed off, so
its bench, gate-level and mutant lines do not stand for the committed bench.
DRC did not check metal density ("density was not checked"), and the flow
inserts no metal fill.
