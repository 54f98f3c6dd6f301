===============================================
Setup margin of release 1.1 (G1 to G7, E8)
===============================================

Release 1.0.1 (build E7) met setup in func at slow by +0.045 ns, and its
release record traced the figure to a buffer chain from the global-route
repair, a 609 um hop that closes the carrier recurrence, and a capture clock
0.268 ns early behind a clock gate. Release 1.1 sets a target of +0.25 ns on
the same constraints (1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty). Runs G1 to
G7 (2026-12-21) tried the fixes from E7's synthesis, which they reuse, and
were judged at placement and at global route. E8 is the clean build of the
release (section 6).

Every slack below is func at the slow corner from
``scripts/setup_margin.tcl``, which counts the end points below +0.25 ns and
the total slack they miss it by: with ideal clocks on placement parasitics
at placement, with the built tree on placement parasitics after the clock
tree, on the stage's own guides at global route (``read_guides``,
``estimate_parasitics -global_routing``) and on sign-off's SPEF at the end.
The flow's own figures (``report_worst_slack`` in the stage logs) use the
flow's constraints at both corners and differ from these.

1 Starting point (E7)
=====================

.. table:: Table 1. E7 by stage

   ============  ==========  ==========  ==========  ================================
   Stage         WNS (ns)    Below 0.25  Short of    Worst end point
                             (count)     0.25 (ns)
   ============  ==========  ==========  ==========  ================================
   Placement     +0.296      0           0           timing loop ``position_reg``
   Clock tree    +0.061      154         10.08       timing loop ``position_reg``
   Global route  +0.087      155         8.52        timing loop ``integral_reg``
   Sign-off      +0.045      91          8.78        carrier ``frequency_reg[23]``
   ============  ==========  ==========  ==========  ================================

At sign-off all 91 end points below the target are carrier frequency
registers, launched by ``c3_error`` through the rebuffer chain. After the
clock tree the timing loop's gated registers (``integral_reg``,
``control_pending_reg``, ``position_reg``) are captured 0.3 ns before their
launch registers, and they are the worst at global route.

2 Carrier recurrence (G1 to G3)
===============================

The recurrence is C1 (phase lookup), C2 (complex multiply and the
``derotated_*`` outputs), C3 (slicer and phase error) and C4 (the loop
filter with the per-channel phase, frequency, lock, loss, level and error
history registers), 1,005 registers in all (``flow/recurrence.tcl``). The
frequency history, its sums and settle counts, and ``c3_oldest`` and
``c3_settle``, which only return to them through ``push_oldest`` and
``push_settle``, stay outside. Table 2 of the release record gives the
neighbours: the C3 error's 66 fan-in registers are all C2 outputs, whose
1,463 correlator loads lie between the SRAM rows, and the frequency register
is pulled west by the 544 history registers behind ``push_entry``. The
recurrence's own fan-in outside it is small (24 Farrow output registers, the
configuration registers and the timing loop's correction), so it belongs in
one region at the west mouth of the SRAM channel, where the C2 outputs meet
the correlator and the Farrow lies south-west.

``flow/fence.tcl`` (the global placement hook) puts the registers and
every gate of their fan-in cones (9,849 cells, 145,696 um2) in an exclusive
region, a square at half density with its east edge at x = 1000 um, the
west end of the SRAM rows, centred between them (y = 550 um):
460 to 1000 um by 280 to 820 um. ``flow/global_place_done.tcl`` removes it
after global placement, so that repair and clock buffers, which join no
group, are legalized freely.

* G1 gave the region four more boxes over the SRAMs, since global placement
  first diverged (GPL-0305, a target density of -1.86). The region placer
  takes the region's bounding box as its area and blocks no site inside it,
  so the recurrence spread over the SRAM channel (x = 491 to 1278 um) and
  left the west part of the region empty. Placement read -0.497 ns; the run
  was stopped in the clock tree.
* The divergence has another cause: the region placer counts every
  placement blockage of the core against the region (356,638 um2 of SRAM
  keep-outs against a 267,763 um2 region). The keep-outs are therefore
  lifted for global placement, where the SRAMs still block their own sites,
  and put back before legalization.
* With that, the first timing-driven round, at the stock overflow of 64%,
  stopped in the resizer (``RSZ-2008 buffering pin _40604_/Y: wire step
  options empty``, a 332-load channel select whose fenced pins were still
  stacked). G2 takes the rounds at 45% and 20%
  (``-timing_driven_net_reweight_overflow {45 20}``), G3 at 30% and 20%.

.. table:: Table 2. Placement of the recurrence

   =======  ==============================  ===========  ============  =========  ==========  ==========
   Run      Recurrence registers (um)       Longest      Placement     Global     Below 0.25  Short of
                                            connection   WNS (ns)      route      at global   0.25 (ns)
                                            (um)                       WNS (ns)   route
   =======  ==============================  ===========  ============  =========  ==========  ==========
   E7       243 to 1382 by 285 to 917       1,222        +0.296        +0.087     155         8.52
   G2       465 to 994 by 282 to 815        842          +0.351        +0.163     16          0.61
   G3       -                               877          +0.316        -0.006     183         13.52
   =======  ==============================  ===========  ============  =========  ==========  ==========

G2 was kept. Its recurrence is one square, and at global route no carrier
register is below the target. The remaining misses are the Farrow output
registers, which follow C1 into the fence and leave 180 um between them and
the Farrow's last stage, and the timing loop's gated registers. The longest
connection of the recurrence is now inside the square, from ``c3_error`` to
the frequency registers at its far corner (842 um at placement, against
1,222 um from ``derotated_channel`` to ``c3_sum`` in E7). G3, with the same
fence, came out worse, which shows how much of G2's gain is the placer's own
spread. The timing loop's east piece (``last_mid_reg`` and
``last_ontime_reg``, 80 registers) follows the C2 outputs that load it
(11 fan-in registers, ``derotated_i``) and feeds the 20 ``t1_product``
registers through the T1 multiplier; in E7 it stood at (1335, 513) um,
beside the equalizer port, 800 um from ``t1_product``, and in G2 it lies at
the fence's east edge. The correlator stays between the SRAM rows, beside
the accumulator banks that it feeds and the C2 outputs that feed it.
Counts come from ``scripts/register_neighbours.tcl``.

The fence costs cells: the timing-driven round of global placement kept
27,000 um2 more buffers than E7's (cell area 695,062 um2 against 668,019 um2
at placement), and the global-route wire grew from 2.52 to 2.71 m.

3 Buffer chains
===============

The chain of E7 (``rebuffer17018`` to ``rebuffer17028``) was rebuilt by
running the platform's global-route repair on E7's clock-tree database with
the resizer's debug output. The move is the rebuffer move on the two-load
net of ``_54063_``, repeated once a pass while the repair is stalled::

   LEGACY* Phase: Allowing decreasing slack for 1/50 passes
   rebuffer]   load _54111_/A1 (399.60, 788.40) cap 0.003 slack 0.986
   rebuffer]   load _54067_/B (399.60, 781.20) cap 0.003 slack -0.333
   rebuffer] option 1: 1 buffers 7.26 area slack -0.310 cap 0.009
   rebuffer] insert rebuffer17026 (sg13g2_buf_1) -> 1 loads
   LEGACY* Phase: Worsened after changes: WNS (-0.318 -> -0.348)

Its Steiner estimate gains 5 ps by hiding the side load (+0.99 ns of slack)
behind a buf_1, and on the next pass the new buffer is the side load. While
the repair allows worse slack for up to 50 passes it keeps each such move,
and a later move that improves the total at equal worst slack keeps them
all. The net is 22 um across (36 um of global route, 5.3 fF of wire). The
eleven buffers were stacked at one point and legalized 1.9 um apart.

``flow/grt_repair.tcl`` now does the global-route repair in the project's
hook (``SKIP_INCREMENTAL_REPAIR = 1``): repair_design, setup repair, then
every chain of four or more buffers is taken out in the database inside an
incremental route (``remove_buffers`` merged the chain's routes into the
surviving net, 367 um for a 17 um connection) and setup is repaired again by
sizing alone, which cannot grow a chain. Antenna repair follows the new
buffers (``SKIP_ANTENNA_REPAIR = 1``, since the router's jumpers stop a later
repair_design with EST-0104). The ECO's setup repair also sizes only.

``scripts/buffer_chains.tcl`` runs after placement, the clock tree, global
route, routing and the ECO, writes ``buffer_chains_<stage>.txt`` beside the
stage reports, and fails the stage on a chain longer than three buffers
(inverter pairs count as one). A repeater pays only every 150 um or more
here (buf_4 at slow, 1.1 kohm and 3.5 fF, on 2.07 ohm and 0.173 fF a um), so
four in a line would span 600 um, over a third of the die; E7's repeater
lines had at most two buffers (up to 360 um), and its only longer chains
were piles 1.9 um apart. On E7's ``5_1_grt.odb`` it reports::

   FAIL  chains         longest 11 (limit 3), rebuffer17028 to rebuffer17018, span 16.8 um, wire 109.1 um estimated

and ``tests/cases/buffer_chains_long_chain.sh`` stacks eight buffers on a
two-pin net of a copy and sees the check fail, and fail again on a missing
database. G2 with the platform's repair still had a six-buffer pile at
(1036, 486) um; G5 and G6 with the hook have none longer than three.

4 Clock trunk (G4, G7)
======================

The clock-tree step builds a macro tree for the SRAMs and the 63 clock gates
and a register tree behind ``delaybuf_47_clk_core``, so a path from a
register to a gated register shares only the clock port.
``flow/clock_trunk.tcl`` (tried in G4 and G7, not kept) moved every clock
gate onto the register tree: each gate got an ``sg13g2_buf_4`` tap on the
register-tree net whose arrival best fits the delay still to add (plus
0.05 ns a 100 um of wire, at most four to eight loads a net), the emptied
macro-tree buffers were pruned, and each branch was then delayed one
``buf_2`` or ``buf_1`` at a time toward the mean register arrival. The SRAMs
stayed on their own tree with the schedule's taps, since on E7's placement
the moved SRAMs missed the schedule by 171 ps at global route.

On E7's placement the top ten setup paths came to share 0.68 to 1.08 ns of
clock path (0.07 to 0.11 ns of reconvergence credit, against none), but the
worst slack did not improve (+0.046 ns against +0.061 ns after the tree),
because the gated branches were balanced only to within 0.12 ns of the
register mean, and 43 branches were still more than 30 ps off after the last
tap round. On G2's placement (G4) the gated branches ended up to 0.28 ns
from their target, hold repair added 368 buffers instead of 195, and global
route read +0.025 ns with 141 end points below the target, against +0.163 ns
and 16 for G5, the same placement and global-route repair without it.

5 Repair margin (G5 to G7)
==========================

G5 is G2 with the global-route hook at the flow's setup margin of 0.05 ns
and G6 the same with 0.30 ns, the target with 0.05 ns for the difference to
sign-off's extraction. G7 is G4 (with the trunk) at 0.30 ns.

.. table:: Table 3. Global route of G4 to G7 (func, slow)

   ====  =====  =====  ==========  ==========  ==========  ===========  ==========  =======
   Run   Trunk  Margin WNS (ns)    Below 0.25  Short of    Cell area    Longest     Over-
                (ns)               (count)     0.25 (ns)   (um2)        chain       flow
   ====  =====  =====  ==========  ==========  ==========  ===========  ==========  =======
   E7    no     0.05   +0.087      155         8.52        759,994      11          0
   G4    yes    0.05   +0.025      141         11.97       791,247      -           0
   G5    no     0.05   +0.163      16          0.61        788,612      3           0
   G6    no     0.30   >= +0.25    0           0           790,361      3           0
   G7    yes    0.30   -           -           -           -            -           -
   ====  =====  =====  ==========  ==========  ==========  ===========  ==========  =======

G7 was stopped in its setup repair, where the flow's own worst slack had
stalled at +0.094 ns for 60 passes (G6's repair reached +0.147 ns before the
chains came out and +0.251 ns after). G6 meets the target at global route. Its setup repair inserted 190 buffers
and resized 401 cells, took out 43 buffers in chains and resized 14 more,
and its clock tree passes the project's checks there: insertion 2.299 ns,
0.467 ns of skew beyond the schedule, SRAM clock pins 1.024 ns early and C2
outputs 0.256 ns late at slow (worst misses 38 ps and 80 ps), and hold
buffers 0.47% of the cell area.
