=========================================================
Setup margin of release 1.1 (G1 to G7, E8, H1 to H3, E9)
=========================================================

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
beside the equalizer port, 800 um from ``t1_product``. The fence moves its
fan-in, not the piece itself (section 6 gives E8's positions). The
correlator stays between the SRAM rows, beside the accumulator banks that
it feeds and the C2 outputs that feed it. Counts come from
``scripts/register_neighbours.tcl``.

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

   ====  =====  ======  ==========  ==========  ==========  ===========  ==========  =======
   Run   Trunk  Margin  WNS (ns)    Below 0.25  Short of    Cell area    Longest     Over-
                (ns)                (count)     0.25 (ns)   (um2)        chain       flow
   ====  =====  ======  ==========  ==========  ==========  ===========  ==========  =======
   E7    no     0.05    +0.087      155         8.52        759,994      11          0
   G4    yes    0.05    +0.025      141         11.97       791,247      -           0
   G5    no     0.05    +0.163      16          0.61        788,612      3           0
   G6    no     0.30    +0.374      0           0           790,361      3           0
   G7    yes    0.30    -           -           -           -            -           -
   ====  =====  ======  ==========  ==========  ==========  ===========  ==========  =======

G6's worst slack was read on E8's global-route database, which is built
from G6's configuration (section 6); G6's own report, at the target of
+0.25 ns, found no end point below it. G7 was stopped in its setup repair,
where the flow's own worst slack had
stalled at +0.094 ns for 60 passes (G6's repair reached +0.147 ns before the
chains came out and +0.251 ns after). G6 meets the target at global route. Its setup repair inserted 190 buffers
and resized 401 cells, took out 43 buffers in chains and resized 14 more,
and its clock tree passes the project's checks there: insertion 2.299 ns,
0.467 ns of skew beyond the schedule, SRAM clock pins 1.024 ns early and C2
outputs 0.256 ns late at slow (worst misses 38 ps and 80 ps), and hold
buffers 0.47% of the cell area.

6 Release build (E8)
====================

E8 is the clean build of release 1.1, 2026-12-21: a fresh clone of
``4ef19a4`` with an empty build folder, ``make signoff CORES=8
SIGNOFF_FLAGS=--record`` (flow to the filled GDS in 117 minutes at eight
threads, then sign-off and the project's checks). Its configuration is
G6's: the fence of section 2, the global-route hook at 0.30 ns of section 5
and the chain check of section 3, without the clock trunk.

The synthesized netlist is E7's. E7's synthesis and floorplan were run
again from its release commit in a second clone, and the two netlists
``1_2_yosys.v`` were compared with their ``(* src = ... *)`` attributes,
which hold the clone's path, and blank lines taken out::

   sed -E 's/\(\* src = "[^"]*" \*\)//g' 1_2_yosys.v | grep -v '^\s*$' | sha256sum
   a951be2de4236deb15aa739b00ae3ed7951bbce33dfc8b30756939dfa72c356e  (E7 and E8)

The floorplan databases ``2_1_floorplan.odb`` are equal byte for byte, and
after pin placement (``3_2_place_iop.odb``) the die area and all 324 pin
shapes (name, direction, layer and rectangle, supply pins included) are the
same in both. The outline, the pins and the SRAMs are therefore release
1.0.1's.

.. table:: Table 4. E7 and E8 by stage (func, slow)

   ============  ==========  ==========  ==========  ==========  ==========  ==========
   Stage         E7 WNS      E7 below    E7 short    E8 WNS      E8 below    E8 short
                 (ns)        0.25        of 0.25     (ns)        0.25        of 0.25
                                         (ns)                                (ns)
   ============  ==========  ==========  ==========  ==========  ==========  ==========
   Placement     +0.296      0           0           +0.351      0           0
   Clock tree    +0.061      154         10.08       -0.063      63          5.01
   Global route  +0.087      155         8.52        +0.374      0           0
   Sign-off      +0.045      91          8.78        +0.406      0           0
   ============  ==========  ==========  ==========  ==========  ==========  ==========

The E8 figures come from ``scripts/setup_margin.tcl`` with targets of
+0.6 ns (placement, global route and sign-off, to read the worst slack) and
+0.25 ns (clock tree) on the stage databases, and ``make setup-margin``
passed at +0.25 ns on the sign-off SPEF. After the clock tree, on placement
parasitics and before the global-route repair, the worst end points are two
correlator sums launched from the scheduled C2 output ``derotated_channel``
and the timing loop's ``position_reg``; the hook's repair takes them above
the target at global route.

At sign-off no end point of func at slow is below +0.25 ns, against 91 end
points and 8.78 ns in E7, and 21 end points are below +0.6 ns (1.311 ns in
all: 15 in the timing loop, 4 in the carrier loop and 2 in the correlator).
The worst path (sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``) runs
from ``u_carrier.derotated_channel[1]`` to ``u_correlator.p1_sum_b_i[9]``
at +0.406 ns. Its launch clock carries three ``skew_buf`` cells of the C2
offset (+0.31 ns), and the channel select that it drives (``_36594_/Y``)
reaches 336 gate inputs through a tree of 58 buffers, ten of them on this
path (``place10250`` to ``place10238``, 3.74 ns). No carrier frequency register is among the worst ten.

Recurrence and the other units
------------------------------

.. table:: Table 5. The carrier recurrence, routed (E7 and E8)

   ===========================  =============================  =============================
   Figure                       E7                             E8
   ===========================  =============================  =============================
   Registers                    1,005                          1,005
   Bounding box (um)            243 to 1382 by 285 to 917      467 to 994 by 282 to 815
   Size (um)                    1,139 x 631                    527 x 533
   Longest connection (um)      1,222 (``derotated_channel``   842 (``c3_error[2]`` to
                                to ``c3_sum``)                 ``frequency_reg[15]``)
   Colour in the picture        blue, in three pieces          blue, one square
   ===========================  =============================  =============================

``scripts/recurrence_span.tcl`` gives the box of the registers' cell centres
and the longest Manhattan distance between a register and a register that it
feeds. In E8 the longest connection runs across the square's diagonal, from
the C3 error at its east edge to a frequency register at its west corner;
it no longer sets the block's slack (the worst carrier end point,
``c3_oldest[9]``, has +0.521 ns).

.. figure:: ../doc/figures/hssync_layout_e7.png

   E7, routed, cells coloured by unit (``scripts/layout_picture.py``, the
   classes of this release). The carrier recurrence (blue) lies in three
   pieces, the frequency history (light blue) in the north-west.

.. figure:: ../doc/figures/hssync_layout_e8.png

   E8, routed, with the same classes. The recurrence is one square west of
   the SRAM channel, the frequency history north-west of it.

``scripts/register_neighbours.tcl`` on E8's routed database gives the other
two units:

* The timing loop's east piece (``last_mid_reg``, ``last_ontime_reg``, 80
  registers) is still between the SRAM rows, at (1313, 416) um against
  (1335, 513) um in E7. Its fan-in registers, the C2 outputs
  ``derotated_i``, moved into the fence, to (947, 363) um, and its fan-out,
  the 20 ``t1_product`` registers, lies in the timing loop at (232, 526) um,
  1,080 um further west (785 um in E7). The fence moved its neighbours, not
  the piece, and no region was given to it. The registers it feeds are not
  limiting (the worst, ``t1_product[18]``, has +0.543 ns, launched from
  ``derotated_channel[0]``), but the piece stays split from its unit; this
  is listed as open.
* The correlator (1,491 registers) stays between the SRAM rows, the
  centres of its register families at x = 1,000 to 1,452 um. Its fan-in is
  the accumulator banks' results (108 registers, x = 1,016 to 1,337 um),
  24 C2 outputs in the fence (x = 499 to 979 um), 5 timing loop registers
  at the fence's east edge, 16 configuration registers and one status
  register; its fan-out is the banks and SRAMs, 146 carrier seed, frequency
  and tracking registers in the fence and 8 timing seeds. Both sides are
  where its data flow puts them, and it was left unfenced. Its two sums
  ``p1_sum_b_i[9]`` and ``[10]`` are the two worst end points of the block,
  launched from the C2 outputs.

Buffer chains
-------------

``scripts/buffer_chains.tcl`` after each stage of E8 (limit three):

.. table:: Table 6. Series buffer chains of E8

   ============  =========  =======  ================================================
   Stage         Chains     Longest  Longest chain
   ============  =========  =======  ================================================
   Placement     6          2        ``place9700`` to ``fanout12435``, 274 um
   Clock tree    17         2        the same
   Global route  52         3        ``rebuffer12706`` to ``place5690``, 28 um
   Routing       52         3        the same, 74 um of routed wire
   ECO           61         3        the same; 24 ECO buffers (11 SRAM pins, 13 scan
                                     ports) make nine more chains of two
   ============  =========  =======  ================================================

Clock
-----

E8's clk_core tree is built by the same clock-tree step and scripts as
E7's: the register tree behind ``delaybuf_55_clk_core`` and the macro tree
with the SRAMs and the 63 clock gates, split at the root. The trunk of
section 4 was not kept, so the restructuring asked for is open. The figures
below are the project's clock check (``scripts/check_clock_tree.tcl``) and
``scripts/setup_margin.tcl`` on sign-off's SPEF, the picture's legend for
the clock-tree cells and sign-off's power report.

.. table:: Table 7. clk_core before and after (routed, slow unless stated)

   =================================  ============================  ============================
   Figure                             E7                            E8
   =================================  ============================  ============================
   Worst ten setup paths, shared      clock port only (0.095 ns),   0.511 to 0.867 ns, credit
   clock path and credit              no credit                     0.049 to 0.083 ns
   Worst ten, launch and capture      carrier frequency registers,  ungated registers of the
                                      captured behind the context   correlator, timing loop and
                                      gates                         carrier, both on the
                                                                    register tree
   Worst gated end point in the       ``frequency_reg[23]``,        ``frequency_reg[25]``,
   carrier loop                       +0.045 ns, capture 0.268 ns   +0.766 ns, capture 0.219 ns
                                      before launch                 before launch, port shared
   Insertion, latest sink             2.068 ns (fast 0.923 ns)      2.086 ns (fast 0.923 ns)
   Skew beyond the offsets            0.336 ns (fast 0.152 ns)      0.474 ns (fast 0.205 ns)
   Offsets, worst sink off target     0.098 ns                      0.086 ns
   Clock-tree cells                   2,163, 11.1% of the cell      2,230, 10.9% of the cell
                                      area (about 84,400 um2)       area (about 86,200 um2)
   Clock power                        17.91 mW                      18.47 mW
   =================================  ============================  ============================

The worst ten paths now share most of their clock path only because they
run between ungated registers. A path into a gated register still shares
only the clock port: the worst one into a carrier frequency register,
launched from ``u_timing.t1_channel[1]``, is captured 0.219 ns before its
launch and has +0.766 ns, which the placement, not the clock, gave it. The
skew beyond the offsets grew from 0.336 to 0.474 ns at slow and stays
within 0.6 ns, and the skew schedule is met within 0.086 ns at both
corners (skew schedule, "Results").

Power
-----

Power at the bench workload is 50.61 mW, 1.75 mW (3.6%) above E7's
48.86 mW, against the bound of 2% (49.84 mW): the target is **missed**. The
clock network takes 18.47 mW (E7 17.91 mW), so 0.56 mW of the rise is in
the clock, from 67 more clock-tree cells and the longer wires to the moved
registers. The rest follows the data path's added cells and wire: the cell
area grew by 30,281 um2 (4.0%) and the wire by 142,931 um (8.2%), from the
fence's timing-driven placement (27,000 um2 more buffers at placement) and
the global-route repair at 0.30 ns (190 buffers inserted, 401 cells
upsized). Internal power is 35.38 mW, switching 15.23 mW and leakage
0.012 mW in E8; E7's split was not kept. No power recovery (downsizing off
the critical paths) was run after the repairs, although E8 has 0.156 ns of
slack above the target; it is the next step and is open.

7 Targets on E8
===============

.. table:: Table 8. Release 1.1 targets on E8

   ===============================================  =========================  ======
   Target                                           E8                         State
   ===============================================  =========================  ======
   Setup in func at slow at least +0.25 ns          +0.406 ns, 0 below +0.25   met
   Hold at slow and fast, both modes                +0.031 ns                  met
   Insertion at most 2.7 ns                         2.086 ns                   met
   Skew at most 0.6 ns beyond the schedule          0.474 ns                   met
   Offsets within 150 ps                            0.086 ns                   met
   Hold buffers under 8% of cell area               0.47%                      met
   Static IR drop at most 3% per rail               0.072%                     met
   DRC, LVS, antennas, densities                    TM2.c alone open           open
   Timing with fill non-negative                    +0.247 ns, +0.031 ns       met
   Scan shift, throughput, size                     pass                       met
   Power at most 2% above E7                        +3.6% (50.61 mW)           missed
   Common clock trunk for launch and capture        not built                  open
   ===============================================  =========================  ======

Open, with their reasons:

* Power is 1.6 points over its bound (above).
* The clock trunk that would let gated captures share the register tree was
  tried twice and made global route worse (section 4); gated captures still
  share only the clock port.
* The timing loop's east piece stays between the SRAM rows, 1,080 um from
  the registers it feeds (section 6).
* With the fill as grounded metal the worst setup slack at slow is
  +0.247 ns, 3 ps below the target; sign-off's extraction holds no fill.

8 Clock trunk and clock power (H1 to H3)
========================================

E8 left two targets open: the clock trunk of section 4 and power, 3.6%
above E7's. Sign-off's power table of E8 (``power/instances.tsv``) gives
the cause of both in one place: 1,822 ``sg13g2_buf_16`` took 17.69 mW of
the 50.61 mW, and all but 54 of them are clock-tree buffers, 412 of them
leaf buffers driving eight register clock pins each (7.54 mW). The clock
builder picks the largest buffer of the library for every level when it is
given no list. The same builder puts every clock gate with the SRAMs,
since a gate's clock pin is not a register clock, and splits the root into
that tree and the register tree behind delay buffers; only its
``-no_insertion_delay`` option keeps one tree.

Runs H1 to H3 (2026-12-21) restart from E8's placement (``3_place.odb`` of
the release build, synthesis, floorplan and placement unchanged) and were
judged at global route against E8's figures there, by
``scripts/setup_margin.tcl`` and the project's clock checks, with power
estimated on the global-route database at the typical corner with E8's
workload activity from sign-off (the pins of new clock buffers take
propagated activity). That estimate reads 51.23 mW for E8 at global route,
against sign-off's 50.61 mW on its extraction.

* H1: leaf buffers ``sg13g2_buf_4``, tree buffers ``sg13g2_buf_4`` and
  ``sg13g2_buf_8``, root ``sg13g2_buf_16``; the split kept.
* H2: ``sg13g2_buf_8`` at the leaves and in the tree, root
  ``sg13g2_buf_16``; the split kept.
* H3: H1's buffers, one tree (``-no_insertion_delay``), and
  ``flow/clock_trunk.tcl``: each of the 63 gates moved up its own trunk
  path through an ``sg13g2_buf_4`` tap to the deepest net from which its
  branch reaches the free registers' mean arrival, then balanced by
  ``sg13g2_buf_2`` and ``sg13g2_buf_1`` stages. The SRAM taps of the
  schedule climb one net more while late at both corners, and no move of
  the schedule passes a clock gate.

H3's tree step reports the gated branches 0.33 to 1.03 ns late before the
taps (slow) and at most 53 ps from the free registers after the stages (the
carrier's context branches from +1.02 to -0.03 ns), in three tap rounds.

.. table:: Table 9. Global route of E8 and H1 to H3 (func, slow)

   ====  ===========  ==========  ===========  ==========  ==========  ===========  ==========  =========  ==========
   Run   Tree         WNS (ns)    Below 0.6    Insertion   Skew        SRAM worst   Hold        Cell area  Power
                                  (count)      slow (ns)   beyond      miss (ns)    buffers     (um2)      estimate,
                                                           (ns)                                            clock (mW)
   ====  ===========  ==========  ===========  ==========  ==========  ===========  ==========  =========  ==========
   E8    buf_16,      +0.374      165          2.299       0.467       0.038        226         790,361    51.23,
         split                                                                                             18.6
   H1    buf_4/8,     +0.342      207          2.529       0.486       0.100        113         761,498    43.48,
         split                                                                                             11.0
   H2    buf_8,       +0.339      149          2.455       0.334       0.088        87          764,719    45.14,
         split                                                                                             12.7
   H3    buf_4/8,     +0.334      186          2.253       0.303       0.131        20          759,207    43.12,
         one trunk                                                                                         10.7
   ====  ===========  ==========  ===========  ==========  ==========  ===========  ==========  =========  ==========

None of the three has an end point below +0.25 ns at global route, and
none has overflow. The smaller buffers cut the clock's estimated power from
18.6 to 10.7 to 12.7 mW and the cell area by 26,000 to 29,000 um2, since
the setup repair now needs fewer upsized cells. H3 keeps H1's power and
shortens the tree (insertion 2.253 ns against 2.529 ns, skew 0.303 ns
against 0.486 ns), because the gated branches no longer wait behind the
SRAM tree and the register tree's delay buffers; its hold repair adds 20
buffers instead of 226. Its SRAM offset misses its target by 0.131 ns at
slow at global route (early; 0.150 ns allowed), the largest of the four
runs: the placement estimate of the tree step put it 70 ps early, and the
global-route parasitics slow the buffer trees of the registers more than
the SRAMs' single tap wire.

H3's worst ten setup paths at global route (``setup_margin.tcl`` at
+0.6 ns; launch and capture clock arrival, shared clock path and its
credit)::

   +0.3335  u_farrow.interp_i[7]/D                   1.9020 1.5557 1.7195 0.1638  shared to clkbuf_6_8_0_clk_core/X
   +0.3624  u_timing.g_channel[0].control_pending_reg[0]/D  1.9048 1.6323 0.8727 0.0831  shared to clkbuf_1_0_2_clk_core/X
   +0.3680  u_timing.g_channel[0].control_pending_reg[10]/D 1.9048 1.6286 0.8727 0.0831  shared to clkbuf_1_0_2_clk_core/X
   ...
   +0.3955  u_timing.g_channel[1].control_pending_reg[10]/D 1.9048 1.6581 0.8727 0.0831  shared to clkbuf_1_0_2_clk_core/X

The timing loop's ``control_pending_reg`` registers are gated (the update
gate of each channel) and launched by the free register ``t2_increment[1]``.
In E8 at global route the same end points shared only the clock port
(0.171 ns to ``clk_core``, no credit); in H3 they share 0.873 ns of trunk
and get 0.083 ns of credit. H3 was kept: it builds the trunk that section 4
could not, at H1's power, with the shortest tree and the fewest hold
buffers, and the target still within reach (+0.334 ns at global route,
against +0.374 ns for E8, whose sign-off read +0.406 ns).

9 Clean build E9
================

E9 is a clean build of the code commit ``13c5159`` (H3's configuration
and ``scripts/power_estimate.tcl``), made as the release procedure asks:
a fresh clone with an empty build folder, ``make signoff CORES=8
SIGNOFF_FLAGS=--record`` (flow to the filled GDS in 115 minutes at eight
threads, then sign-off and the project's checks), then ``make release``.
Its synthesized netlist equals E8's and E7's (SHA-256 ``a951be2d...`` with
the source attributes taken out, as in section 6), and its floorplan and
placement databases (``2_1_floorplan.odb``, ``3_3_place_gp.odb``,
``3_4_place_resized.odb`` and ``3_place.odb``) equal E8's byte for byte, so
H1 to H3 started from E9's own placement, and its global route gave H3's figures to the last digit
(+0.3335 ns, 186 end points below +0.6 ns).

Sign-off of E9 fails, on one check that E8 passed: ``electrical`` finds six
clock-tree outputs over the Liberty's fanout limit of 8 in both modes at
every corner. Sign-off's ``timing/func/slow_1p08V_125C/max_fanout.rpt``::

   Pin                                   Limit Fanout  Slack
   clkbuf_2_3_1_clk_core/X                   8     14     -6 (VIOLATED)
   clkbuf_1_0_2_clk_core/X                   8     11     -3 (VIOLATED)
   clkbuf_1_0_1_clk_core/X                   8      9        (VIOLATED)
   clkbuf_2_1_1_clk_core/X                   8      9        (VIOLATED)
   clkbuf_2_2_0_clk_core/X                   8      9        (VIOLATED)
   clkbuf_2_3_0_clk_core/X                   8      9        (VIOLATED)

(two data buffers listed there at 10 loads count two antenna diodes each,
which sign-off counts as capacitance, not fanout). The cause is
``flow/clock_trunk.tcl``: it hangs each gate's tap on the deepest trunk
net that can reach the free registers' mean, without a bound on the loads
of that net, and the gates of one region of the die all choose the same
upper trunk nets (``clknet_2_3_1_clk_core`` took 12 taps beside its two
tree buffers). Slew and capacitance stay within their limits on these nets.
Neither the tree step's own report nor the project's clock check counted
the loads of a trunk net, so the miss was first seen at sign-off; the clock
check now does (section 10). The same script leaves five leaf buffers
driving only the tree step's dummy load, where a gate moved off a leaf net
with a dummy load on it and the pruning stopped at that load (five
``sg13g2_buf_4`` and five dummy loads that drive nothing).

.. table:: Table 10. E8 and E9 by stage (func, slow)

   ============  ==========  ==========  ==========  ==========  ==========  ==========
   Stage         E8 WNS      E8 below    E8 short    E9 WNS      E9 below    E9 short
                 (ns)        0.25        of 0.25     (ns)        0.25        of 0.25
                                         (ns)                                (ns)
   ============  ==========  ==========  ==========  ==========  ==========  ==========
   Placement     +0.351      0           0           +0.351      0           0
   Clock tree    -0.063      63          5.01        +0.051      32          3.50
   Global route  +0.374      0           0           +0.334      0           0
   Sign-off      +0.406      0           0           +0.446      0           0
   ============  ==========  ==========  ==========  ==========  ==========  ==========

At sign-off 5 end points of func at slow are below +0.6 ns (0.391 ns in
all), against 21 in E8. The worst path is E8's, from the C2 output
``u_carrier.derotated_channel[1]`` through the 336-input channel select
(ten buffers) to ``u_correlator.p1_sum_b_i[10]``, now at +0.4455 ns: the
C2 offset is two ``skew_buf`` stages (0.24 ns), and launch and capture
share the trunk to ``clkbuf_1_1_2_clk_core`` (0.665 ns, credit 0.063 ns).

.. table:: Table 11. clk_core before and after (routed, slow unless stated)

   =================================  ============================  ============================  ============================
   Figure                             E7                            E8                            E9
   =================================  ============================  ============================  ============================
   Tree                               split at the root, buf_16     split at the root, buf_16     one trunk, buf_4 leaves,
                                                                                                  buf_8 tree, buf_16 root
   Worst ten setup paths, shared      clock port only (0.095 ns),   0.511 to 0.867 ns, credit     0.246 to 0.989 ns, credit
   clock path and credit              no credit                     0.049 to 0.083 ns             0.023 to 0.094 ns
   Worst ten, unshared clock path     all but the port              1.30 to 1.66 ns (launch)      1.12 to 1.86 ns (launch)
   Gated end point, worst into a      ``frequency_reg[23]``,        ``frequency_reg[25]``,        ``frequency_reg[21]``,
   carrier frequency register         +0.045 ns, port shared        +0.766 ns, port shared        +0.695 ns, trunk shared to
                                                                                                  ``clkbuf_0_clk_core``
                                                                                                  (0.246 ns)
   Insertion, latest sink             2.068 ns (fast 0.923 ns)      2.086 ns (fast 0.923 ns)      2.015 ns (fast 0.847 ns)
   Skew beyond the offsets            0.336 ns (fast 0.152 ns)      0.474 ns (fast 0.205 ns)      0.323 ns (fast 0.163 ns)
   Offsets, worst sink off target     0.098 ns                      0.086 ns                      0.085 ns
   Clock-tree cells, share of the     2,163, 11.1%                  2,230, 10.9%                  2,311, 7.7%
   cell area                          (about 84,400 um2)            (about 86,200 um2)            (about 58,500 um2)
   Hold buffers                       162 cells, 0.35%              226 cells, 0.47%              20 cells, 0.04%
   Clock power                        17.91 mW                      18.47 mW                      10.61 mW
   =================================  ============================  ============================  ============================

The worst ten of E9 (``setup_margin.tcl`` at +0.7 ns on sign-off's SPEF)
are the two correlator sums above, three ``t1_product`` and four
``c3_oldest`` registers launched from the C2 outputs, which share the
trunk only to the root buffer (0.246 ns) since the C2 outputs and their
loads hang from different halves of the tree, and ``p1_ratio`` (0.989 ns
shared). The carrier recurrence's own paths share more than in E8 but not
most of their clock path: ``c3_error[0]`` to the gated
``frequency_reg[3]`` (+0.929 ns) shares 0.246 ns, and ``phase_reg[14]`` to
``c1_sine[7]`` 0.52 ns (credit 0.050 ns). The recurrence's square (x = 467
to 994 um) straddles the tree's first split at the middle of the die, so
a path that crosses it meets the other path at the root, and the context
gates of the carrier loop tap the trunk at its first level, 0.52 ns from
the port, to reach the free registers' arrival at all.

Power at the bench workload is 42.52 mW (internal 28.33 mW, switching
14.18 mW, leakage 0.011 mW), of it 10.61 mW in the clock network: 13.0%
below E7's 48.86 mW and within the bound of 2% above it (49.84 mW), and
16.0% below E8's 50.61 mW. The clock network gave 7.86 mW of the 8.09 mW
that E9 saves against E8, and the cell area fell by 31,094 um2 to
759,580 um2 (E7 760,393 um2).

.. figure:: ../doc/figures/hssync_layout.png

   E9, routed, with the same classes as E7's and E8's pictures. The
   placement is E8's; the clock tree (brown) now takes 7.7% of the cell
   area against 10.9%.

The project's checks on E9 passed: floorplan, clock tree (offsets, insertion,
skew and gate fanout as above), hold buffers (20 cells, 327 um2, 0.04%),
setup margin (no end point below +0.25 ns), four-state, scan shift (12
chains, 128 bits through each) and timing with the fill as grounded metal:
setup +0.2775 ns at slow (``u_correlator.p1_sum_b_i[9]``, +35.0 fF on its
path) and hold +0.061 ns at fast, both non-negative in both modes at every
corner, and at or above +0.25 ns this time (E8: +0.247 ns).

10 Clock net fanout (H4 to H6)
==============================

``scripts/check_clock_tree.tcl`` now has an item ``clock net fanout``: every
net of the clock tree drives at most 8 loads, antenna diodes left out as
sign-off leaves them. On E9's routed database it fails::

   FAIL  clock net fanout             1894 clock nets, 6 over the limit, widest drives 14 (limit 8) clknet_2_3_1_clk_core

Runs H4 to H6 (2026-12-21) restart from E9's placement at eight threads and
change only the taps of ``flow/clock_trunk.tcl`` and the schedule's SRAM
taps in ``flow/cts.tcl``, which now take a net only while it has fewer
than 8 loads; a branch whose pruning leaves a leaf net with only a dummy
load now removes the dummy load and the leaf buffer too.

* H4: a full net passes the tap on to the next net up with room.
* H5: a full net first shares the nearest of the trunk's taps on it whose
  own net has room (the gate hangs from that tap's output), and only then
  passes it up.
* H6: as H5, and a tap passed up shares a tap at every level it climbs
  through before it takes a net with room.

.. table:: Table 12. Global route of E9 and H4 to H6 (func, slow)

   ====  ==========  ===========  ==========  ==========  ===========  ==========  =========  ==========
   Run   WNS (ns)    Below 0.6    Insertion   Skew        SRAM worst   Widest      Hold       Power
                     (count)      slow (ns)   beyond      miss (ns)    clock net   buffers    estimate
                                              (ns)                     (loads)                (mW)
   ====  ==========  ===========  ==========  ==========  ===========  ==========  =========  ==========
   E9    +0.334      186          2.253       0.303       0.131        14          20         43.12
   H4    +0.252      192          2.257       0.322       0.130        8           57         43.36
   H5    +0.276      196          2.274       0.344       0.126        8           39         43.36
   H6    +0.334      222          2.226       0.314       0.210        8           -          42.85
   ====  ==========  ===========  ==========  ==========  ===========  ==========  =========  ==========

No run has an end point below +0.25 ns at global route or any overflow.
In H4 the timing loop's update gates, whose trunk nets were full, climbed to
the net of the root buffer: their worst capture, ``control_pending_reg[16]``
of channel 3, shares only 0.41 ns of clock path with its launch and has
+0.252 ns. H5 keeps more gates at their own level and reads +0.276 ns,
with the same end point worst (0.42 ns shared). H6 brings the worst slack
back to E9's (+0.334 ns, ``u_farrow.interp_i[7]``), but one SRAM's clock
pin ends 0.210 ns early at slow, over the schedule's 150 ps tolerance, and
the clock check fails on it; its tree step had put the SRAMs within 60 ps
on placement parasitics, so the SRAM tap was not moved further than in
H5, and the miss comes from the global-route parasitics of a longer tap
wire. H5 was kept (commit ``d20c314``): every clock check passes at global
route, no clock net drives more than 8 loads, and the target is met with
26 ps to spare there (E9 gained 0.112 ns from global route to sign-off).
It has not been built clean, routed or signed off.

11 Targets and what is open
===========================

.. table:: Table 13. Release 1.1 targets on E9 (and E8, the release)

   ===============================================  =========================  =========================  ======
   Target                                           E9                         E8 (release 1.1)           E9
   ===============================================  =========================  =========================  ======
   Setup in func at slow at least +0.25 ns          +0.446 ns, 0 below +0.25   +0.406 ns, 0 below +0.25   met
   Hold at slow and fast, both modes                +0.061 ns                  +0.031 ns                  met
   Insertion at most 2.7 ns                         2.015 ns                   2.086 ns                   met
   Skew at most 0.6 ns beyond the schedule          0.323 ns                   0.474 ns                   met
   Offsets within 150 ps                            0.085 ns                   0.086 ns                   met
   Hold buffers under 8% of cell area               0.04%                      0.47%                      met
   Static IR drop at most 3% per rail               0.069%                     0.072%                     met
   DRC, LVS, antennas, densities                    TM2.c alone open           TM2.c alone open           open
   Electrical rules (sign-off)                      fanout of 6 clock nets     pass                       missed
   Timing with fill non-negative                    +0.278 ns, +0.061 ns       +0.247 ns, +0.031 ns       met
   Scan shift, throughput, size                     pass                       pass                       met
   Power at most 2% above E7                        -13.0% (42.52 mW)          +3.6% (50.61 mW)           met
   Common clock trunk for launch and capture        one trunk, gates balanced  not built                  built
   Credit over most of the recurrence's clock path  0.25 to 0.52 ns shared     port only                  open
   ===============================================  =========================  =========================  ======

Open, with their reasons:

* E9 misses sign-off's electrical check on the fanout of six trunk nets,
  so release 1.1 stays E8, which misses the power bound and has no common
  trunk. The fix (H5, ``d20c314``) is judged at global route only; a clean
  build of it, its sign-off, release run and views are the next step.
* The carrier recurrence shares 0.25 to 0.52 ns of its clock path between
  launch and capture in E9 (section 9), not most of it: its square
  straddles the tree's first split, and its context gates tap the trunk at
  its first level.
* The timing loop's east piece stays between the SRAM rows, 1,080 um from
  the registers it feeds (section 6).
* The SRAM offsets are built on placement parasitics, and their worst sink
  ends 0.126 to 0.210 ns early at slow at global route in H3 to H6, against
  0.085 ns routed in E9; the margin to the 150 ps tolerance is small.
