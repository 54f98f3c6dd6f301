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
loop.

3 D7, detailed route and ECO
============================

Detailed route took 31 minutes (1,828 s of ``detailed_route``, eight
threads) and ended with no violation and 4,009,591 um of wire.

The ECO stage (``make fill LEVEL=hssync8``) first runs the clock ECO. On
D7 it measured a buf_2 stage at 0.113 ns at slow and 0.046 ns at fast and
chose to take out the series stage of three late SRAM leaves and to delay
eight sets of sinks::

   Clock ECO: u_hssync.g_engine1.u_engine1.g_bank\[1\].u_ram.u_sram/A_CLK  slow -0.882 fast -0.363 (targets -1.00 -0.52), late, stage rebalance_buf_2 taken out, 0.081 ns off after
   Clock ECO: u_hssync.u_engine0.g_bank\[0\].u_ram.u_sram/A_CLK            slow -0.916 fast -0.383 (targets -1.00 -0.52), late, stage rebalance_buf_4 taken out, 0.093 ns off after
   Clock ECO: u_hssync.u_engine0.g_bank\[1\].u_ram.u_sram/A_CLK            slow -0.938 fast -0.390 (targets -1.00 -0.52), late, stage rebalance_buf_5 taken out, 0.106 ns off after
   Clock ECO: 8 sets of sinks to delay, 3 stages to take out
   Clock ECO: 14 buf_2 stages added, 3 taken out

Its filler placement then never ended (stopped after 40 minutes, always
inside the instance table's rehash). The script locks every placed cell,
destroys the stages it takes out and then sets the locked list back to
PLACED, the destroyed stages included; that write into freed records
corrupted the instance table. On D7's routed database, outside the flow,
the same sequence hung without the change and placed the 368,439 filler
cells in 2 s with it. A stage now leaves the locked list before it is
destroyed (``7329d1b``). This was the first run of the take-out step
(``3610d3c``) in the flow.

The clock ECO then routed clean, and the ECO repaired setup on its own
extraction from +0.155 to +0.326 ns at slow (two cells resized) and hold
from +0.009 to +0.026 ns (two buffers), and buffered 42 SRAM inputs for
slew, 29 SRAM outputs for load (up to 93.8 fF, against the macro's 64 fF)
and 21 ports. Its sign-off run stopped at the structure check::

   FAIL  structure    4 of 6 items passed, 53 s
           fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco_buf_86)
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[12]

The net of ``scan_out[12]`` also feeds logic and had kept the port's name.
The ECO moved the port to its new buffer's output but left the name on the
old net, so the written netlist took that net for the port itself and the
buffer drove its own input (``assign scan_out[12] = eco_net_86`` beside
``eco_buf_86 (.A(scan_out[12]) ...)``). The layout was right; the netlist
was not. The ECO now renames such a net (``f4cef72``); on D7's database the
renamed net wrote a netlist without the loop. Since ``flow/eco.tcl`` is an
input of both levels' ECO stage, the ECO and fill of E15 were run again at
``f4cef72`` as well.

4 Sign-off of D7 and E15 at f4cef72
===================================

D7's ECO and fill at ``f4cef72`` took 56 and 5 minutes, and gave the same
repair and buffers as the stopped run (setup +0.326 ns and hold +0.026 ns
on the ECO's extraction, 92 buffers). Structure then passed, and the
release run printed ``SIGNOFF PASS hssync8: 30 passed``; the runs, their
output and D7's figures are in the release record, section "Release 2.0
(D7)". E15's ECO and fill, run again at ``f4cef72`` since the ECO stage's
key had changed, gave the same 43 buffers, and its sign-off there printed
``SIGNOFF PASS hssync: 30 passed`` with its record check passed, every
figure equal to the recorded row.

5 E16 and D8 of the A/53 mend
=============================

Commit ``f1f7029`` holds the mend of the timing loop and the pilot stage
(the run record of carrier acquisition, section 7) and ``fcd08ef`` the ring
node's ``sync_bit``. Fresh clones of ``f1f7029`` with empty build folders
built hssync as E16 (four flow threads) and hssync8 as D8 (eight), side by
side with the model's checks.

E16
---

Global route read +0.045 ns at slow, five end points below +0.25 ns (four
of engine 0's Gardner product ``t1_product``, from the C2 output register
``derotated_ontime``, and one of the correlator). After routing the ECO's
extraction read +0.31 ns setup and +0.04 ns hold, and the repair changed no
cell. The flow reached the filled GDS in 110 minutes. Sign-off with
``make signoff CORES=6 SIGNOFF_FLAGS=--record`` (the first run, without
``--record``, was stopped at its start, since a run that compares with
E15's recorded figures is not the build's record)::

   PASS  mutants      2 of 2 items passed, 2632 s
           note: survivor 0 (all): rtl/carrier_loop.v:487: u_engine0.u_carrier.frequency_hi stuck at 0
           note: survivor 13 (all): rtl/hssync.v:83: write_hold stuck at 0 in '~write_hold', in the logic of u_engine0.sample_write_enable
           note: survivor 26 (all): rtl/segment_correlator.v:623: u_engine0.u_correlator.slot[2].early_sum[14] inverted (Yosys's $aldff, pin Q, bit 14 of 15)
           note: survivor 32 (all): rtl/carrier_loop.v:486: u_engine0.u_carrier.pilot_restart stuck at 1 in 'pilot_restart && !tracking_now', in the logic of u_engine0.u_carrier.pilot_stage
   PASS  drc          3 of 3 items passed, 3241 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hssync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Survivors 0 and 32 lie in the new logic. The locked vector sets write
``TIMING_GAIN`` 0x0042, so the restart is off in them, and none of their
channels 0 to 3 drives the frequency integrator to its limit in the pilot
stage, where both mutants would show. The silence set does so on channel 5
only, which hssync does not have. A set for engine 0 that reaches the limit
with the restart on and off is still to be written. The project's checks
(``make signoff-scripts``, run by the same target) passed: floorplan 54.5%,
four-state, fill timing (+0.221 ns setup at slow, +0.040 ns hold at fast),
setup margin (none below +0.25 ns), clock tree (insertion 2.105 ns, skew
0.566 ns beyond the offsets, worst offset miss 0.081 ns), hold buffers
(54 cells, 0.12%) and scan shift through all 12 chains.

D8
--

Synthesis keeps ``write_gray[3]`` and ``read_binary[3]`` in every FIFO and no
``write_binary[3]``, so the crossing allowance of engine 0 FIFO 0's
``write_binary[3]`` was taken out (``210294f``); an entry that matches nothing
fails the crossings check. Global route read +0.183 ns, four end points of
engine 0's Farrow output below +0.25 ns. The clock ECO left -0.03 ns setup
and -0.02 ns hold on its extraction, and the ECO's setup repair stopped
after one pin swap::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_165731_/Y' and net '_083317_' at grid (1983600, 507600): found route to 1 pins, expected 2

Routing the guides again before the repair (``5005570``) gave the same stop,
and so did a repair without pin swaps (``8b4a0a5``, four resizes and no
swap before the stop), so the swap is not the cause either. The net
(``_083317_``: an inverter driving a buffer and an XNOR) is a plain signal
net. Its cause was not found in this work; both changes were taken out
again, and D8 has no ECO, fill or sign-off. D8's function checks at
``f1f7029`` (``--only lock,design,bench,coverage,mutants -j 3``)::

   PASS  bench        14 of 14 items passed, 207 s
   PASS  coverage     3 of 3 items passed, 280 s
   FAIL  mutants      1 of 2 items passed, 1140 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 15 (all): rtl/sync_engine.v:129: u_hssync.g_engine1.u_engine1.u_correlator.seed_timing[0] stuck at 0 in 'seed_kind[1] ? seed_signed : seed_timing_raw', in the logic of u_hssync.g_engine1.u_engine1.u_timing.seed_timing (Yosys's $mux, pin A, bit 0 of 8)

Survivors 0, 4, 28 and 29 are D7's. Survivor 15 is new and equivalent by
reasoning: the multiplexer passes the raw seed only when no timing seed is
applied, and then the raw seed's timing bits are 0 (a carrier seed carries
its angle in bits 23:8, a polarity flip 0x800000) or the seed is not
applied at all. No test can kill it. hssync8's bench run ``edges``
(``22513e4``) puts the segment peaks of both engines at 1, 256, 0 and 831
and slips each channel by one symbol, and it catches survivors 28 and 29::

   PASS  mutants      2 of 2 items passed, 1935 s
           note: survivor 0 (all): rtl/carrier_loop.v:392: u_hssync.u_engine0.u_carrier.c3_large[10] stuck at 0 (Yosys's $aldff, pin Q, bit 10 of 12)
           note: survivor 4 (all): rtl/segment_correlator.v:529: the value after 'if (lock_now) begin' inverted, in the logic of u_hssync.u_engine0.u_correlator.slot[2].timing_pending
           note: survivor 15 (all): rtl/sync_engine.v:129: u_hssync.g_engine1.u_engine1.u_correlator.seed_timing[0] stuck at 0 in 'seed_kind[1] ? seed_signed : seed_timing_raw', in the logic of u_hssync.g_engine1.u_engine1.u_timing.seed_timing (Yosys's $mux, pin A, bit 0 of 8)

That is 27 of 30 (90.0%) in the first sign-off run of D8 below.

6 ECO and sign-off of D8
========================

The stop on RSZ-0074
--------------------

The driver of ``_083317_`` is an inv_1 whose output pin runs on Metal1 from
y 510.91 to 513.48 um, across the GCell boundary at y 511.2 um, and the
XNOR load lies in the driver's lower GCell. The resizer's tree of the
incremental global route started in that GCell and reached one load. The
stop came back at once when the repair was started again on the same
session, after ``global_route -end_incremental`` and
``-start_incremental``, and with the net and its cells set ``dont_touch``,
since the net's parasitics had been invalidated by the first round and were
estimated again in every timing update. The ECO script (``5df1e25``) now
catches RSZ-0074, sets the estimates of changed nets to placement
(``estimate_parasitics -placement``), reads the extracted parasitics of both
corners again for every other net, and repairs again::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_165731_/Y' and net '_083317_' at grid (1983600, 507600): found route to 1 pins, expected 2
   ECO repair: RSZ-0074 on net _083317_, placement estimates from here
   worst slack max 0.11
       final |       0 |      12 |        0 |      0 |     8 |    +0.0% |    0.306 |        0.0 |        0.0 |      0 | u_hssync.u_engine0.u_timing.t1_product\[18\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 5 hold buffers.

On E16 the first repair does not stop, so the script behaves as before
there.

First sign-off of D8
--------------------

With that ECO (94 buffers: 45 SRAM inputs, 31 SRAM outputs, 18 ports) and
the fill, ``make signoff LEVEL=hssync8 SIGNOFF_FLAGS=--record CORES=8`` at
``5df1e25`` failed two checks and was stopped during ``drc``::

   FAIL  electrical   17 of 19 items passed, 502 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_hssync.u_engine0.u_timing.g_channel[1].u_gate_cross.u_cell/GATE 3.45 ns (at most 2.507), _223467_/Y 3.449 ns (at most 2.507)
   FAIL  clocks       20 of 22 items passed, 843 s
           fail slew/func/typ_1p20V_25C: 155.41 ps (at most 150), u_hssync.g_engine1.u_engine1.u_timing.g_channel[3].control_pending_reg[13]$_DFF_PN0_/CLK; 4 of 11369 pins over

Both come from placement. The enables of engine 0's ``u_gate_cross``
clock gates are nor3_1 cells about 680 um from their gates. The clock leaf
of engine 1's ``g_channel[3].u_gate_update`` is a buf_8 at x 1008 um whose
five registers lie at x 490 to 505 um and at x 1460 um; measured on the
sign-off parasitics, the register clock slews at typical are 0.634 of those
at slow. The ECO now gives every signal net over 200 um with a load slower
than 2.0 ns at slow a buf_4 halfway to its farthest load (``be8e9cb``), and
every clock leaf with a register clock pin slower than 0.20 ns at slow a
copy of its leaf buffer at each group of loads more than 150 um from it
(``79abe23``)::

   ECO long  _017426_                                         3.451 ns over 671 um
   ECO long  _017428_                                         2.443 ns over 687 um
   ECO long  _017431_                                         2.522 ns over 688 um
   ECO clock clknet_4_12_0_u_hssync.g_engine1.u_engine1.u_timing.g_channel\[1\].u_gate_update.gated_clk 4 loads at 625 um
   ECO clock clknet_4_13_0_u_hssync.g_engine1.u_engine1.u_timing.g_channel\[2\].u_gate_update.gated_clk 4 loads at 631 um
   ECO clock clknet_4_13_0_u_hssync.g_engine1.u_engine1.u_timing.g_channel\[3\].u_gate_update.gated_clk 4 loads at 629 um
   ECO clock clknet_4_5_0_u_hssync.u_engine0.u_timing.g_channel\[3\].u_gate_update.gated_clk 3 loads at 667 um
   ECO buffers: 101 (45 SRAM inputs, 31 SRAM outputs, 3 long nets, 4 clock leaves, 18 ports)

The first run's other checks passed, among them ``lvs``, ``gatesim``,
``ir``, ``power``, ``slack`` and ``mutants``. The placer's cause, registers
of one gated clock spread across a unit, is left in the flow.

Second ECO round
----------------

The ECO of ``79abe23`` (101 buffers) passed ``electrical`` and ``clocks`` in
sign-off, but the project's setup margin check failed on sign-off's
parasitics::

   setup_margin: worst slack 0.1571, 2 end points below 0.25 ns
     +0.1571  u_hssync.u_engine0.u_timing.t1_product[19]$_DFF_PN0_/D    from u_hssync.u_engine0.u_carrier.derotated_ontime$_DFF_PN0_/Q

The first repair had reached +0.159 ns on global-route estimates before
RSZ-0074; the repair after the fallback, on placement estimates, changed
10 more cells for an estimated +0.306 ns that the routed result did not
keep. On the routed result with sign-off's parasitics a repair with
global-route estimates read +0.312 ns (3 resizes, 9 pin swaps, +0.283 ns
with the old parasitics read again) and met no RSZ-0074. The flow therefore
runs hssync8's ECO twice (``328b822``), the second round on the first
round's routed result and its own extraction::

   worst slack max 0.16
       final |       0 |       3 |        0 |      0 |     9 |    +0.0% |    0.312 |        0.0 |        0.0 |      0 | u_hssync.u_engine0.u_timing.t1_product\[18\]$_DFF_PN0_/D
   ECO buffers: 6 (6 SRAM inputs, 0 SRAM outputs, 0 long nets, 0 clock leaves, 0 ports)

The second round took 20 minutes, of which detailed routing was most.

Sign-off of D8
--------------

``make signoff LEVEL=hssync8 SIGNOFF_FLAGS=--record CORES=8`` at ``328b822``::

   PASS  slack        39 of 39 items passed, 514 s
   PASS  clocks       22 of 22 items passed, 781 s
   PASS  electrical   19 of 19 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 1852 s
   PASS  drc          3 of 3 items passed, 6827 s
   SIGNOFF PASS hssync8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's figures: setup +0.215 ns in func and +2.131 ns in shift at
slow, hold +0.027 ns at fast and +0.096 ns at slow, 90.92 mW (25.04 mW in
the clock network), IR drop 0.088% (1.05 mV), 67,327 logic cells. The
project's checks on the same database:

.. table:: Table 4. The project's checks on D8

   ======================  ======  ====================================================
   Check                   Result  Figures
   ======================  ======  ====================================================
   Floorplan               pass    53.4% at the floorplan, core 1.503:1, 16 chains 13/2/1
   Four-state reset        pass    no unknown control output after reset
   Scan shift              pass    16 chains, 128 bits through each
   Clock tree              pass    insertion 2.325 / 1.045 ns, skew 0.515 ns, worst
                                   offset miss 0.111 ns (SRAM clock, fast)
   Hold buffers            pass    526 cells, 8,589 um2, 0.56%
   Timing with fill        pass    setup +0.139 ns, hold +0.034 ns
   Setup margin            fail    +0.215 ns, 2 end points below +0.25 ns
   ======================  ======  ====================================================

Against the first round the second gained 0.058 ns at the worst end point,
where its repair had estimated 0.155 ns. The path runs from the C2 register
``derotated_ontime``, 0.565 ns late of the product register's clock (the
scheduled +0.25 ns and 0.315 ns of tree skew), through 37 cells that
include the inverter of net ``_083317_``. Neither round buffers or clones
cells, so the last 0.035 ns stays open.

The sign-off run of the first round's result (at ``79abe23``) passed every
check up to ``drc`` and was then ended by the kernel's out-of-memory killer
(10 GB of resident memory), with the second round's sign-off and the
project's timing with fill running beside it; it has no verdict. The fill
timing of the second round's result stopped once on a crash of OpenROAD in
``sta::Path::vertex`` (signal 11) at func and slow, which the script counts
as a failure, and it stopped the same way when run again. The script read
the worst path after a second path search had freed it; since ``1ecf749``
it reads the path first.

7 E17 and D9 of the second A/53 mend
====================================

Both levels were built again from commit ``ca154f0``, the RTL of the block
means in the frequency history and the in-phase sync correlation, in fresh
clones with empty build folders: E17 (hssync) with eight flow threads and D9
(hssync8) with six, side by side.

Skew group of the Gardner product
---------------------------------

D8's two end points below the setup target were engine 0's product
registers ``u_timing.t1_product[18]`` and ``[19]``, launched by the C2
output register ``derotated_ontime`` at its scheduled +0.25 ns and captured
0.31 ns before the mean arrival. E16 had five end points of the same path
below the target at global route. On D8's final database the paths from the
product registers into stage T2 had 2.4 ns of slack (engine 0, worst path
to ``t2_increment[9]``, the flow's extracted parasitics), so
the product registers became a group of the skew schedule at the C2
offset (``timing_t1``, +0.25 ns slow, +0.13 ns fast), and the multiply keeps
its whole period.

.. table:: Table 5. Setup margin at global route, func at slow

   ======  =====================  ===================  ======================
   Build   Commit                 Worst slack          End points below +0.25
   ======  =====================  ===================  ======================
   E16     f1f7029                +0.045 ns            5 (``t1_product``)
   E17     ca154f0                +0.270 ns            0
   E18     010ef39 (Booth)        +0.094 ns            26 (history, ``interp_q``)
   ======  =====================  ===================  ======================

Buffer pile at hssync8's placement
----------------------------------

The first D9 attempt, at ``48ebe86`` (the block means alone), stopped on its
placement chain check::

   FAIL  chains         longest 52 (limit 3), rebuffer25983 to place15508, span 5.2 um, wire 1321.4 um estimated

Setup repair had strung 52 buffers within 5 um in front of engine 0's timing
NCO control registers (``g_channel[*].control_reg[3]``), which then read
-1.07 ns. Placement repair now takes out chains of four or more buffers and
repairs again, up to three rounds (``8049057``). With sizing alone in every
round the NCO's channel select stayed unbuffered and global route read
-0.049 ns with 79 end points below +0.25 ns, all in the timing NCOs'
``position_reg``, so the first two rounds repair with buffering
(``ca154f0``). D9 at ``ca154f0`` left no pile (0 buffers in chains of four
after the first repair), and its placement had no end point below
+0.25 ns.

At global route D9 read +0.142 ns with 38 end points below +0.25 ns (D8:
+0.183 ns, 4 end points): 32 in engine 1's timing loop, from
``t2_increment`` into the integrator and the pending control of channel 0
(stage T3), 5 in engine 0's frequency history sum (``sum_reg``, from
``push_channel`` through the block sum, the history stage's new adder), and
one in engine 0's interpolator. E17's worst at global route was +0.270 ns.

Sign-off of E17
---------------

E17 went from synthesis to the filled GDS in 63 minutes. The routed design
extracted by the flow read +0.47 ns of setup and +0.02 ns of hold, and the
ECO added 25 buffers (10 SRAM inputs, one SRAM output, 14 ports) and one hold
buffer. Sign-off at ``ca154f0`` (``make signoff CORES=8
SIGNOFF_FLAGS=--record``), its last lines as printed::

   PASS  mutants      2 of 2 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 2105 s
   SIGNOFF PASS hssync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst setup path at slow is now engine 0's history sum, from
``push_channel[1]`` through the block sum to ``g_channel[2].sum_reg[19]``
(+0.452 ns). The project's checks on the same database:

.. table:: Table 6. The project's checks on E17

   ======================  ======  ====================================================
   Check                   Result  Figures
   ======================  ======  ====================================================
   Floorplan               fail    utilization 55.1% at the floorplan against 53 +/- 2%
                                   (E16 54.5%); outline, macros, pins, 12 chains 9/2/1,
                                   layers and supplies pass
   Four-state reset        pass    no unknown control output after reset
   Timing with fill        pass    setup +0.282 ns, hold +0.040 ns
   Setup margin            pass    0 end points below +0.25 ns
   Clock tree              pass    insertion 2.139 / 0.903 ns, skew 0.498 ns; offsets
                                   SRAM -1.055 / -0.447, C2 +0.297 / +0.119, T1
                                   +0.223 / +0.095 ns, worst sink 0.115 ns off
   Hold buffers            pass    67 cells, 1,094 um2, 0.14%
   Scan shift              pass    12 chains
   ======================  ======  ====================================================

``make signoff`` stops its script target after the failed floorplan check,
so the clock and scan checks were run by hand on the same final database
with sign-off's parasitics. The utilization rose with the history's block
sums (92 flip-flops with their adders, 44,330 cells after synthesis against
43,553). No run was made to win the 0.1 point back.

D9 after routing
----------------

D9's detailed route and clock ECO finished at ``ca154f0``. On the ECO's own
extraction the routed design read -0.111 ns at slow, 41 end points below
+0.25 ns, 36 of them in engine 1's timing loop::

   -0.1114  u_hssync.g_engine1.u_engine1.u_timing.t2_increment[12]$_DFF_PN0_/D     from u_hssync.g_engine1.u_engine1.u_timing.t1_channel[1]$_DFF_PN0_/Q
   -0.1114  ...t2_increment[12]$_DFF_PN0_/D 1.9533 1.7158 0.3680 0.0350  shared to clkbuf_0_clk_core/X

The path is stage T2's channel select (``t1_channel``, which stays at the
mean arrival) through the per-channel multiplexers into the loop filter
registers, launched 0.237 ns after its capture. The ECO's setup repair then
stopped on RSZ-0074 twice::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_137961_/Y' and net '_056490_' at grid (1083600, 1040400): found route to 1 pins, expected 2
   ECO repair: RSZ-0074 on net _056490_, placement estimates from here
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_137961_/Y' and net '_056490_' at grid (1083600, 1040400): found route to 1 pins, expected 2
   Error: eco.tcl, 72 RSZ-0074

The fallback of ``5df1e25`` estimates the changed nets from placement, but
the resizer still built the tree of the same net from its global route.
The ECO, fill and sign-off of D9 did not run, and no fix of the script or of
the T2 path was tried.

8 E18, and the ECO's RSZ-0074 on D9
===================================

hssync was built again as E18 in a fresh clone with an empty build folder
and eight flow threads, to bring its utilization back inside the floorplan
check, and the ECO script was mended for the RSZ-0074 stops of D9. The RTL
is that of ``ca154f0`` throughout.

Utilization of hssync
---------------------

The synthesis of ``ca154f0`` was run with three settings of its operator
mapping (``SYNTH_OPERATIONS_ARGS``), each to the floorplan in a scratch
build, and two of them to placement:

.. table:: Table 7. Operator mapping of hssync, utilization at the floorplan

   ==============================  ===========  =====================================
   Mapping                         Floorplan    Placement (func, slow, ideal clocks)
   ==============================  ===========  =====================================
   Kogge-Stone adders (the flow's  55.09%       +0.391 ns (E17)
   own), as E17
   Kogge-Stone, no sharing         54.74%       not run
   Kogge-Stone, Booth multipliers  54.52%       +0.342 ns, 0 end points below +0.25 ns
   Brent-Kung, Booth multipliers   53.95%       stopped: placement repair stalled at
                                                -0.50 ns on the history's running sums
   ==============================  ===========  =====================================

The Booth-encoded multipliers with the flow's adders took the synthesized
cells from 961,106 to 951,287 um2 (nand2, xor2 and xnor2 cells fewer), and
placement's repair brought the placed cell area back to E17's (712,473
against 712,067 um2, 59.1% placed). The setting is hssync's alone
(``flow/hssync.mk``, ``010ef39``); hssync8 keeps its synthesis.

Global route and routing
------------------------

E18 read +0.094 ns at global route with 26 end points below +0.25 ns (11 in
the interpolator's ``interp_q``, 12 in the carrier's history, 3 in the
timing NCO) and no overflow. Detailed routing left no violation. The
routed design, extracted as sign-off extracts it, read +0.173 ns: six end
points below the target, all the history's running sums ``sum_reg[18]``
and ``[19]`` of channels 0, 2 and 3, launched by the channel register that
synthesis shares between the correlator's stage 2 and the history
(``u_correlator.p2_channel[0]``) at 1.941 ns and captured at 1.622 ns. By
the clock check's own measure the two leaves lie +0.065 and -0.07 ns from
the registers' mean; the rest is the 5% derate on clock branches that share
only the root buffer (credit 0.026 ns).

RSZ-0074 and the ECO script
---------------------------

The ECO of E18 stopped on RSZ-0074 on net ``_36078_``, as D9's had on
``_056490_``. Marking such a net changed (a pin disconnected and connected
again) and routing it again before the repair let the repair go on, on
D9's database from -0.111 to an estimated +0.286 ns (``010ef39``). Ending
and starting the incremental route for that, however, dropped the
resizer's source of parasitics: it then estimated the nets it changed from
wire loads (EST-0027), and E18's first ECO estimated +0.321 ns. That ECO
was stopped, and with the global-route estimate taken again and the
extracted parasitics read over it (``1eed9a6``) the same repair estimated
+0.107 ns.

The clock ECO that hssync8 runs before its ECO now runs for hssync too
(``488622f``): on E18 it took out the single stage of six C2 leaves that
were late and added one buf_2 stage on eight register leaves 0.15 to
0.19 ns before the mean (the window of ``flow/hssync.mk``). The history's
leaves were not among them, and the extraction after it read +0.18 ns.

Sign-off of E18
---------------

Sign-off at ``488622f`` (``make signoff SIGNOFF_FLAGS=--record``, eight
threads, ``drc`` last at 2,097 s), its last line as printed::

   SIGNOFF PASS hssync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

On sign-off's parasitics the worst setup slack of func at slow is
+0.262 ns, and the setup margin check finds no end point below +0.25 ns.
The ECO had resized five cells and added 49 buffers (18 SRAM inputs, 8 SRAM
outputs, 4 long nets, 19 ports). The project's checks, run by ``make
signoff`` on the same database:

.. table:: Table 8. The project's checks on E18

   ======================  ======  ====================================================
   Check                   Result  Figures
   ======================  ======  ====================================================
   Floorplan               pass    utilization 54.5% at the floorplan (59.1% placed),
                                   core 1.503:1, 12 chains 9/2/1, macros, pins,
                                   layers and supplies
   Four-state reset        pass    no unknown control output after reset
   Timing with fill        pass    setup +0.233 ns, hold +0.039 ns
   Setup margin            pass    0 end points below +0.25 ns
   Clock tree              pass    insertion 2.076 / 0.880 ns, skew 0.437 ns; offsets
                                   SRAM -1.067 / -0.450, C2 +0.248 / +0.098, T1
                                   +0.255 / +0.113 ns, worst sink 0.092 ns off
   Hold buffers            pass    113 cells, 1,845 um2, 0.24%
   Scan shift              pass    12 chains, 128 bits through each
   ======================  ======  ====================================================

E18's flow took 41 minutes from synthesis to the routed GDS (clock tree 8,
global route 8, detailed route 19 minutes); its ECO stage ran three times
as above. ``054e5b9`` changed the ECO script again, for a repair that stops
on a net routed before (below), which E18's round does not meet. The ECO,
fill and recorded sign-off ran again on E18's routed database at
``054e5b9``: the same five resizings and 49 buffers, ``SIGNOFF PASS
hssync: 29 passed``, ``drc`` at 2,206 s, and every recorded figure equal to
the run at ``488622f``; the project's checks passed again with the figures
of Table 8.

D9's ECO
--------

D9's databases up to the clock ECO are those of section 7, built at
``ca154f0``; no input of those stages has changed since. Its ECO ran again
at ``1eed9a6`` and at ``054e5b9`` in the same clone:

.. table:: Table 9. D9's ECO rounds

   =========================  ==================================================================
   Round                      Result
   =========================  ==================================================================
   first, at ``1eed9a6``      RSZ-0074 on ``_056490_`` (engine 1's T2 channel select); with the
                              net routed again the repair went from -0.111 ns to an estimated
                              +0.15 ns, 44 cells resized; the extraction of its result read
                              +0.17 ns, 5 end points below +0.25 ns
   second, at ``1eed9a6``     RSZ-0074 on ``p1_channel[1]``, routed again; then on engine 0's
                              C2 output net ``derotated_ontime``, routed again, and once more
                              on it: the round stopped
   both, at ``054e5b9``       the first as above; the second without setup repair, keeping
                              its input's +0.17 ns
   =========================  ==================================================================

The end points below +0.25 ns after the first round were engine 0's
Gardner product ``t1_product[18]`` (+0.175 ns) and ``[19]`` (+0.232 ns)
from the C2 register ``derotated_ontime``, and engine 1's T2 registers
``t2_proportional[31]``, ``[25]`` and ``t2_increment[15]`` (+0.216 to
+0.227 ns) from ``t1_channel[1]``; each path's clock branches share only the
root buffer. On the second round's input five ways round the stop were
tried by hand and none served:

* the resizer's don't-touch on ``derotated_ontime``, its driver and its
  loads: the repair stopped on the next listed net, and with that net
  routed again it stopped on ``derotated_ontime`` as before;
* placement estimates (``estimate_parasitics -placement`` or the
  estimator's source set to placement) with the incremental global route
  running: the resizer still built the tree from the global route;
* the repair before the incremental global route starts: OpenROAD crashed
  (signal 11) in the global router, in ``addDirtyNet`` from the resizer's
  pin swap, and with pin swaps off in ``getPinGridPositions`` from the
  resizer's tree of a net;
* sizing by the script itself along the 40 worst paths, one drive strength
  at a time, kept where the end point gained: 18 of 233 sizes kept, worst
  slack +0.17 to +0.19 ns;
* a larger buffer at the net's load (``place22841``): it is already
  ``buf_16``, the largest.

``estimate_parasitics -global_routing`` names the nets whose global route
misses a pin (EST-0026); after the first round there were ten, among them
``derotated_ontime`` at ``place22841/A``. Why a new global route misses
that pin was not traced.

The fill followed the ECO of ``054e5b9``. Sign-off there (``make signoff
LEVEL=hssync8 SIGNOFF_FLAGS=--record``, eight threads, ``drc`` last at
6,360 s), its last line as printed::

   SIGNOFF PASS hssync8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst setup path of func at slow is +0.177 ns, hold +0.034 ns at fast,
power 90.60 mW and the IR drop 0.133% (VDD). The project's checks were run
by hand on D9's final database with sign-off's parasitics while the
``drc`` item ran, and ``make signoff``'s own run of them was then stopped:

.. table:: Table 10. The project's checks on D9

   ======================  ======  ====================================================
   Check                   Result  Figures
   ======================  ======  ====================================================
   Floorplan               pass    utilization 53.9% at the floorplan, core 1.503:1,
                                   16 chains 13/2/1, macros, pins, layers, supplies
   Four-state reset        pass    no unknown control output after reset
   Timing with fill        pass    setup +0.016 ns (engine 1, bank 2's SRAM input
                                   ``A_DIN[29]``), hold +0.034 ns
   Setup margin            fail    +0.177 ns, 5 end points below +0.25 ns
   Clock tree              pass    insertion 2.165 / 0.953 ns, skew 0.520 ns; offsets
                                   SRAM -1.042 / -0.438, C2 +0.256 / +0.118, T1
                                   +0.264 / +0.107 ns, worst sink 0.112 ns off
   Hold buffers            pass    549 cells, 8,965 um2, 0.58%
   Scan shift              pass    16 chains, 128 bits through each
   ======================  ======  ====================================================

The remaining paths of D9 were not worked further: the Gardner product's
registers and the T2 registers sit on clock branches that share only the
root buffer with their launching registers, so the 5% derate of the
unshared branches costs about 0.2 ns on each; a clock tree that gives the
C2 and T1 groups, and T1 and T2, a common branch was not tried.

