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

.. figure:: ../doc/figures/hssync_layout.png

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

7 Targets and what is open
==========================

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
