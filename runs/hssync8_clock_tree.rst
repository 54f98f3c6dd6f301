===================================
Placement and clock tree of hssync8
===================================

Runs D2 and D3, and trials T1 and T2, 2026-12-23. D2 is the first whole
placement of hssync8 (``make place LEVEL=hssync8`` at commit ``16af818``),
D3 the first clock tree stage on it (``make cts LEVEL=hssync8``). T1 and T2
repeat D3's tree and trunk on the same placement outside the flow, up to the
skew schedule, and write their databases for study. The build folders are
not in the repository.

Placement (D2)
==============

The placement holds the outline of run D1 and every floorplan and scan item
of the project's check (``make check-floorplan LEVEL=hssync8``)::

   PASS  utilization            53.3% at the floorplan on the fixed outline, target 53%
   PASS  aspect_ratio           core 2307.4 x 1534.7 um, 1.503:1, target 1.5:1 wider than tall
   PASS  macros_south           4 in MX, 30 um channels, keep-outs, east end
   PASS  macros_north           4 in R0, 30 um channels, keep-outs, east end
   PASS  pin_sides              288 pins on their edges, clock channel 977.3 to 1007.3 um, sink centroid at x = 1149.2 um
   PASS  scan_chains            16 chains, 11352 flops, 13/2/1 by clock, at most 1000 each

Timing at placement, with ideal clocks and placement parasitics, is given
below (``place_func_slow.txt``).

.. table:: Table 1. Placement D2, mode func at slow

   ==================================  ==============================
   Item                                D2
   ==================================  ==============================
   Standard cells                      83,797, 1,398,462 um2
   Utilization with the SRAMs          57.5%
   Worst setup slack                   +0.341 ns, TNS 0
   End points below +0.25 ns           0
   Worst path                          ``u_engine0.slot[1]`` to the timing loop's ``position_reg[25]``
   Buffer chains over three            none
   ==================================  ==============================

The worst paths are the slot counter's fanout into the timing loop of
engine 0 and the C2 outputs of engine 1 into its correlator
(``derotated_channel[0]`` to ``p1_sum_b_q[9]``, +0.414 ns). Each recurrence
fills its square west of the SRAM rows, and each correlator lies along its
SRAM row's pin edge east of it. The east end of the band between the rows
(about 1,850 to 2,310 um) holds only the equalizer port registers and a few
accumulator bank cells. Fifteen of the sixteen ``eq_corr_phase`` registers
and the ring node lie well inside the band, beside the carrier loops and the
configuration registers that they feed.

Clock tree (D3)
===============

The stage stopped in the skew schedule::

   Skew group sram_clock  u_hssync.g_engine1.u_engine1.g_bank\[3\].u_ram.u_sram/A_CLK  1 sinks  slow -0.030 -> -0.688 (target -1.00)  fast -0.023 -> -0.018 (target -0.52)
   Skew group sram_clock  u_hssync.u_engine0.g_bank\[3\].u_ram.u_sram/A_CLK  1 sinks  slow -0.017 -> -0.701 (target -1.00)  fast -0.008 -> -0.030 (target -0.52)
   Error: cts.tcl, 90 skew group carrier_c2: no tap early enough for clknet_5_15__leaf_recurrence_root1_clock

The tree of the builder has its root buffer at the centroid of the clk_core
sinks (1,166, 761 um), fed straight from the clock pin 935 um away, and
twelve buffer stages to the leaves, a buffer every 100 um of its wires.
Trial T1 reads the database before the schedule. Its registers arrive at a
mean of 2.333 ns at slow and the latest at 2.671 ns, against the limit of
2.7 ns. The trunk had moved 323 gated branches up the tree, and every net
above 1.1 ns at slow was full (eight loads, the Liberty limit). Each SRAM
then found room only on the clock port's own net. The tap buffers were
placed at the SRAMs, so that net carried eight wires of up to 2,000 um. The
two east SRAMs of each row stayed late, and the extra load made the whole
tree later. The carrier C2 leaves of engine 1 then lay more than +0.325 ns
late against the mean taken before the taps, and their subtree had no
earlier net.

In T1 itself, before the schedule, every C2 leaf lies between -0.15 and
+0.17 ns of the mean at slow, so the C2 targets need only delay. The SRAMs
are the fault, together with the full upper nets.

Trial T2 builds the tree with a buffer every 200 um. Its register mean is
2.252 ns and its latest register 2.584 ns at slow, 0.09 ns earlier, with
the same full upper nets.

.. table:: Table 2. Clock tree before the skew schedule, at slow

   ============================  ==================  ==================
   Item                          T1 (100 um)         T2 (200 um)
   ============================  ==================  ==================
   Free registers before trunk   2.134 ns            1.965 ns
   Register mean after trunk     2.333 ns            2.252 ns
   Latest register               2.671 ns            2.584 ns
   C2 leaves against the mean    -0.15 to +0.17 ns   -0.11 to +0.14 ns
   ============================  ==================  ==================

Fix
===

Two changes went into the flow (commit ``119844f``), for hssync8 only, by
settings in its level file:

* A buffer every 200 um of the tree's wires (``HSSYNC_CTS_BUFFER_DISTANCE``),
  for the 0.09 ns of T2 at the latest register.
* Each SRAM takes its tap before the trunk is balanced
  (``HSSYNC_EARLY_MACRO_TAPS``), on the lowest net with room that arrives
  0.35 ns ahead of its slow target against the free registers' mean, with
  the tap buffer at that net's driver. The schedule then delays each SRAM
  to its targets at both corners with its series stages, as for hssync.

hssync keeps a buffer every 100 um and takes no early taps, so its clock
tree stage is unchanged (its tree through ``4_cts.odb`` was byte-equal to
E14's with the flow by level). The fast targets of the east SRAMs may not
be reachable together with the slow ones, because their clock runs through
up to 1,000 um of wire, whose delay scales less with the corner than a
cell's. Run D4 will show it.

Clock tree with early SRAM taps (D4)
====================================

Run D4 (commit ``119844f``) rebuilt the placement, equal to D2 in every
figure above, and ran the clock tree stage through its repair. The SRAMs
took their taps on two level-one nets of the tree at 0.75 ns (slow), 0.35 ns
ahead of their target against the free registers' mean of 2.178 ns. The
schedule then met every target within its tolerance, as the lines of the
last SRAM show::

   Early macro tap u_hssync.u_engine0.g_bank[3].u_ram.u_sram/A_CLK  on clknet_1_1_1_clk_core at 0.749 ns (slow)
   Skew group sram_clock  u_hssync.u_engine0.g_bank\[3\].u_ram.u_sram/A_CLK  1 sinks  slow -1.019 -> -1.019 (target -1.00)  fast -0.420 -> -0.420 (target -0.52)

The project's clock tree check on ``4_cts.odb`` (``make check-clocks
LEVEL=hssync8 CHECK_STAGE=4_cts``, placement parasitics) gives the figures
below.

.. table:: Table 3. Clock tree D4, placement parasitics

   ==================================  ======================================  ===========
   Item                                D4                                      Limit
   ==================================  ======================================  ===========
   Insertion, clk_core, slow           latest 2.646 ns, mean 2.311 ns          2.7 ns
   Insertion, clk_core, fast           latest 1.385 ns, mean 1.217 ns          2.7 ns
   Skew beyond offsets, clk_core       0.580 ns slow, 0.302 ns fast            0.6 ns
   Skew, clk_sample and clk_ring       0.098 and 0.075 ns slow                 0.6 ns
   SRAM offsets (8), slow              mean -1.021 ns, worst miss 0.043 ns     0.150 ns
   SRAM offsets (8), fast              mean -0.444 ns, worst miss 0.104 ns     0.150 ns
   C2 offsets (48), slow               mean +0.248 ns, worst miss 0.055 ns     0.150 ns
   C2 offsets (48), fast               mean +0.118 ns, worst miss 0.064 ns     0.150 ns
   Clock gate fanout                   widest 5                                5
   Clock net fanout                    26 nets of 16 loads                     8
   Setup and hold after repair         +0.05 ns margins met, 430 hold buffers  -
   ==================================  ======================================  ===========

Each engine's C2 registers lie within 0.09 ns of the target, engine 0 at a
mean of +0.260 ns and engine 1 at +0.235 ns (slow). The fast SRAM offsets
end about 0.08 ns short of -0.52 ns, because a quarter of each SRAM's clock
path is the wire from its tap, whose delay scales less with the corner.

The clock net fanout fails. All 26 nets are first nets of gated subtrees
(the carrier frequency histories, the correlator's slot clocks, the Farrow
histories), each driving two groups of eight. T1's tree, with a buffer
every 100 um, has none, and T2's, with 200 um, has the same 26. The builder
drops the level that split them when its wires need no repeater. A step of
the tree script (``flow/cts.tcl``, section "Clock net fanout") copies such a net's driver onto its
input net, one copy for each group of eight loads, so that no stage is
added. Run D5 rebuilds the clock tree with it.

Clock tree and global route (D5)
================================

Run D5 (commit ``cb86d07``) rebuilt the clock tree with the driver copies
and went on to global route (``make grt LEVEL=hssync8``). The tree step
added 26 copies and left no clock net over eight loads. Global route ended
with no overflow::

   Metal2          250962        129187           51.48%             0 /  0 /  0
   Metal3          464338        219825           47.34%             0 /  0 /  0
   Metal4          614156         86816           14.14%             0 /  0 /  0
   Metal5          756453        116992           15.47%             0 /  0 /  0
   Total          2085909        552820           26.50%             0 /  0 /  0

The setup margin count at global route (``grt_margin.txt``) gives a worst
slack of +0.193 ns in func at slow, with nine end points below the +0.25 ns
target, all in engine 0's timing loop (``integral[6]`` to
``g_channel[0].control_pending_reg[19]``). The tree step inserted 459 hold
buffers and global route 133 more.

The project's clock tree check was run on both databases. Its figures are
listed below, with skew counted beyond the scheduled offsets.

.. table:: Table 4. Clock tree D5

   ==================================  ===========================  ===========================  ===========
   Item                                4_cts (placement estimate)   5_1_grt (global route)       Limit
   ==================================  ===========================  ===========================  ===========
   Insertion, clk_core, slow           latest 2.694 ns              latest 2.644 ns              2.7 ns
   Skew, clk_core, slow                0.629 ns (fail)              0.670 ns (fail)              0.6 ns
   Skew, clk_core, fast                0.378 ns                     0.314 ns                     0.6 ns
   SRAM offsets, slow                  mean -1.026, miss 0.047 ns   mean -1.105, miss 0.198 ns   0.150 ns
   SRAM offsets, fast                  mean -0.446, miss 0.100 ns   mean -0.491, miss 0.112 ns   0.150 ns
   C2 offsets, slow                    mean +0.246, miss 0.069 ns   mean +0.263, miss 0.076 ns   0.150 ns
   C2 offsets, fast                    mean +0.119, miss 0.063 ns   mean +0.122, miss 0.043 ns   0.150 ns
   Clock net fanout                    widest 8                     widest 8                     8
   ==================================  ===========================  ===========================  ===========

Two targets of the clock are open at D5, and detailed routing was not
started:

* Skew at slow is 0.670 ns at global route. The latest sink is a carrier
  frequency history register of engine 0 (``g_channel[2].frequency_reg``,
  behind a recurrence gate clone), +0.364 ns from the registers' mean of
  2.281 ns, the earliest beyond the offsets a correlator position register
  of engine 1 behind its slot's control gate, -0.306 ns from it. (The
  check's "earliest 1.083 ns" is the earliest clock pin of all, an SRAM,
  before its scheduled offset is taken off.) The driver copies add load to
  their input nets, which moved the latest registers 0.05 ns later than in
  D4.
* The SRAMs sit 0.08 ns earlier at slow on global-route parasitics than on
  the placement estimate that the schedule builds with, and the worst one
  misses its slow target by 0.198 ns. hssync's schedule met its SRAM
  targets routed with the same bias (release record, E14), because its
  taps hang lower in the tree.

The next clock tree run aims the SRAMs' slow target 0.08 ns later at the
placement estimate, takes the earliest registers off the tap nets that they
share with the SRAMs, and keeps the latest gated branches inside the
0.6 ns window.

Clock sinks of D5 by branch
===========================

Every clk_core sink of D5 was measured on both databases, with the
arrival method of the project's check (rising arrival midway between early
and late, less its scheduled target, against the mean of the unscheduled
registers). On the placement estimate the registers spread over 0.629 ns
(-0.251 to +0.378 ns), on global routes over 0.670 ns (-0.306 to
+0.364 ns). The branches move against each other between the two by up to
0.2 ns, which a tree balanced on the placement estimate cannot foresee:

.. table:: Table 5. Branch means against the registers' mean at slow, D5

   ==================================================  ===========  ===========
   Branch (registers)                                  4_cts        5_1_grt
   ==================================================  ===========  ===========
   Engine 1 correlator slot control gates (288)        -0.029 ns    -0.227 ns
   Engine 0 Farrow history gates (240)                 +0.303 ns    +0.152 ns
   Engine 0 carrier recurrence clones (512)            +0.160 ns    +0.169 ns
   Engine 1 carrier recurrence clones (512)            +0.107 ns    +0.122 ns
   Engine 1 timing sample gates (80)                   +0.031 ns    +0.106 ns
   Engine 0 carrier history gates (636)                -0.023 ns    -0.087 ns
   ==================================================  ===========  ===========

The latest registers on global routes are engine 0's carrier recurrence
clones (up to +0.364 ns), the earliest engine 1's correlator control
registers (down to -0.306 ns). The SRAMs move by -0.02 to -0.16 ns at slow
(banks 1 and 3 of engine 1 and bank 1 of engine 0 most), each by the wire
from its early tap.

Clock rebalance on global routes (D6)
=====================================

Run D6 (commits ``df871b6`` to ``aa5b47c``) keeps D5's clock tree stage
(rebuilt from unchanged inputs after its database was removed, with D5's
schedule results to the last digit) and adds a step to the hook after global routing, for hssync8
only (``flow/clock_rebalance.tcl``, set in ``flow/hssync8.mk``). The step
measures every clk_core sink on global-route parasitics and, in rounds
each followed by an incremental global route, holds the SRAMs and the C2
leaves to their targets at both corners with series buf_2 stages, delays
each register leaf whose earliest register lies more than 0.25 ns before
the registers' mean at slow, and gives the buffer of the largest stage
delay on the path of each leaf more than 0.25 ns late the next drive
strength; each edit is judged in the next round and undone if it did not
help. hssync's stage keys are unchanged.

Two trials went before it on the same tree, both stopped after the step:

* Trial 1 delayed the early leaves only. The registers' spread fell from
  0.670 to 0.591 ns (-0.228 to +0.363 ns), the SRAMs came within 0.10 ns
  at slow, and the late side was unchanged: the latest registers, engine
  0's carrier recurrence clones, have no series stage above them that
  could go. The timing repair then stopped (EST-0104): the estimator kept
  the edited nets as changed, which only a placement estimate clears.
* Trial 2 gave the late leaves' own buffers the next drive strength. The
  latest register moved by 0.014 ns (spread 0.603 ns): the larger buffer
  loads the weak clock gate clone above it, which then slows down.

The path of the latest register showed where the time goes (slow, global
route): the recurrence root's trunk tap, a buf_4 driving five loads over
about 200 um, takes 0.273 ns, each buf_8 level of the subtree about
0.22 ns, the gate clone 0.177 ns and the buf_4 below it 0.206 ns. D6
enlarges the buffer of the largest stage delay on the path, where every
register below it can come 0.08 ns earlier inside the window:

   Clock rebalance before: registers at slow -0.305 to +0.365 ns of their mean 2.280 ns, spread 0.670 ns
   Clock rebalance round 0: 50 stages added, 1 taken out, 41 leaf buffers enlarged, 0 trials undone
   Clock rebalance round 1: 14 stages added, 0 taken out, 1 leaf buffers enlarged, 5 trials undone
   Clock rebalance round 2: 3 stages added, 0 taken out, 0 leaf buffers enlarged, 3 trials undone
   Clock rebalance after: registers at slow -0.241 to +0.209 ns of their mean 2.246 ns, spread 0.450 ns

The global route stage took 35.5 minutes with the step and its repair,
with no overflow. The setup margin count (``grt_margin.txt``) gives a worst
slack of +0.228 ns in func at slow, with seven end points below the
+0.25 ns target, all in engine 0's timing loop (``t2_proportional[1]`` to
``control_pending_reg``), against +0.193 ns and nine in D5. The repair
inserted 128 hold buffers at global route.

The project's clock check on D6's global route (``make check-clocks
LEVEL=hssync8``) gives:

.. table:: Table 6. Clock tree D6 at global route, against D5

   ==================================  ===========================  ===========================  ===========
   Item                                D5, 5_1_grt                  D6, 5_1_grt                  Limit
   ==================================  ===========================  ===========================  ===========
   Insertion, clk_core, slow           latest 2.644 ns              latest 2.540 ns              2.7 ns
   Skew, clk_core, slow                0.670 ns (fail)              0.461 ns                     0.6 ns
   Skew, clk_core, fast                0.314 ns                     0.225 ns                     0.6 ns
   SRAM offsets, slow                  mean -1.105, miss 0.198 ns   mean -1.021, miss 0.057 ns   0.150 ns
   SRAM offsets, fast                  mean -0.491, miss 0.112 ns   mean -0.452, miss 0.125 ns   0.150 ns
   C2 offsets, slow                    mean +0.263, miss 0.076 ns   mean +0.247, miss 0.196 ns   0.150 ns
   C2 offsets, fast                    mean +0.122, miss 0.043 ns   mean +0.117, miss 0.082 ns   0.150 ns
   Clock net fanout                    widest 8                     widest 8                     8
   ==================================  ===========================  ===========================  ===========

One C2 register of engine 0 (``derotated_q[6]``, alone on its leaf) ended
0.196 ns early at slow: the step enlarged the recurrence subtree's trunk
tap in its first round, which moved all of engine 0's recurrence earlier;
the C2 stage that the second round added was judged in the third together
with a further enlargement, found no better and taken out, and the leaf was
then barred from other trials. This is a weakness of the step (a trial is
judged against moves made beside it in the same round), listed here; the
step itself was kept, since a new global route would have meant a new
detailed route. The offset is mended after routing by the clock ECO
(``flow/clock_eco.tcl``, commit ``3f38ab7``), which delays SRAM pins, C2
leaves and early register leaves by series buf_2 stages on extracted
parasitics before the ECO of every level. Its first run, on hssync's routed
E14 database with a window of 0.15 ns to make it act, added 29 stages on 23
leaves and routed them with no violation and no antenna; with the 0.25 ns
window of hssync8 it found nothing to delay on hssync.

Detailed routing of D6 (``make route LEVEL=hssync8``) took 80 minutes, 60 of
them its first pass, and ended with no violation.

Clock ECO and ECO of D6
=======================

``make eco LEVEL=hssync8`` ran the final report of the routed design, then
the clock ECO of commit ``3f38ab7`` on parasitics extracted as for the ECO
(``flow/eco_extract.tcl``). It measured a buf_2 stage at 0.110 ns at slow
and 0.046 ns at fast (median of the schedule's 77 single-load stages) and
delayed five C2 leaves, ``derotated_q[6]`` of engine 0 by two stages::

   Clock ECO: skew_net_1276   slow +0.063 fast +0.052 (targets +0.25 +0.13), 2 stages, 0.033 ns off after
   Clock ECO: 5 sets of sinks to delay
   Clock ECO: 6 buf_2 stages added

The project's clock check on the clock ECO's database, with the ECO's
extraction of it (``make check-clocks LEVEL=hssync8
CHECK_DB=.../eco/6_0_clock.odb CHECK_SPEF_SLOW=.../eco_slow.spef
CHECK_SPEF_FAST=.../eco_fast.spef``), gives:

.. table:: Table 7. Clock tree D6 after the clock ECO, ECO extraction

   ==================================  ======================================  ===========
   Item                                D6, 6_0_clock                           Limit
   ==================================  ======================================  ===========
   Insertion, clk_core, slow           latest 2.272 ns, mean 1.991 ns          2.7 ns
   Skew, clk_core, slow / fast         0.502 / 0.246 ns                        0.6 ns
   SRAM offsets, slow                  mean -0.981 ns, worst miss +0.121 ns    0.150 ns
   SRAM offsets, fast                  mean -0.414 ns, worst miss +0.153 ns    0.150 ns (fail)
   C2 offsets, slow                    mean +0.234 ns, worst miss -0.056 ns    0.150 ns
   C2 offsets, fast                    mean +0.115 ns, worst miss -0.039 ns    0.150 ns
   clk_sample, clk_ring skew, slow     0.054, 0.057 ns                         0.6 ns
   ==================================  ======================================  ===========

The C2 offsets are mended. Bank 1 of each engine now lies late at both
corners (engine 1: -0.879 ns at slow, -0.367 ns at fast), 0.153 ns off at
fast: the stage that the rebalance added to it at global route, where it
lay 0.19 ns early, is more than the extracted wires need, since global
routes read these long SRAM clock wires slower than the extraction does.
The clock ECO delayed only, so it left them. Commit ``3610d3c`` lets it take
out the series stage that drives a late macro or leaf alone where that
brings it nearer its targets. Its trial on this database, outside the flow,
chose to take out the rebalance stage of both bank 1 SRAMs (0.081 and
0.079 ns off their targets after, by the stages' own delays) and to add one
stage to a C2 leaf, then stopped: the new stage's name was already taken by
the first clock ECO's stages in that database, which the flow never gives
it. Commit ``9ee5b21`` keeps new names unique, and the trial, started again,
took out both stages and added one (``1 buf_2 stages added, 2 taken out``);
its routing was still running when this record was written. The ECO stage
of hssync8 is to be run again with it.

The ECO of every level then repaired setup on the clock ECO's database
(+0.08 ns before, at slow on the ECO's extraction, +0.36 ns after; hold
+0.01 ns before, +0.03 ns after, with 5 cells added or resized) and added
35 SRAM pin buffers and 18 port buffers.

The whole ``make eco LEVEL=hssync8`` (final report of the routed design,
clock ECO, extraction, ECO, report and GDS) took 106 minutes and ended
without error and with no buffer chain over the limit. Its database holds
the first clock ECO, so it is not the one to sign off.

Fresh build of the D6 flow
==========================

A fresh clone of ``b438b4b`` with an empty build folder ran ``make grt
LEVEL=hssync8`` beside the ECO of D6 (stage times: synthesis 2.2 min,
floorplan 2.5 min, placement 16 min, clock tree 35.4 min, global route with
the rebalance 34.0 min). Its ``3_place.odb`` and ``4_cts.odb`` are equal to
D6's byte for byte, its route guides are equal, and its setup margin report
at global route and its rebalance lines are the same, so D6's flow
reproduces from committed files through global route. The synthesized
netlists differ only in the source attributes, which hold the clone's path.
The second ECO of D6, with the clock ECO of ``9ee5b21``, took out both late
SRAM stages (bank 1 of each engine, 0.085 and 0.083 ns off after) and added
six C2 stages, and was still running its ECO when this record was written.
