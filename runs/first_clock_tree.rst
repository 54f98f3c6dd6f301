========================================================
First clock tree and global route with the skew schedule
========================================================

Runs R6 and R7, 2026-12-20, ``make cts grt`` on the placed design of R5, 8
threads for R6 and 4 for the trial R7. The tree was built with clusters of at
most eight sinks, then ``flow/cts.tcl`` read the constraints again on the
built tree, applied the skew schedule of ``flow/skew_schedule.tcl`` and
repaired setup and hold at both corners. Figures at global route use the
router's parasitic estimates, not extraction.

Clock tree
==========

``scripts/check_clock_tree.tcl`` on the globally routed database gave the
lines below (all items passed).

::

   PASS  offset sram_clock slow   4 sinks  mean -0.997 ns  target -1.00 ns  worst miss +0.060 ns (limit 0.150)
   PASS  offset sram_clock fast   4 sinks  mean -0.446 ns  target -0.52 ns  worst miss +0.113 ns (limit 0.150)
   PASS  offset carrier_c2 slow  24 sinks  mean +0.578 ns  target +0.50 ns  worst miss +0.147 ns (limit 0.150)
   PASS  offset carrier_c2 fast  24 sinks  mean +0.254 ns  target +0.26 ns  worst miss -0.040 ns (limit 0.150)
   PASS  insertion clk_core slow latest 2.592 ns  earliest 0.914 ns  mean 1.945 ns (limit 2.7)
   PASS  skew clk_core slow      0.297 ns beyond offsets over 4835 sinks (limit 0.6)
   PASS  clock gate fanout       63 gates, widest drives 1 (limit 5)
   PASS  hold share              0.17% of standard-cell area (limit under 8%)

The same script on the placed database, which has no tree, failed every
offset, insertion and skew item and the gate fanout, as it must.

Timing
======

.. table:: Table 1. Slack at global route, R6

   ======  ==============  =============  =============
   Mode    Setup, slow     Hold, slow     Hold, fast
   ======  ==============  =============  =============
   func    -1.013 ns       +0.215 ns      +0.049 ns
   shift   +1.039 ns       +0.215 ns      +0.049 ns
   ======  ==============  =============  =============

Global routing had no overflow (Metal2 50% and Metal3 45% used). After the
tree and before routing the worst setup slack was -0.24 ns; the router's
estimates took it to -1.01 ns. The worst path runs from ``derotated_i``, a
carrier C2 output register, to ``c3_slicer``. That register is clocked 0.58 ns
late by the schedule, so the C3 path loses what the multiply gained. The
next paths are the interpolator output (-0.74 ns) and the timing-loop
position registers.

Cause and next step
===================

The 0.5 ns late offset of the plan is larger than C3 can give up. In the trial
R7 the C2 offset was 0.30 ns at slow and 0.16 ns at fast: the C3 path was no
longer the worst, and the worst slack at global route was -0.68 ns, now on the
interpolator output. So the schedule must be set from placed timing with C3
counted, and the interpolator and timing-loop paths need more margin in the RTL
or in placement before detailed routing is started. Repair at this stage also
strung chains of rebuffer cells on side paths; removing them helped after the
tree but not at global route.

Not done
========

Detailed routing was not started, since setup was more than 0.3 ns short.
Offsets are checked on estimated parasitics only, and the SRAM offset at the
fast corner (0.113 ns of 0.150) and the C2 offset at slow (0.147 ns) are
close to the limit.
