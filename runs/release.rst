==========================================
Release runs (E6, E7, E8 and E9)
==========================================

Release 1.0 (E6)
================

``signoff run signoff/hssync.toml --release -j 7 --out build/signoff/release``
(``make release``) on the clean build E6, 2026-12-21, in a fresh clone at
``b683d55`` with the build folder emptied before the flow. Sign-off 1.6d.
The run took 29 minutes beside the recorded sign-off run of the same build.

Verdict::

   SIGNOFF FAIL hssync (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

A release allows nothing open, so the two pending density rules fail it::

   FAIL  drc          3 of 5 items passed, 1389 s
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' [open: ...]
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

Every other check passed, among them lvs (10 of 10), routing, antenna,
slack (39 of 39), gatesim (22 of 22), bench (16 of 16), mutants, coverage,
power, ir and record (17 of 17 figures within 2% of ``runs/signoff.csv``).
The release run leaves out the kit's extra rules; the recorded sign-off run
of the same GDS ran them (record "Metal and Activ fill (F1 to F6)", section 5).

Figures of the run: setup +0.045 ns and hold +0.034 ns (worst of both modes
and three corners), power 48.86 mW, static IR drop 0.065% (0.78 mV), 33,828
logic cells (43,194 synthesized cells with buffers and tie cells, 42,454
placed), cell area 760,393 um2, utilisation 61.9% of the core with the SRAMs,
wire length 1,748,944 um, 298,082 vias, 0 router violations. These equal the
figures of E5, whose routed design E6 reproduces.

TopMetal1 carries the block's grid alone and TopMetal2 belongs to the chip
(requirements, physical targets), so these two global rules are the chip's
(integration notes, section 7.1). Release 1.0 is therefore made from this
build with the verdict above, and the block is not signed off.

Release 1.0.1 (E7)
==================

E7 is the clean build of release 1.0.1, 2026-12-21: a fresh clone of
``46c8572`` with an empty build folder built the flow to the ECO (62
minutes, eight threads), was then brought to ``ebd3744``, which changes the
fill stage, sign-off's feed points and documents but no input of the flow's
stages, and made the fill stage and the runs below there. Sign-off 1.6d.

The routed design is E6's. The DEF of E7 equals E6's byte for byte, and so
do each of its DIEAREA, COMPONENTS, PINS, SPECIALNETS and NETS sections,
compared by SHA-256, and the netlist ``6_final.v``::

   COMPONENTS  a6433d1f507d2b85...  (E6 and E7, 220,654 components)
   NETS        dece860fd878c5c5...  (E6 and E7, 41,643 nets)
   SPECIALNETS 37afbafe7844eab6...  (E6 and E7)
   6_final.v   5d530bf05865ced8...  (E6 and E7)

Only the filled GDS differs, by the TopMetal1 fill of section 6 of the fill
record. Every timing figure of sign-off equals E6's to the last digit (setup
and hold of both modes at the three corners, among them setup +0.044945 ns
and hold +0.033926 ns). The figures that moved are listed below.

.. table:: Table 4. Sign-off figures that differ between E6 and E7

   ===========================  ==============  ==============
   Figure                       E6              E7
   ===========================  ==============  ==============
   Static IR drop, VDD          0.065% (0.778   0.069% (0.833
                                mV)             mV)
   Failing DRC rules            2 (TM1.c,       1 (TM2.c)
                                TM2.c)
   RTL bench time               41.2 s          52.7 s
   ===========================  ==============  ==============

The drop moved because sign-off now feeds the grid at the crossings of the
chip's TopMetal2 straps, 200 um apart (record "Static IR drop and the
chip's feed"), not over the whole TopMetal1 straps.

Recorded sign-off run (``make signoff SIGNOFF_FLAGS=--record CORES=8``,
61 minutes)::

   PASS  lvs          10 of 10 items passed, 1122 s
   PASS  ir           2 of 2 items passed, 1452 s
           note: static, with ideal supplies: VSS at the 110 points of power.sources; VDD at the 105 points of power.sources
   OPEN  drc          3 of 4 items passed, 3264 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
   SIGNOFF OPEN hssync (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on E7 (``make signoff`` runs them after sign-off):

.. table:: Table 5. Own checks on E7

   ======================  ====================================================
   Check                   Result
   ======================  ====================================================
   Floorplan               pass: 54.3% at the floorplan, 1.503:1, 12 chains,
                           pins and macros as required
   Clock tree              pass: insertion 2.068 ns (slow), skew 0.336 ns
                           beyond the offsets, offsets within 0.098 ns
   Hold buffers            pass: 162 cells, 0.35% of the cell area
   Four-state              pass: no unknown on the checked outputs
   Scan shift              pass: every chain at 55,640 ns
   Timing with fill        pass: setup +0.015 ns (func, slow), hold +0.035 ns
                           (fast), +4.1 fF on the worst setup path
   ======================  ====================================================

The RTL bench took 52.7 s in the recorded run, which had the release run
beside it, against 41.2 s for E6 and 42.7 s in E7's release run. The
advised bound of 40 s is missed in every run.

Release run (``make release CORES=6``, 33 minutes, side by side with the
recorded run)::

   FAIL  drc          3 of 4 items passed, 1210 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL hssync (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

The release run fails on TM2.c alone, as expected: a release allows nothing
open, and TopMetal2 is the chip's layer. Nothing else failed in either run.

``make handoff`` then wrote the views of E7 (3 minutes), and ``make
check-views`` passed on them: the LEF's size, 280 signal pins, supply pins
on TopMetal1 and obstructions, and at each corner the Liberty's ports and
230 figures within tolerance of the netlist's own timing and of sign-off,
and 554 port delays of each stand-alone SDC. The generated tables of the
integration notes were written from E7.

Worst paths
===========

The worst setup and hold path of each mode at the slow and fast corners of
the recorded sign-off run of E6 (``timing/<mode>/<corner>/setup.rpt`` and
``hold.rpt``) are listed below. The setup and hold reports of E7's recorded
run equal E6's line for line, in both modes at the three corners, so the
paths are also those of release 1.0.1. Hold does not depend on the period, so both
modes have the same hold path with the same slack, and the shift setup path
is one path at both corners.

.. table:: Table 1. Worst paths of E6

   =====  ======  ======  ==============================================  =================================================  =========
   Mode   Check   Corner  Start point                                     End point                                          Slack
   =====  ======  ======  ==============================================  =================================================  =========
   func   setup   slow    ``u_carrier.c3_error[7]``                       ``u_carrier.g_channel[3].frequency_reg[23]``       +0.045 ns
   func   setup   fast    port ``eq_corr_phase[0]``                       ``u_eq_port.in_phase[0]``                          +2.153 ns
   shift  setup   slow    ``g_fifo[2].u_fifo.storage[42]`` (clk_sample)   ``u_farrow.f2_slope_i[12]``                        +1.828 ns
   shift  setup   fast    ``g_fifo[2].u_fifo.storage[42]`` (clk_sample)   ``u_farrow.f2_slope_i[12]``                        +5.813 ns
   both   hold    slow    ``u_correlator.p2_position[0]``                 ``u_correlator.slot[2].lock_negatives[0]`` (SCD)   +0.168 ns
   both   hold    fast    ``u_correlator.p2_position[0]``                 ``u_correlator.slot[2].lock_negatives[0]`` (SCD)   +0.034 ns
   =====  ======  ======  ==============================================  =================================================  =========

All registers lie in ``u_engine0``. In the excerpts below each report line is
cut to its increment, arrival time and pin, and left-out lines are marked
``...``. The increment of an output pin holds the cell delay and the wire to
that cell's input. Positions are cell centres in um from ``6_final.odb``.

Setup, func, slow. The path leaves the east end of the carrier loop and
ends 609 um further west. The launch clock comes through the register tree
and the capture clock through the channel's context clock gate::

   0.1693    0.2646 ^ delaybuf_47_clk_core/X (sg13g2_buf_16)
   0.1556    0.4202 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
   ...                 12 clk_core_regs buffers
   0.0018    1.9133 ^ u_engine0.u_carrier.c3_error[7]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.7900    2.7033 v u_engine0.u_carrier.c3_error[7]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.5014    3.2048 v place15580/X (sg13g2_buf_2)
   0.5503    3.7551 ^ _53746_/Y (sg13g2_o21ai_1)
   ...                 10 cells
   0.1601    5.5903 v _54063_/Y (sg13g2_o21ai_1)
   0.1491    5.7395 v rebuffer17028/X (sg13g2_buf_1)
   ...                 rebuffer17027 to rebuffer17019, 0.095 to 0.109 ns each
   0.0981    6.7607 v rebuffer17018/X (sg13g2_buf_1)
   ...                 18 cells
   0.0003    9.3317 v u_engine0.u_carrier.g_channel[3].frequency_reg[23]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
   8.3330    8.3330   clock clk_core (rise edge)
   0.1594    8.5999 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
   ...                 4 clk_core buffers
   0.1884    9.2626 ^ u_engine0.u_carrier.g_channel[3].u_gate_context.u_cell/GCLK (sg13g2_slgcp_1)
   ...                 6 context_clk buffers
   0.0025    9.9781 ^ u_engine0.u_carrier.g_channel[3].frequency_reg[23]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
  -0.2500    9.7281   clock uncertainty
  -0.3514    9.3767   library setup time
             0.0449   slack (MET)

Three things limit it, each explained in the next section: the east-west
hop of 1.84 ns from the launch clock edge to ``_53746_``, a chain of eleven
rebuffer cells that adds 1.170 ns near the end point, and a capture clock
that arrives 0.268 ns before the launch clock.

Setup, func, fast. The equalizer input is budgeted 5.417 ns outside the
block from the mean register arrival, which is taken at
``u_farrow.f2_slope_i[9]``::

   0.0016    0.8325 ^ u_engine0.u_farrow.f2_slope_i[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   5.4170    6.2495 v input external delay
   0.2657    6.5174 v hold16864/X (sg13g2_dlygate4sd3_1)
   0.0549    6.5723 v input421/X (sg13g2_buf_1)
   0.0006    6.5729 v u_engine0.u_eq_port.in_phase[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   0.0006    9.1088 ^ u_engine0.u_eq_port.in_phase[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.2500    8.8588   clock uncertainty
  -0.1333    8.7255   library setup time
             2.1526   slack (MET)

At the fast corner the internal paths have more margin than this, so the
path is limited by the 65% input budget of the port and by the hold delay
cell that hold repair put after the port.

Setup, shift, slow and fast. The FIFO read data enters clk_core under the
crossing bound of one core period (8.333 ns, clock latency ignored). The
bound is the same in both modes and does not grow with the 40 ns shift
period::

   0.3824    0.3824 v u_engine0.g_fifo[2].u_fifo.storage[42]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   ...                 5 cells
   0.5483    1.9315 v _37919_/Y (sg13g2_nand2_1)
   0.4170    2.3485 v place12641/X (sg13g2_buf_1)
   ...                 17 cells
   0.2211    6.1557 ^ place12223/X (sg13g2_buf_1)
   0.0020    6.1577 ^ u_engine0.u_farrow.f2_slope_i[12]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   8.3330    8.3330   max_delay
  -0.3469    7.9861   library setup time
             1.8284   slack (MET)

The path is limited by its 25 cells, the read multiplexer and the slope
adder's carry chain, and by a 260 um wire from the FIFO strip (x = 161) to
the interpolator (x = 420), all under the fixed crossing bound. The same
path has +1.829 ns in func.

Hold, both modes, slow and fast. The path is a scan-chain hop with no cell
between Q and SCD. The check is timed in func as well, where ``scan_en`` is
held at 0. At the fast corner::

   0.0645    0.7701 ^ clkbuf_leaf_178_clk_core_regs/X (sg13g2_buf_16)
   0.0005    0.7707 ^ u_engine0.u_correlator.p2_position[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.1329    0.9036 v u_engine0.u_correlator.p2_position[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.0006    0.9042 v u_engine0.u_correlator.slot[2].lock_negatives[0]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
   0.0794    0.1417 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
   0.0505    0.1922 ^ delaybuf_45_clk_core/X (sg13g2_buf_16)
   0.0457    0.2378 ^ delaybuf_46_clk_core/X (sg13g2_buf_16)
   ...                 delaybuf_14_clk_core, delaybuf_2_clk_core and 4 clk_core buffers
   0.1016    0.6861 ^ u_engine0.u_correlator.slot[2].u_control_gate.u_cell/GCLK (sg13g2_slgcp_1)
   ...                 4 control_clock buffers
   0.0018    0.9165 ^ u_engine0.u_correlator.slot[2].lock_negatives[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   0.0500    0.9665   clock uncertainty
  -0.0962    0.8703   library hold time
             0.0339   slack (MET)

The capture clock comes through the control gate of correlator slot 2,
whose branch carries four delay buffers of the clock-tree step, and arrives
0.146 ns after the launch clock (0.348 ns at slow). Hold repair in the ECO
works to a 0.02 ns margin and left this end point above it::

       final |       0 |       2 |            0 |    +0.0% |   0.029 |   0.000 | u_engine0.u_correlator.slot[2].lock_negatives[0]$_DFFE_PN0P_/SCD

Limits on setup margin
======================

The three parts of the worst setup path have the causes below. They were
found in the stage databases and logs of E6 and in a timing run of the
routed design on the sign-off parasitics of the slow corner, which gave the
same slack (+0.0449 ns).

Rebuffer chain
--------------

``rebuffer17018`` to ``rebuffer17028`` first appear in ``5_1_grt.odb``,
which holds 166 rebuffer cells against 16 in ``4_1_cts.odb``. The 150 new
cells are the buffers of the setup repair that the platform's global-route
script runs on global-route parasitics. The project's own hook at that
stage only sets layer capacities and adds SRAM diodes. From the stage log::

   repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
   [INFO RSZ-0094] Found 549 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.780 |    -1622.4 |     -173.8 |    549 | u_engine0.u_timing.g_channel\[3\].position_reg\[25\]$_DFF_PN0_/D
        100* |       0 |      48 |       44 |      0 |    21 |    +0.0% |   -0.341 |    -1608.4 |      -67.7 |    549 | u_engine0.u_carrier.g_channel\[3\].frequency_reg\[21\]$_DFFE_PN0P_/D
        110* |       0 |      48 |       53 |      0 |    23 |    +0.1% |   -0.318 |    -1608.2 |      -66.8 |    549 | u_engine0.u_carrier.g_channel\[3\].frequency_reg\[21\]$_DFFE_PN0P_/D
   [INFO RSZ-0040] Inserted 150 buffers.
   [INFO RSZ-0032] Inserted 68 hold buffers.

The chain was therefore inserted for setup. Hold repair names its cells
``hold*``, and the 33 buffers of ``repair_design`` in the same stage are not
among the 150. SOURCE TIMING is the DEF source attribute that OpenROAD gives
every cell created by its optimization and clock-tree steps (7,796 cells in
``6_final.def``, clock buffers included), so it names neither step nor
check. The log shows every tenth iteration only. Between iterations 100 and
110 nine buffers were added and no cell was resized, while
``g_channel[3].frequency_reg[21]``, which is reached through the chain as
well, was the worst end point. The setup slack after the clock tree had been
+0.06 ns on placement parasitics.

The chain stands in for a 17 um connection from ``_54063_`` (414, 788) to
``_54111_`` (397, 788), and its cells lie within x = 395 to 406 and
y = 788 to 800. The numbers rise from the load end (17018) to the driver end
(17028), which fits a chain grown one buffer at a time ahead of the last.
The other load of ``_54063_``, ``_54067_``, leads to the same end points
(+0.177 ns through it). Each chain cell drives 2 to 5 fF, so the chain is
pure cell delay, 1.170 ns in all. With the chain's arcs disabled, the worst
register path in func at slow has +0.122 ns (``g_channel[3].frequency_reg[27]``),
so the chain alone sets the block's setup slack. The clock-tree hook takes
such chains out after its own repair (``Buffers in rebuffer chains: 0`` in
the CTS log), but nothing does after global route, as the record "First
clock tree and global route with the skew schedule" already noted. The ECO
repairs to a 0.03 ns
margin and found no setup violation.

East-west hop
-------------

The two registers are 609 um apart, at (1082, 713) and (473, 735). Each is
placed among its own neighbours, whose positions are listed below.

.. table:: Table 2. Neighbours of the two registers

   ==============================================  =====  ==============  ==================================
   Registers                                       Count  Position        Relation
   ==============================================  =====  ==============  ==================================
   ``c2_level*``, ``c2_outer``, ``c2_pilot``       44     x 1159 to 1382  fan-in of ``c3_error[7]``
   ``derotated_i``, ``derotated_q``                18     (1159, 405)     fan-in of ``c3_error[7]``
   ``c3_error``                                    14     (1045, 679)     launch
   ``g_channel[*].frequency_reg``                  116    (424, 763)      fan-out of ``c3_error[7]``
   ``push_entry``                                  17     (388, 864)      fan-out of ``c3_error[7]``
   ``c3_frequency``, ``c3_advance``                46     x 376 to 533    read side of ``frequency_reg``
   ``g_channel[*].history_reg``, ``sum_reg``       624    (347, 921)      fed from ``push_entry``
   ==============================================  =====  ==============  ==================================

All 66 registers of the fan-in of ``c3_error[7]`` are C2 outputs, and 62 of
them lie east of x = 1100. The C2 outputs also feed the slicer and the
correlator, whose 1,463 registers lie around (1160, 502) between the two
east SRAM rows, so the C3 error sits at the east end. The frequency register
is the C4 write-back of the channel state. It is read through
``c3_frequency`` and ``c3_advance`` and feeds, through ``push_entry``, the
frequency history (544 registers), its sums and settle counts in the
north-west, and these pull it west. The floorplan fixes only the SRAMs (two
rows of two ending at the east core edge) and the ports (sample bus west,
equalizer east). The carrier recurrence therefore spans the die, with the
C1 sine and cosine registers near (765, 375), the C2 outputs at x = 1110 to
1380, the C3 error and slicer at x = 810 to 1270 and the C3 and C4 frequency
and phase registers at x = 330 to 710. The loop closes with one east-west
hop, from the C3 error to the C4 frequency update.

The hop costs through load more than through wire resistance.
``c3_error[7]`` drives 124 fF (0.79 ns, slew 0.64 ns), ``place15580`` at
(1054, 716) drives the 405 um wire to ``_53746_`` (0.50 ns) and ``_53746_``
takes 0.55 ns, while the wire delays at the two input pins are 11 ps and
21 ps.

Early capture clock
-------------------

The clock-tree step split clk_core at its root. The 4 SRAMs and 63 clock
gates hang from the top tree ``clk_core``, and the 1,633 register sinks from
a separate tree ``clk_core_regs`` behind ``delaybuf_47_clk_core``::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 67 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1633 sinks.
   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 48 delay buffers

Launch and capture therefore share only the clock port. The 0.268 ns has
two parts, found by timing the path again with the derates set to 1, as
listed below.

.. table:: Table 3. Clock arrival at slow

   =================================  ==========  ==========  =======================
   Clock pin                          Derated     Nominal     Path
   =================================  ==========  ==========  =======================
   ``c3_error[7]`` (launch)           1.9133 ns   1.8222 ns   14 buffers
   ``frequency_reg[23]`` (capture)    1.6451 ns   1.7317 ns   11 buffers and the gate
   Difference                         0.2682 ns   0.0905 ns
   =================================  ==========  ==========  =======================

The derates (1.05 late, 0.95 early) over about 1.7 ns of clock path that
the two do not share give 0.178 ns, and the common path is too short for any
reconvergence credit. The remaining 0.090 ns is the tree's own balance. The
latency balancer of the clock-tree step adds whole sg13g2_buf_16 stages
(0.10 to 0.17 ns each at slow), works on estimates made before routing and
gave this gate no delay buffer. At slow the mean late arrival of the gated
branches lies between 1.725 ns and 2.065 ns, against 1.881 ns for the
register tree (1.722 ns to 2.172 ns with the scheduled C2 outputs). The
branch of ``g_channel[3].u_gate_context`` is at 1.816 ns, 0.065 ns early,
and ``c3_error[7]`` is 0.032 ns late within the register tree. The skew
schedule placed neither register. Its two groups hold only the SRAM clock
pins and the C2 outputs ``derotated_*`` (skew schedule, section 1), and its
tap moves and added buffers touch only those groups.

Not determined
--------------

The single repair moves that built the chain are not in the log, so why
each buffer looked useful to the repair is inferred from the net and the
numbering and was not reproduced. The slack with the chain disabled comes
from cutting its arcs, not from a rebuilt design. The clock arrivals and the
chain figures come from a timing run on the sign-off parasitics of the slow
corner and are not sign-off results. Port paths were not timed in that run.

Release 1.1 (E8)
================

E8 is the clean build of release 1.1, 2026-12-21: a fresh clone of the code
commit ``4ef19a4`` with an empty build folder, ``make signoff CORES=8
SIGNOFF_FLAGS=--record`` (flow to the filled GDS in 117 minutes, sign-off
86 minutes, then the project's checks), followed on the same build by ``make
release CORES=7``, ``make handoff`` and ``make check-views``. Sign-off
1.6d. Its configuration adds the carrier recurrence's fence, the
global-route repair hook and the buffer chain check to E7's (record "Setup
margin of release 1.1", sections 2, 3, 5 and 6). The RTL is frozen at
``34fb035`` and the synthesized netlist is E7's (same record, section 6).

Recorded sign-off run::

   PASS  slack        39 of 39 items passed, 528 s
   PASS  lvs          10 of 10 items passed, 1602 s
   PASS  power        5 of 5 items passed, 1958 s
   PASS  ir           2 of 2 items passed, 2150 s
   OPEN  drc          3 of 4 items passed, 4925 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (820.00, 550.54) in hssync [open: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hssync (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every check but ``drc`` passed, among them antenna, routing, equiv, bench
(16 of 16), gatesim (22 of 22), mutants, coverage, crossings, clocks and
constrained. The ``drc`` run of 82 minutes includes the kit's extra rules,
which passed; the single extra-rule deck took 78 minutes on one thread.

.. table:: Table 6. Sign-off figures of E7 and E8

   ===========================  ==============  ==============
   Figure                       E7              E8
   ===========================  ==============  ==============
   Setup slack (worst)          +0.045 ns       +0.406 ns
   Hold slack (worst)           +0.034 ns       +0.031 ns
   Power                        48.86 mW        50.61 mW
   Clock power                  17.91 mW        18.47 mW
   Cell area                    760,393 um2     790,674 um2
   Placed cells                 42,454          45,127
   Utilisation with the SRAMs   61.9%           63.6%
   Wire length                  1,748,944 um    1,891,875 um
   Vias                         298,082         315,475
   Static IR drop, VDD          0.069%          0.072%
                                (0.83 mV)       (0.86 mV)
   Static IR drop, VSS          0.062%          0.072%
                                (0.74 mV)       (0.86 mV)
   Timed end points             35,383          35,385
   Excepted end points          14,242          14,246
   RTL bench time               52.7 s          51.8 s
   ===========================  ==============  ==============

Power exceeds E7's by 3.6%, against the bound of 2% (49.84 mW). The clock
network takes 0.56 mW of the 1.75 mW, and the rest follows the added cells
and wire: the fence's timing-driven placement kept more buffers (27,000 um2
at placement), and the global-route repair at 0.30 ns inserted 190 buffers
and upsized 401 cells (record "Setup margin of release 1.1", sections 2 and
5). No power recovery was run after the repair; with 0.16 ns of slack above
the target, downsizing off the critical paths is the way to win it back,
and it is open.

The project's own checks on E8 (``make signoff`` runs them after sign-off):

.. table:: Table 7. Own checks on E8

   ======================  ====================================================
   Check                   Result
   ======================  ====================================================
   Floorplan               pass: 54.3% at the floorplan, 58.1% placed, 1.503:1,
                           12 chains, pins and macros as required
   Clock tree              pass: insertion 2.086 ns (slow), skew 0.474 ns
                           beyond the offsets, offsets within 0.086 ns
   Hold buffers            pass: 226 cells, 0.47% of the cell area
   Setup margin            pass: no end point of func at slow below +0.25 ns
   Four-state              pass: no unknown on the checked outputs
   Scan shift              pass: 12 chains, 128 bits through each unchanged
   Timing with fill        pass: setup +0.247 ns (func, slow), hold +0.031 ns
                           (fast), +52.3 fF on the worst setup path
   ======================  ====================================================

With the fill extracted as grounded metal, which bounds the floating fill
from above, the worst setup end point is ``u_carrier.c3_oldest[9]`` at
+0.247 ns, 3 ps below the release's target of +0.25 ns; sign-off's
extraction holds no fill (integration notes, section 7.1). The target is
met on sign-off's figure, and the bound is recorded here as a shortfall of
the fill-aware figure.

Release run (``make release CORES=7``, after the recorded run)::

   FAIL  drc          3 of 4 items passed, 1895 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (820.00, 550.54) in hssync [open: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL hssync (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

The release run took 38 minutes and fails on TM2.c alone, as expected: a
release allows nothing open, and TopMetal2 is the chip's layer. Its record
check compared 17 figures with the row that the recorded run wrote to
``runs/signoff.csv``, and every other check passed. Nothing else failed in
either run; the miss of release 1.1 is the power bound above, which neither
run judges.

``make handoff`` then wrote the views of E8, and ``make check-views``
passed on them: the LEF's size, 280 signal pins, supply pins on TopMetal1
and obstructions, and at each corner the Liberty's 280 ports and 230
figures within tolerance of the netlist's own timing (largest difference
3.2 ps) and of sign-off (largest 0.147 ns at slow, on the
``eq_sym_valid[0]`` output), and 554 port delays of each stand-alone SDC.
The generated tables of the integration notes were written from
E8. The LEF's outline and pins equal release 1.0.1's: the
LEF of E8 was reduced to its SIZE and the rectangles of every PIN (name,
direction, layer, corners in nm), and E7's database after pin placement,
``3_2_place_iop.odb`` from the second clone of section 6 of the setup margin
record, where the pins are fixed and which the release 1.0.1 LEF was
written from after routing, to its die area and the same fields of every
pin shape. The two lists of 324 lines, sorted, are equal (``diff`` exit 0;
a list with one corner changed gives exit 1). E8's own database after pin
placement and after the ECO gives the same list, so no pin moved in E8's
flow either.

Worst paths of E8
-----------------

The worst setup and hold path of each mode at the slow and fast corners of
the recorded sign-off run of E8 are listed below.

.. table:: Table 8. Worst paths of E8

   =====  ======  ======  ==============================================  =====================================================  =========
   Mode   Check   Corner  Start point                                     End point                                              Slack
   =====  ======  ======  ==============================================  =====================================================  =========
   func   setup   slow    ``u_carrier.derotated_channel[1]``              ``u_correlator.p1_sum_b_i[9]``                         +0.406 ns
   func   setup   fast    port ``eq_corr_chan[0]``                        ``u_eq_port.in_channel[0]``                            +2.132 ns
   shift  setup   slow    ``g_fifo[2].u_fifo.storage[94]`` (clk_sample)   ``u_farrow.f2_slope_q[12]``                            +2.559 ns
   shift  setup   fast    ``g_fifo[2].u_fifo.storage[62]`` (clk_sample)   ``u_farrow.f2_slope_i[12]``                            +6.092 ns
   both   hold    slow    ``u_correlator.slot[2].mid_history[17]``        ``u_correlator.slot[3].mid_history[37]`` (SCD)         +0.185 ns
   both   hold    fast    ``u_carrier.g_channel[0].history_reg[22]``      ``u_carrier.g_channel[3].history_reg[5]`` (SCD)        +0.031 ns
   =====  ======  ======  ==============================================  =====================================================  =========

All registers lie in ``u_engine0``. Each report line is cut to its
increment, arrival time and pin, and left-out lines are marked ``...``.

Setup, func, slow. The launch register is a C2 output, whose clock the skew
schedule delays by three ``skew_buf`` cells. It drives the channel select of
the correlator's first stage (``_36594_/Y``), 336 gate inputs reached through
a tree of 58 buffers, ten of them on this path::

   0.1429    1.8571 ^ clkbuf_leaf_117_clk_core_regs/X (sg13g2_buf_16)
   0.1042    1.9613 ^ skew_buf_9/X (sg13g2_buf_2)
   0.0987    2.0600 ^ skew_buf_19/X (sg13g2_buf_2)
   0.1097    2.1697 ^ skew_buf_29/X (sg13g2_buf_2)
   0.0002    2.1700 ^ u_engine0.u_carrier.derotated_channel[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.3666    2.5365 ^ u_engine0.u_carrier.derotated_channel[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.0972    2.6337 v _36581_/Y (sg13g2_inv_2)
   0.1121    2.7458 ^ _36594_/Y (sg13g2_nor2_2)
   0.1901    2.9359 ^ place10250/X (sg13g2_buf_8)
   0.4484    3.3844 ^ place10249/X (sg13g2_buf_2)
   ...                 place10248 to place10239, 7 buffers driving 8 loads each
   0.4656    6.4851 ^ place10238/X (sg13g2_buf_1)
   0.2138    6.6989 v _44111_/Y (sg13g2_nand2_1)
   ...                 12 cells of the sum
   0.1732    9.0955 ^ _44191_/X (sg13g2_xor2_1)
   0.0003    9.0958 ^ u_engine0.u_correlator.p1_sum_b_i[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   8.3330    8.3330   clock clk_core (rise edge)
   ...                 the same register tree to clkbuf_1_1_2_clk_core_regs, then 8 buffers
   0.0014   10.0137 ^ u_engine0.u_correlator.p1_sum_b_i[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.2500    9.7637   clock uncertainty
   0.0825    9.8462   clock reconvergence pessimism
  -0.3446    9.5016   library setup time
             0.4058   slack (MET)

Launch and capture share the register tree down to
``clkbuf_1_1_2_clk_core_regs`` (0.867 ns), which gives 0.083 ns of
reconvergence credit. The 336-input select and the C2 offset limit it; the
carrier loop's worst end point, ``c3_oldest[9]``, has +0.521 ns.

Setup, func, fast. As in E6, the equalizer input budgeted 5.417 ns outside
the block, then a hold delay cell and the input buffer::

   5.4170    6.2516 v input external delay
   0.2613    6.5146 v hold12487/X (sg13g2_dlygate4sd3_1)
   0.0601    6.5747 v input419/X (sg13g2_buf_1)
   0.0010    6.5757 v u_engine0.u_eq_port.in_channel[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   0.0009    9.0926 ^ u_engine0.u_eq_port.in_channel[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.2500    8.8426   clock uncertainty
  -0.1346    8.7080   library setup time
             2.1324   slack (MET)

Setup, shift, slow. The FIFO read data under the crossing bound of one core
period, through the read multiplexer and the slope adder's carry chain::

   0.5823    0.5823 v u_engine0.g_fifo[2].u_fifo.storage[94]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   ...                 21 cells
   0.1782    5.3917 v _62623_/Y (sg13g2_a21oi_1)
   0.0009    5.3926 v u_engine0.u_farrow.f2_slope_q[12]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   8.3330    8.3330   max_delay
  -0.3812    7.9518   library setup time
             2.5592   slack (MET)

Hold, both modes, fast. A scan hop with no cell between Q and SCD, from the
frequency history of channel 0 to that of channel 3, each behind its own
history clock gate; the capture branch arrives 0.171 ns after the launch::

   0.0916    0.4751 ^ u_engine0.u_carrier.g_channel[0].u_gate_history.u_cell/GCLK (sg13g2_slgcp_1)
   ...                 4 history_clk buffers
   0.0022    0.7050 ^ u_engine0.u_carrier.g_channel[0].history_reg[22]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.1316    0.8366 v u_engine0.u_carrier.g_channel[0].history_reg[22]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.0007    0.8373 v u_engine0.u_carrier.g_channel[3].history_reg[5]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
   0.0981    0.6032 ^ u_engine0.u_carrier.g_channel[3].u_gate_history.u_cell/GCLK (sg13g2_slgcp_1)
   ...                 4 history_clk buffers
   0.0024    0.8756 ^ u_engine0.u_carrier.g_channel[3].history_reg[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.0500    0.9256   clock uncertainty
  -0.0230    0.9026   clock reconvergence pessimism
  -0.0958    0.8068   library hold time
             0.0305   slack (MET)

Hold, both modes, slow. Again a scan hop, between the mid histories of
correlator slots 2 and 3, whose capture branch carries two more delay
buffers of the clock-tree step (+0.185 ns).

Build E9 (not released)
=======================

E9 is a clean build of the code commit ``13c5159``, 2026-12-21, made as the
release procedure asks: a fresh clone with an empty build folder, ``make
signoff CORES=8 SIGNOFF_FLAGS=--record`` (flow to the filled GDS in 115
minutes, sign-off 74 minutes, then the project's checks), followed on the
same build by ``make release CORES=7``. Sign-off 1.6d. It adds to E8's
configuration the clock tree of one trunk with buf_4 and buf_8 buffers and
the clock gates balanced on it (record "Setup margin of release 1.1",
sections 8 and 9). Its netlist, floorplan and placement are E8's. Release
1.1 stays E8 (tag ``v1.1.0``): E9 fails sign-off on a check that E8
passes, and is not released.

Recorded sign-off run::

   FAIL  electrical   13 of 19 items passed, 609 s
           fail fanout/func/slow_1p08V_125C: 6 pins over; worst clkbuf_2_3_1_clk_core/X 14 (at most 8), clkbuf_1_0_2_clk_core/X 11 (at most 8)
           ... the same six pins in func and shift at each of the three corners
           note: antenna diodes count as capacitance, and not as fanout
   PASS  power        5 of 5 items passed, 1210 s
   PASS  ir           2 of 2 items passed, 1467 s
   OPEN  drc          3 of 4 items passed, 4442 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (820.00, 550.54) in hssync [open: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hssync (not signed off): 27 passed; failed: electrical; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them slack, antenna, routing, lvs, equiv,
bench (16 of 16), gatesim (22 of 22), mutants, coverage, crossings, clocks
and constrained; ``drc`` ran the kit's extra rules as well, which passed.
The six outputs over the fanout limit are trunk nets of clk_core that the
clock gates' taps crowd (record "Setup margin of release 1.1", section 9);
their slew and capacitance are within the limits.

.. table:: Table 9. Sign-off figures of E7, E8 and E9

   ===========================  ==============  ==============  ==============
   Figure                       E7              E8              E9
   ===========================  ==============  ==============  ==============
   Setup slack (worst)          +0.045 ns       +0.406 ns       +0.446 ns
   Hold slack (worst)           +0.034 ns       +0.031 ns       +0.061 ns
   Power                        48.86 mW        50.61 mW        42.52 mW
   Clock power                  17.91 mW        18.47 mW        10.61 mW
   Cell area                    760,393 um2     790,674 um2     759,580 um2
   Placed cells                 42,454          45,127          45,012
   Utilisation with the SRAMs   61.9%           63.6%           61.8%
   Wire length                  1,748,944 um    1,891,875 um    1,874,643 um
   Vias                         298,082         315,475         312,562
   Static IR drop, VDD          0.069%          0.072%          0.069%
                                (0.83 mV)       (0.86 mV)       (0.83 mV)
   Static IR drop, VSS          0.062%          0.072%          0.065%
                                (0.74 mV)       (0.86 mV)       (0.79 mV)
   Timed end points             35,383          35,385          35,383
   Excepted end points          14,242          14,246          14,242
   RTL bench time               52.7 s          51.8 s          54 s
   ===========================  ==============  ==============  ==============

Power is 13.0% below E7's, within release 1.1's bound of 2% above it.

.. table:: Table 10. Own checks on E9

   ======================  ====================================================
   Check                   Result
   ======================  ====================================================
   Floorplan               pass: 54.3% at the floorplan, 58.1% placed, 1.503:1,
                           12 chains, pins and macros as required
   Clock tree              pass: insertion 2.015 ns (slow), skew 0.323 ns
                           beyond the offsets, offsets within 0.085 ns
   Hold buffers            pass: 20 cells, 0.04% of the cell area
   Setup margin            pass: no end point of func at slow below +0.25 ns
   Four-state              pass: no unknown on the checked outputs
   Scan shift              pass: 12 chains, 128 bits through each unchanged
   Timing with fill        pass: setup +0.2775 ns (func, slow), hold +0.061 ns
                           (fast), +35.0 fF on the worst setup path
   ======================  ====================================================

The clock check that ran in E9 had no item for the fanout of clock nets; the
item added after it (``clock net fanout``, limit 8, antenna diodes left
out) fails on E9's routed database with the same six nets::

   FAIL  clock net fanout             1894 clock nets, 6 over the limit, widest drives 14 (limit 8) clknet_2_3_1_clk_core

Release run (``make release CORES=7``, after the recorded run, 37 minutes)::

   FAIL  electrical   13 of 19 items passed, 1383 s
           fail fanout/func/slow_1p08V_125C: 6 pins over; worst clkbuf_2_3_1_clk_core/X 14 (at most 8), clkbuf_1_0_2_clk_core/X 11 (at most 8)
           ... the same six pins in func and shift at each corner
   FAIL  drc          3 of 4 items passed, 1613 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (820.00, 550.54) in hssync [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL hssync (not signed off): 28 passed; failed: drc, electrical; not applicable: frozen, rebuilt, levels, faults

The release run fails on TM2.c, as every release of the block does, and on
the fanout of the six trunk nets, which is a miss of E9. Its record check
compared 17 figures with the row that the recorded run wrote to
``runs/signoff.csv``. Release 1.1 therefore stays E8.

``make handoff HANDOFF_RUN=E9`` then wrote E9's views in the build folder,
and ``make check-views`` passed on them (16 items): the LEF's size, 280
signal pins, supply pins on TopMetal1 and obstructions, and at each corner
the Liberty's 280 ports and 230 figures within tolerance of the netlist's
own timing (largest difference 2.8 ps) and of sign-off (largest 0.148 ns
at slow, on the ``eq_sym_valid[0]`` output), and 554 port delays of each
stand-alone SDC. These views are not delivered, and the skew schedule in
them is the document as it stood at ``13c5159``; the integration notes and
the generated tables stay E8's. The LEF's outline and pins equal release
1.0.1's and E8's: E9's LEF reduced to its SIZE and the rectangles of every
PIN, in the way of the E8 comparison above, gives the same 324 sorted
lines.

Worst paths of E9
-----------------

.. table:: Table 11. Worst paths of E9

   =====  ======  ======  ==============================================  =====================================================  =========
   Mode   Check   Corner  Start point                                     End point                                              Slack
   =====  ======  ======  ==============================================  =====================================================  =========
   func   setup   slow    ``u_carrier.derotated_channel[1]``              ``u_correlator.p1_sum_b_i[10]``                        +0.446 ns
   func   setup   fast    port ``eq_corr_valid[0]``                       ``u_eq_port.in_valid``                                 +2.130 ns
   shift  setup   slow    ``g_fifo[2].u_fifo.storage[62]`` (clk_sample)   ``u_farrow.f2_slope_i[12]``                            +2.536 ns
   shift  setup   fast    ``g_fifo[2].u_fifo.storage[62]`` (clk_sample)   ``u_farrow.f2_slope_i[12]``                            +6.051 ns
   both   hold    slow    ``u_timing.g_channel[1].integral_reg[27]``      ``u_timing.integral[27]`` (SCD)                        +0.219 ns
   both   hold    fast    ``u_timing.g_channel[1].integral_reg[27]``      ``u_timing.integral[27]`` (SCD)                        +0.061 ns
   =====  ======  ======  ==============================================  =====================================================  =========

All registers lie in ``u_engine0``. Setup, func, slow: E8's worst path, with
the launch clock on the trunk and two ``skew_buf`` stages of the C2 offset,
and the shared trunk down to ``clkbuf_1_1_2_clk_core``::

   0.1548    0.2455 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
   ...                 4 trunk buffers (sg13g2_buf_8)
   0.1817    0.9889 ^ clkbuf_2_3_1_clk_core/X (sg13g2_buf_8)        14 loads, over the fanout limit
   ...                 5 trunk buffers (sg13g2_buf_8)
   0.1917    1.8668 ^ clkbuf_leaf_125_clk_core/X (sg13g2_buf_4)
   0.1306    1.9974 ^ skew_buf_245/X (sg13g2_buf_2)
   0.1122    2.1095 ^ skew_buf_255/X (sg13g2_buf_2)
   0.3742    2.4840 ^ u_engine0.u_carrier.derotated_channel[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   ...                 the channel select and ten buffers, place10250 to place10238
   0.3607    6.5325 ^ place10238/X (sg13g2_buf_2)
   ...                 14 cells of the sum
   0.0002    9.0468 ^ u_engine0.u_correlator.p1_sum_b_i[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   8.3330    8.3330   clock clk_core (rise edge)
   ...                 the same trunk to clkbuf_1_1_2_clk_core, then 8 buffers
   0.0016    9.9971 ^ u_engine0.u_correlator.p1_sum_b_i[10]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.2500    9.7471   clock uncertainty
   0.0634    9.8104   clock reconvergence pessimism
  -0.3181    9.4923   library setup time
             0.4455   slack (MET)

Hold, both modes, fast: a scan hop with no cell between Q and SCD from a
register behind the timing loop's update gate, whose tap sits on the trunk
after ``clkbuf_1_0_2_clk_core``, to a free register of the same loop; the
capture branch arrives 0.140 ns after the launch::

   0.0689    0.2695 ^ clkbuf_1_0_2_clk_core/X (sg13g2_buf_8)
   0.0726    0.3421 ^ skew_buf_55/X (sg13g2_buf_4)               the gate's tap
   0.0982    0.4403 ^ u_engine0.u_timing.g_channel[1].u_gate_update.u_cell/GCLK (sg13g2_slgcp_1)
   ...                 4 gated_clk buffers
   0.0024    0.6675 ^ u_engine0.u_timing.g_channel[1].integral_reg[27]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.1295    0.7970 v u_engine0.u_timing.g_channel[1].integral_reg[27]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.0005    0.7976 v u_engine0.u_timing.integral[27]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
   ...                 the trunk to clkbuf_1_0_2_clk_core, then 8 buffers
   0.0021    0.8073 ^ u_engine0.u_timing.integral[27]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.0500    0.8573   clock uncertainty
  -0.0284    0.8290   clock reconvergence pessimism
  -0.0920    0.7369   library hold time
             0.0606   slack (MET)
