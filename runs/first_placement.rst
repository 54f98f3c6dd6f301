======================================
First placement on the planned outline
======================================

Runs R3 and R4, 2026-12-20, ``make place`` (synthesis, floorplan, scan
replacement, grid, global placement, chain stitching, detailed placement and
two rounds of setup repair), 8 threads. Timing is read with ideal clocks in
mode func at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns of
setup uncertainty, scan flip-flops and clock gates in place.

Result
======

.. table:: Table 1. Placed design, ENGINES = 1 (R4)

   ==============================  =================
   Figure                          Value
   ==============================  =================
   Core                            1,645.4 x 1,096.2 um (1.501:1)
   Utilization at the floorplan    53.2%
   Utilization after placement     55.7%
   Standard cells                  36,291, 685,549 um2
   Worst setup slack               +0.004 ns
   Total negative slack            0.000 ns
   Scan chains                     12 (9 x 535 clk_core, 2 x 355 clk_sample, 98 clk_ring)
   ==============================  =================

The worst paths are the carrier multiply (``u_carrier.c1_q`` to
``derotated_q``, +0.004 ns), the timing-loop channel select into the
correlator's sweep start (+0.017 ns) and the carrier frequency integrator
(+0.071 ns). The multiply is the stage that the skew schedule delays by about
0.5 ns at the slow corner, so it is expected to gain margin after the clock
tree.

With two engines (R3, on the RTL of the same day) the placed slack was
-0.008 ns after one round of repair. Legalizing the first round's buffers cost
0.12 ns on the carrier multiply, so ``flow/place_repair.tcl`` now runs two
rounds.

Placement after the acquisition rework (R5)
============================================

The carrier loop gained the settle count and the pilot-only acquisition error,
and the correlator the neighbour rule. The same flow placed 37,312 cells
(696,098 um2, 56.2% of the core) with a worst setup slack of +0.022 ns and no
negative slack, so the change cost no timing. The picture in the README is
this run.

Not checked here
================

Hold, clock skew and the fast corner need the clock tree and were not judged.
The SRAM read path was timed with an ideal SRAM clock, not with its planned
early offset.
