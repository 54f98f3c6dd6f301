=============================================
Rebuilds for the segment lock rule (R10, R11)
=============================================

Runs R10, E3, R11 and E4, 2026-12-20, all ``make eco`` at 8 threads from
synthesis. R10 built the first change of the segment lock rule (ten
settling evaluations after a clear), R11 the final one (five counting
segments in a row), as ``runs/segment_lock.rst`` describes. Floorplan,
placement, tree and routing scripts were those of R9.

R10 and the sign-off extraction
===============================

R10 reached global route with -0.01 ns of setup slack and no overflow, and
detailed routing ended with 0 violations. The flow's final report read
+0.22 ns, but sign-off's timing check on the ECO of R10 (the ECO of E2,
buffers only) failed::

   FAIL  slack        38 of 39 items passed, 124 s
           fail setup/func/slow_1p08V_125C: -0.087486 ns (at least 0),
           u_engine0.u_correlator.p3_channel[0]$_DFF_PN0_/Q to
           u_engine0.u_correlator.slot[3].late_sum[14]$_DFF_PN0_/D; 11 of 11677 endpoints miss

The path selects one channel's early or late sum with ``p3_channel`` and
adds a magnitude. Three drive-1 buffers that the placement repair left on
the select net, and a drive-1 NAND with a slew of 0.85 ns, made the
difference. OpenSTA read the same -0.09 ns with sign-off's slow parasitics
and +0.22 ns with the flow's, so the flow's nominal extraction hid 0.31 ns.

Fix
===

The ECO stage now begins with ``flow/eco_extract.tcl``: the routed design is
extracted with the kit's OpenRCX rules and the cut resistances of its
technology LEF, at 1.12 and 0.88 of nominal capacitance, in a session of its
own (done inside the ECO's session, the extraction reordered the wires and
the detailed router then stopped with DRT-1010 on non-orthogonal wires).
``flow/eco.tcl`` reads those parasitics, repairs setup to a 0.03 ns margin and
hold to 0.02 ns, and legalizes and reroutes the changed cells together with
the SRAM and port buffers.

Results
=======

The table below gives the figures of the two rebuilds. Slack in the sign-off
rows is from sign-off's own extraction (runs ``--only`` on the ECO database).

.. table:: Table 1. R10/E3 against R11/E4

   ==============================  ==================  ==================
   Figure                          R10, E3             R11, E4
   ==============================  ==================  ==================
   Setup at global route (flow)    -0.01 ns            +0.02 ns
   Overflow at global route        0                   0
   Detailed-route violations       0                   0
   Setup, routed, ECO extraction   -0.08 ns            -0.17 ns
   Cells added or resized by ECO   2                   5
   SRAM pins and ports buffered    18 and 14           21 and 14
   Sign-off setup, worst           +0.016 ns           +0.072 ns
   Sign-off hold, worst            +0.042 ns           +0.050 ns
   Sign-off cell area              743,940 um2         744,015 um2
   ==============================  ==================  ==================

The ECO took 16 minutes. E4's own checks (sign-off's slow and fast
parasitics): insertion delay 2.116/0.944 ns, skew 0.313 ns beyond the
offsets, SRAM offset -1.022/-0.458 ns and C2 +0.277/+0.120 ns (worst sink
0.079 ns from its target), hold buffers 0.35% (159 cells), every scan chain
shifts, four-state clean.

Not done
========

E3 was not taken to DRC or LVS, since the rule changed again.

Whole sign-off run of E4
========================

``signoff run signoff/hssync.toml -j 10 --record`` on E4, from a copy of the
working tree that commit ``0cfcb81`` holds, took 46 minutes (DRC 45 of
them) and ended::

   PASS  slack        39 of 39 items passed, 289 s
   PASS  drc          3 of 3 items passed, 2726 s
   PASS  lvs          10 of 10 items passed, 589 s
   PASS  ir           2 of 2 items passed, 499 s
   OPEN  bench        15 of 16 items passed, 203 s
   OPEN  gatesim      20 of 22 items passed, 629 s
   OPEN  mutants      0 of 1 items passed, 447 s
   OPEN  coverage     1 of 2 items passed, 205 s
   figures: ... power_mw=49.152 ... setup_slack_ns=0.072097 hold_slack_ns=0.049548 ...
   SIGNOFF OPEN hssync (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The open items are the silence run on the RTL and both netlists, and the
mutant and coverage checks, which score nothing while a run fails; each has
a row in ``signoff/pending``. Every other check passed, and the figures are
in ``runs/signoff.csv``. DRC did not check metal density, and the flow
inserts no metal fill.
