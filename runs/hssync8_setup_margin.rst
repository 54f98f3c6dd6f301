=====================================================
Setup margin of hssync8 on the mended RTL (build D10)
=====================================================

Build D9 (hssync8, RTL of ``ca154f0``, ECO and sign-off at ``054e5b9``)
printed ``SIGNOFF PASS hssync8: 29 passed`` but missed the setup target of
+0.25 ns in func at slow: the project's setup margin check read +0.177 ns
on sign-off's parasitics with five end points below the target (runs record
"Builds E15 and D7 of the mended RTL", section 8). D10 is hssync8's build of
the same RTL with the clock tree changes below, in a build folder that
started empty, with eight flow threads throughout. Every slack here is func
at the slow corner from ``scripts/setup_margin.tcl`` unless named otherwise:
placement parasitics at the clock tree stage, the stage's own guides at
global route, sign-off's SPEF at the end.

1 The paths that missed
=======================

D9's five end points below the target were engine 0's Gardner product
``u_timing.t1_product[18]`` and ``[19]``, launched by the C2 output
register ``u_carrier.derotated_ontime``, and three stage T2 registers of
engine 1 (``u_timing.t2_proportional``, ``t2_increment``), launched by T1's
channel select ``u_timing.t1_channel[1]``. Each path's launch and capture
clocks shared only the clock port and the root buffer ``clkbuf_0_clk_core``
(0.368 ns at slow, credit 0.035 ns), so the 5% derate fell on about 1.6 ns
of launch and 1.35 ns of capture clock path each, and the T2 path was also
launched 0.237 ns after its capture on D9's routed clock. The C2 outputs
lie under the recurrence's own clock root (``flow/recurrence_clones.tcl``)
and the timing loop on the trunk, and the timing loop itself is split
across the engine's half of the core: on D10's global placement engine 0's
NCO registers (``position``, ``control``, ``seed_pending``) lie at
x = 297 to 540 um, its detector, T1 to T3 and integrators at x = 1,100 to
2,030 um, and the fenced recurrence between them at x = 483 to 1,100 um.

2 The timing loop below the recurrence root (clock tree stage)
==============================================================

``flow/recurrence_clones.tcl`` now takes onto each engine's recurrence root
the registers of the units that the level names in ``HSSYNC_ROOT_UNITS``,
with clones of the clock gates that mostly clock them; hssync8 names
``u_timing``. Both trees were built from one placement (eight threads; the
tree without the change with six):

.. table:: Table 1. Clock tree stage, func at slow, placement parasitics

   ===========================  ============  ==============  ===========  ===================================================
   Tree                         Worst slack   Below +0.25 ns  Short of     Shared clock path of the worst (credit)
                                              (end points)    0.25 (ns)
   ===========================  ============  ==============  ===========  ===================================================
   timing loop on the trunk     -0.089 ns     83              10.078       0.577 ns, to ``clkbuf_0_clk_core`` (0.055 ns), T1
                                                                           and T2 paths
   timing loop below the roots  +0.021 ns     71              6.865        T2 1.899 ns (0.181 ns), T1 1.542 ns (0.147 ns);
                                                                           NCO ``position_reg`` from the engine's ``slot``
                                                                           0.781 ns (0.074 ns)
   ===========================  ============  ==============  ===========  ===================================================

The root's subtree then spans each engine from its NCO in the west to its
detector in the east (engine 0's register box x = 483 to 1,959 um against
555 to 1,103 um before), and the gate clones below it end later than the
root's registers, since their upper nets are full:

.. table:: Table 2. Gate clones after the trunk's balancing, latest offset from the free registers at slow

   =========================  =====================  =====================
   Clones                     Timing loop on trunk   Timing loop below root
   =========================  =====================  =====================
   carrier context, engine 0  +0.295 ns              +0.561 ns
   carrier context, engine 1  +0.275 ns              +0.705 ns
   timing NCO gates           +0.145 / +0.167 ns     +0.648 / +0.743 ns
   timing update gates        +0.215 / +0.169 ns     +0.664 / +0.738 ns
   worst branch of the tree   0.295 ns               0.743 ns
   =========================  =====================  =====================

With the stock window of hssync8's clock rebalance after global route
(0.25 ns each side of the registers' mean), that tree read +0.132 ns at
global route with 13 end points below +0.25 ns (0.654 ns in all; 11 of
them engine 0's NCO ``position_reg`` from ``slot[0]``, captured 0.54 ns
before the launch), but the rebalance left the registers spread over
0.635 ns (-0.250 to +0.385 ns of their mean), over the skew limit of
0.6 ns: sizing cannot bring the clones forward.

A tree with only the timing loop's registers without a clock gate under
the roots, and its gates left on the trunk, was built from the same
placement and not kept: the roots then ended +0.26 and +0.44 ns after the trunk's registers, and the
clock tree stage read -0.141 ns with 217 end points below +0.25 ns
(21.389 ns in all), from T2 into the gated T3 registers on the trunk,
which share only the clock port (0.295 ns).

3 Rebalance window (global route)
=================================

The spread is held instead from the early side. The rebalance delays each
register leaf whose earliest register lies more than the window before the
mean, so a narrower window raises the early side and the mean with it. On
the same clock tree:

.. table:: Table 3. Clock rebalance after global route, registers' offsets from their mean at slow

   ======  ================  =========  =================================================
   Window  Offsets (ns)      Spread     Setup at global route
   ======  ================  =========  =================================================
   0.25    -0.250 to +0.385  0.635 ns   +0.132 ns, 13 end points below +0.25 ns
   0.15    -0.172 to +0.386  0.558 ns   +0.221 ns, 3 end points below +0.25 ns (0.044 ns)
   0.10    -0.287 to +0.403  0.690 ns   stopped after the rebalance (1,905 delay stages
                                        added in five rounds moved the mean)
   ======  ================  =========  =================================================

hssync8 now uses hssync's window of 0.15 ns (``flow/hssync8.mk``), which
the clock ECO before the ECO also uses. At 0.15 ns global route had no
overflow; its three end points below +0.25 ns are engine 0's interpolator
``interp_q[6]`` (+0.221 ns), a segment sum of engine 1's correlator
(+0.238 ns) and one carrier frequency register of engine 0 (+0.247 ns).
D9 read +0.142 ns with 38 end points below the target there.

4 hssync
========

hssync names no unit in ``HSSYNC_ROOT_UNITS``, so its roots take the
recurrence as before. hssync's placement, built at four threads from the
commit before the change, and its clock tree stage, run at four threads
from that placement once with the earlier ``flow/recurrence_clones.tcl``
and once with the new one, gave the same clock tree database (SHA-1
``eae43028c06362eec5f88b235a04a2abcd038513`` both times). hssync's clock
rebalance window is unchanged, and E18 (``054e5b9``) stands as hssync's
build.

5 Routing, ECO and sign-off of D10
==================================

Detailed routing left no violation. The routed design, on the ECO's own
extraction before the clock ECO, read +0.019 ns with 16 end points below
+0.25 ns (1.471 ns in all): engine 0's ``t1_product[18]``, ``[19]`` and
``[17]`` from ``derotated_ontime``, and 13 T2 registers of engine 1 from
``t1_channel[1]``, with 1.35 and 1.60 ns of shared clock path (D9: -0.111 ns,
41 end points). The clock ECO then delayed 323 sets of sinks by a buf_2
stage each (335 stages; most were register leaves 0.15 to 0.18 ns before
the mean) and took 9 late stages out of C2 and T1 leaves.

.. table:: Table 4. D10's ECO rounds (func at slow, the project's setup margin check)

   ================  =====================================================  ========================================
   Round             Repair (the flow's constraints, ECO's parasitics)      Result, extracted
   ================  =====================================================  ========================================
   first             7 resizings, 1 hold buffer; 84 buffers (28 SRAM        +0.082 ns on the ECO's extraction,
                     inputs, 28 SRAM outputs, 3 long nets, 6 clock leaves,  4 end points below +0.25 ns
                     19 ports); no RSZ-0074
   second            +0.082 to an estimated +0.306 ns: 11 pin swaps (9 of   +0.114 ns on sign-off's parasitics,
                     them took the estimate to +0.286 ns) and one           2 end points below +0.25 ns
                     resizing; 7 buffers (5 SRAM inputs, 2 SRAM outputs);
                     no RSZ-0074
   ================  =====================================================  ========================================

The two end points left are engine 0's Gardner product ``t1_product[18]``
(+0.114 ns) and ``[19]`` (+0.151 ns) from ``derotated_ontime``. The launch
and capture clocks now share 1.347 ns, to the recurrence root's first
buffer (credit 0.128 ns), and the two leaves lie within 0.03 ns of each
other at their scheduled offset. The data path takes 7.44 ns: the C2
register, at the fence's west edge (x = 564 um), drives two buf_16 in
series (the second at x = 1,038 um loads 0.281 pF) to an inverter of the
detector at x = 2,099 um, 1,540 um east; then come the product's eight
xnor2 stages and its adder, about x = 1,840 um, and the last xnor2_1
reaches the register with a slew of 0.32 ns, which costs 0.414 ns of setup
time.

Sign-off of D10 (``make signoff LEVEL=hssync8 SIGNOFF_FLAGS=--record
CORES=14`` at ``0031f03``, ``drc`` last at 9,364 s), last line as printed::

   SIGNOFF FAIL hssync8 (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  clocks       20 of 22 items passed, 1334 s
           fail slew/func/typ_1p20V_25C: 170.41 ps (at most 150), u_hssync.g_engine1.u_engine1.u_correlator.slot[1].flipped$_DFFE_PN0P_/CLK; 5 of 11557 pins over

It wrote D10's figures to ``runs/signoff.csv``. Its timing items read
+0.114 ns of setup in func at slow, +2.319 ns in shift, and +0.025 ns of
hold at fast. ``make signoff`` ran the floorplan, four-state, fill timing
and setup margin checks and stopped at the failed setup margin; the clock
tree, hold buffer and scan checks were run by hand on the same database
with sign-off's parasitics:

.. table:: Table 5. The project's checks on D10

   ======================  ======  ====================================================
   Check                   Result  Figures
   ======================  ======  ====================================================
   Floorplan               pass    utilization 53.9% at the floorplan, core 1.503:1,
                                   16 chains 13/2/1, macros, pins, layers, supplies
   Four-state reset        pass    0 of 1,087 register variables hold X
   Timing with fill        pass    setup +0.095 ns (``t1_product[18]``), hold
                                   +0.026 ns
   Setup margin            fail    +0.114 ns, 2 end points below +0.25 ns
   Clock tree              pass    insertion 2.359 / 1.030 ns, skew 0.585 ns beyond
                                   the offsets (limit 0.6); offsets SRAM -1.020 /
                                   -0.430, C2 +0.239 / +0.103, T1 +0.232 / +0.116 ns,
                                   worst sink 0.139 ns off (SRAM, fast)
   Hold buffers            pass    929 cells, 15,170 um2, 0.97%
   Scan shift              pass    16 chains, 128 bits through each
   ======================  ======  ====================================================

The skew of 0.585 ns is 0.015 ns inside its limit, between engine 0's
carrier register ``g_channel[0].frequency_reg[7]`` (latest) and engine 1's
``u_eq_port.eq_sym_valid`` (earliest).

6 The ECO's estimates of changed nets (trial)
=============================================

The second round's repair started at +0.082 ns on ``t1_product[18]`` and
after nine pin swaps on the product's commutative inputs estimated
+0.286 ns; the routed result gained 0.03 ns. ``flow/eco.tcl`` reads the
extracted parasitics and starts the incremental global route, but it takes
a global-route estimate only where a net was routed again after RSZ-0074.
In a round without such a net, as both of D10's, the resizer has no
global-route estimate for the nets that it changes. Two third rounds were
run by hand on D10's final ECO database, outside the flow (four threads
each, in scratch folders), and extracted as the ECO extracts:

.. table:: Table 6. A third ECO round on D10, func at slow, the ECO's extraction

   ==========================================  ==============================  =========================================
   Round                                       Repair                          Result
   ==========================================  ==============================  =========================================
   ``flow/eco.tcl`` as it stands               11 pin swaps, estimated         +0.145 ns, 2 end points below +0.25 ns
                                               +0.306 ns                       (``t1_product[18]``, ``[19]``)
   global-route estimate taken in every        15 resizings and 21 pin         +0.2185 ns, 3 end points below +0.25 ns
   round, with the extracted parasitics over   swaps, estimated +0.155 ns      (0.065 ns in all): engine 1's
   it                                                                          ``t2_proportional[23]``, engine 0's
                                                                               ``t1_product[18]`` (+0.227 ns), ``[19]``
   ==========================================  ==============================  =========================================

The input of both reads +0.11 ns on the flow's constraints. With the
estimate, the repair no longer credits pin swaps with gains that routing
does not keep, and its result is the better by 0.07 ns, though it still
stops below the target. ``flow/eco.tcl`` is unchanged: the change moves
the ECO stage of both levels, so hssync would be laid out and signed off
again with it, and neither level's ECO has been run with it in the flow.
