==========================================
Huangshan-SYNC eight-channel derivative
==========================================

.. sectnum::
   :depth: 2

Design
======

Block
-----

The eight-channel derivative of Huangshan-SYNC (module ``hssync8``) serves
all eight channels of the headend demodulator. Its top module holds the
released block ``hssync`` with ``ENGINES = 2`` as instance ``u_hssync``, so it
has two engines, eight channels and eight accumulator SRAMs. It reads the
whole 160-bit sample bus and drives and reads the equalizer ports of both
engines. Engine ``e`` serves global channels ``4e`` to ``4e + 3``.

The function of every channel, the clocks, resets and modes, the register map
and the port timing are those of hssync (Huangshan-SYNC specification,
sections 2 and 3, and Huangshan-SYNC interface). With two engines every port
of hssync carries its function, and the status registers of channels 4 to 7
read the state of engine 1. The RTL of hssync is not changed. Its parameter
keeps the default of one engine, and ``rtl/hssync8/hssync8.v`` lies outside
hssync's file list, so the released block still synthesizes to the netlist
of release 1.1.4 (Huangshan-SYNC design review, DR-24).

The differences from hssync are listed below.

.. table:: Table 1. hssync and hssync8

   ==============================  ======================================  ======================================
   Item                            hssync (release 1.1.4)                  hssync8
   ==============================  ======================================  ======================================
   Level (``make LEVEL=``)         hssync                                  hssync8
   Top module                      ``hssync``, ENGINES = 1                 ``hssync8``, holding ``hssync`` with
                                                                           ENGINES = 2 as ``u_hssync``
   LEF macro, GDS cell             hssync                                  hssync8
   Engines                         1                                       2
   Channels                        4 (0 to 3)                              8 (0 to 7)
   SRAMs                           4 x RM_IHPSG13_1P_512x32_c2_bm_bist     8 x RM_IHPSG13_1P_512x32_c2_bm_bist
   Sample bus read                 ``sample_data[79:0]``                   ``sample_data[159:0]``
   Equalizer ports in use          engine 0                                engines 0 and 1
   Scan ports                      ``scan_in[11:0]``,                      ``scan_in[15:0]``, ``scan_out[15:0]``
                                   ``scan_out[11:0]``
   Scan chains                     12 (9 clk_core, 2 clk_sample,           16 (13 clk_core, 2 clk_sample,
                                   1 clk_ring)                             1 clk_ring)
   Design file                     ``design.json``                         ``designs/hssync8.json``
   Flow settings                   ``flow/hssync.mk``                      ``flow/hssync8.mk``
   Sign-off configuration          ``signoff/hssync.toml``                 ``signoff/hssync8.toml``
   Locked limits                   ``signoff/hssync.limits.toml``,         ``signoff/hssync8.limits.toml``,
                                   cells 66,000, die at most               cells 132,000, die at most
                                   1,806,000 um2                           3,710,000 um2
   Core aspect (locked)            1.45 to 1.55                            1.45 to 1.55
   Clocks, modes, resets           as hssync                               as hssync
   Other ports and port budgets    as hssync                               as hssync
   ==============================  ======================================  ======================================

A parameter of ``hssync`` cannot be set from a design file, and its twelve
scan ports do not hold the chains that two engines need (section 4). The
top module therefore sets the parameter and brings sixteen scan ports of its
own. It ties hssync's own ``scan_in`` to 0 and leaves hssync's ``scan_out``
open. Its ``scan_out`` is driven 0 in the RTL, and the flow stitches the
chains onto its ``scan_in`` and ``scan_out`` after the floorplan.

First synthesis
---------------

The first synthesis of hssync8 (run D1, commit ``7cb45b2``) gave the figures
below, beside those of hssync's own first synthesis with one engine.

.. table:: Table 2. Cells at the first synthesis

   ================================  ==================  ==================
   Item                              hssync (R2)         hssync8 (D1)
   ================================  ==================  ==================
   Logic cells                       30,309              66,944
   Flat netlist with ABC buffers     41,778              138,791
   Flip-flops                        5,620               11,352
   Clock gates                       63                  119
   ================================  ==================  ==================

The logic count lies 1.4% above the level's estimate of about 66,000 cells,
which is twice hssync's, and near half of the locked ceiling of 132,000. By unit
each engine maps to 28,517 and 28,532 cells, 0.15% more together than twice
the engine of release 1.1.4 (28,481 cells, build E14). The record "First
synthesis and floorplan of hssync8" gives the count by unit.

Outline
=======

Derivation
----------

The core is sized as hssync's was, at a starting utilization of 53% and an
aspect ratio of about 1.5:1, from the first synthesis. Flip-flops are counted
at the area of their scan twins, which replace them after the floorplan. The
buffers that synthesis inserts are left out, because the floorplan step
removes them. The derivation from run D1 is given below.

.. table:: Table 3. Core outline from the first synthesis (D1)

   ================================  ==============================================  ====================
   Item                              Derivation                                      Value
   ================================  ==============================================  ====================
   Scan flip-flops                   11,352 x 63.50 um2 (sg13g2_sdfrbpq_1)           720,897 um2
   Other logic cells                 at their own area                               525,374 um2
   Standard cells                    sum of the two                                  1,246,271 um2
   SRAMs                             8 x 416.64 x 191.34 um                          637,759 um2
   Core area                         (cells + SRAMs) / 0.53                          3.555 mm2
   Core outline                      1.5:1                                           2,309.1 x 1,539.4 um
   Die at exactly 53%                core plus hssync's snapped margins              2,329.6 x 1,563.2 um
                                     (20.48 and 23.78 um)
   Die, fixed                        the plan's outline, rounded down to whole um    2,328.00 x 1,562.00 um
   Core on the site and row grid     die less 2 x 10 um, in whole sites (0.48 um)    2,307.84 x 1,538.46 um
                                     and rows (3.78 um)
   SRAM row                          4 x 416.64 + 3 x 30 um                          1,756.56 um
   Macro-free west part              core width less the row                         551.3 um
   Band between the SRAM rows        core height less 2 x 191.34 um                  1,155.8 um
   Band inside the keep-outs         band less 2 x 10 um                             1,135.8 um
   Cell density outside the SRAMs    cells / (core area - SRAMs)                     42.8%
   ================================  ==============================================  ====================

The plan derived the same outline from an estimate of about 1,244,000 um2 of
cells. The first synthesis gave 0.2% more, so the fixed die lies within 2 um
of the die at exactly 53% on each side. The die is set in the level's flow
settings (``flow/hssync8.mk``) and does not follow later syntheses. The
floorplan reports the utilization that results.

Outline at the floorplan
------------------------

The floorplan of run D1 (``flow/floorplan.tcl``) gave the figures below.

.. table:: Table 4. Outline at the floorplan (D1)

   ================================  ==========================  ==========================
   Item                              Target                      D1
   ================================  ==========================  ==========================
   Die                               fixed                       2,328.00 x 1,562.00 um
   Die area                          at most 3,710,000 um2       3,636,336 um2
                                     (locked)
   Core                              about 1.5:1                 2,307.84 x 1,538.46 um
   Core aspect                       1.45 to 1.55 (locked)       1.500
   Utilization                       53%                         53.1%
   Standard cells, scan twins        -                           1,246,271 um2
   SRAMs                             -                           637,759 um2
   ================================  ==========================  ==========================

The floorplan step snaps the south-west corner of the core to the site grid
at (10.08, 11.34) um. Its rows therefore hold 4,807 sites by 406 rows, a
placed core of 2,307.36 x 1,534.68 um (aspect 1.503, 53.2%), and the band
and the macro positions below are measured on it.

Floorplan
=========

SRAM rows
---------

The eight SRAMs form two rows of four, one for each engine, which end at the
east edge of the core. One row of eight would not fit a core of 1.5:1. Engine
0's row lies along the south core edge, mirrored (MX) so that its pins face
north, and engine 1's row along the north edge in R0, with its pins facing
south. The macros are 30 um apart, and each has a 10 um keep-out, which also
covers the channel to its east. The lower-left corners in run D1 are listed
below.

.. table:: Table 5. SRAM positions (D1)

   ==========================  ==============  ==============================  ==============================
   SRAM                        x (um)          Engine 0, south row, MX         Engine 1, north row, R0
   ==========================  ==============  ==============================  ==============================
   ``g_bank[0].u_ram.u_sram``  560.64          y = 11.34 um                    y = 1,354.68 um
   ``g_bank[1].u_ram.u_sram``  1,007.28        y = 11.34 um                    y = 1,354.68 um
   ``g_bank[2].u_ram.u_sram``  1,453.92        y = 11.34 um                    y = 1,354.68 um
   ``g_bank[3].u_ram.u_sram``  1,900.56        y = 11.34 um                    y = 1,354.68 um
   ==========================  ==============  ==============================  ==============================

Each row ends at x = 2,317.20 um, inside the last site before the core's east
edge at 2,317.44 um. The SRAMs of engine 0 are ``u_hssync.u_engine0.*`` and
those of engine 1 ``u_hssync.g_engine1.u_engine1.*``.

Logic placement
---------------

The band between the rows runs from y = 212.7 to 1,344.7 um inside the
keep-outs, and the macro-free west strip from the core's west edge to
x = 550.6 um (D1). Engine 0 takes the south half of the band, below
y = 778.7 um, and engine 1 the north half. Each engine follows the data flow
of hssync from west to east: FIFO storage at the west edge, interpolator,
timing loop, carrier loop, correlator, and the equalizer port registers at
the east edge. Each accumulator bank sits at the pin edge of its SRAM.

The carrier recurrence of each engine is fenced for global placement in a
square at a density of 0.5 (``flow/fence.tcl``). The fence takes the
recurrence registers and every gate in their fan-in cone, and it is released
after global placement. Each square is centred in its engine's half of the
band with its east edge at x = 1,100 um, about 540 um east of the rows' west
end, where the correlator that the C2 outputs feed is placed. The fences of
run D1 are listed below.

.. table:: Table 6. Recurrence fences (D1)

   ======================  =========  ======  ============  =================================
   Fence                   Registers  Cells   Cell area     Box (um)
   ======================  =========  ======  ============  =================================
   engine 0                1,006      9,983   149,254 um2   553.6, 221.8 to 1,100.0, 768.2
   engine 1                1,006      9,977   149,614 um2   553.0, 789.5 to 1,100.0, 1,336.5
   ======================  =========  ======  ============  =================================

The floorplan fixes the macros, the pins and the fences, and the data flow
and timing set the rest. After the global placement of run D1 the
configuration registers are centred at (1,153, 772) um, on the line between
the engine halves, since they serve both engines. The ring node's flip-flops
are centred beside them at (1,039, 815) um, nine in ten of them between
x = 538 and 1,318 um, and not in the north-west corner under the ring pins
as in hssync. The ring's budget leaves 23.5 ns inside the block.

The equalizer port registers are meant to lie at the east edge beside their
pins (Huangshan-SYNC specification, section 7.3). After the global placement
of run D1, 47 of the 70 lie within 75 um of the core's east edge. The other
23, among them 15 of the 16 ``eq_corr_phase`` registers, lie 280 to 1,323 um
inside it. Placed timing will show whether the 2.67 ns inside the east
budget holds.

``clk_core`` and ``core_rst_n`` enter on the south edge through the channel of
the south row nearest the centroid of the clk_core sinks after the first
global placement, so that the root buffer sits near the middle of the logic.
In run D1 that centroid lay at x = 1,203.2 um, and the nearest channel is the
one between engine 0's first and second SRAMs, from x = 977.3 to 1,007.3 um.
The channel in the middle of the row, from 1,423.9 to 1,453.9 um, lies
235.7 um from the centroid against 210.9 um.

Pins
----

The pins are placed by interface and engine (``flow/pins.tcl``), on Metal3 on
the west and east edges and on Metal2 on the north and south edges. The
pins of run D1, read from the placed database, are listed below. Positions
are pin centres along the edge, from the south-west corner of the die (y on
the west and east edges, x on the north and south edges).

.. table:: Table 7. Pins by edge and interface (D1)

   =====================================================  ===  =====  ======  ====  ========  ========
   Ports                                                  Dir  Edge   Layer   Pins  From      To
   =====================================================  ===  =====  ======  ====  ========  ========
   ``sample_data[79:0]`` (engine 0)                       in   west   Metal3  80    125.58    344.82
   ``clk_sample``, ``sample_rst_n``                       in   west   Metal3  2     787.50    788.34
   ``sample_data[159:80]`` (engine 1)                     in   west   Metal3  80    789.18    1,327.62
   ``eq_sym_*`` of engine 0                               out  east   Metal3  24    511.98    721.14
   ``eq_corr_*`` of engine 0                              in   east   Metal3  11    522.06    601.02
   ``eq_sym_*`` of engine 1                               out  east   Metal3  24    808.50    1,067.22
   ``eq_corr_*`` of engine 1                              in   east   Metal3  11    968.94    1,068.06
   ``ring_in_*``, ``clk_ring``, ``ring_rst_n``            in   north  Metal2  11    532.32    549.60
   ``ring_out_*``                                         out  north  Metal2  9     535.20    550.56
   ``clk_core``, ``core_rst_n``                           in   south  Metal2  2     977.76    978.72
   ``scan_in[15:0]``, ``scan_en``                         in   south  Metal2  17    10.08     25.44
   ``test_mode``                                          in   south  Metal2  1     394.08    394.08
   ``scan_out[15:0]``                                     out  south  Metal2  16    496.80    511.20
   =====================================================  ===  =====  ======  ====  ========  ========

The bits of engine 0 are ``sample_data[79:0]``, ``eq_sym_valid[0]``,
``eq_sym_chan[1:0]``, ``eq_sym_data[19:0]``, ``eq_sym_first[0]``,
``eq_corr_valid[0]``, ``eq_corr_chan[1:0]`` and ``eq_corr_phase[7:0]``, and
the other bits of each bus belong to engine 1 (Huangshan-SYNC interface,
section 1).

The sample bus of each engine lies in its own half of the west edge, with
``clk_sample`` and ``sample_rst_n`` between the halves. The equalizer port
lies on the east edge inside the band, engine 0 in its south half and engine
1 in its north half. The ring lies on the north edge above the west strip,
and the test ports on the south edge below it. The block has 288 signal
pins, eight more than hssync, all of them scan ports.

Scan
====

Scan is full, with sixteen chains inserted by the flow after the floorplan
and stitched by location after global placement. Each chain lies in one
clock domain and holds at most 1,000 flip-flops. No chain ends on the first
stage of a synchronizer, and the SRAMs are not scanned. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. The capacity per domain is listed below.

.. table:: Table 8. Scan chains by domain

   ==========  ===========  ======  ==========  ==========================
   Domain      Chains       Count   Capacity    Flip-flops (D1)
   ==========  ===========  ======  ==========  ==========================
   clk_core    0 to 12      13      13,000      9,840
   clk_sample  13 and 14    2       2,000       1,414
   clk_ring    15           1       1,000       98
   ==========  ===========  ======  ==========  ==========================

Ten chains of 1,000 would hold the clk_core flip-flops, so thirteen leave
about a quarter of their capacity free. The chains that the global placement
of run D1 stitched are listed below. Their sum is the 11,352 flip-flops of
the synthesis.

.. table:: Table 9. Scan chains (D1)

   ===========  ==========  =====================
   Chains       Clock       Flip-flops per chain
   ===========  ==========  =====================
   0 to 11      clk_core    757
   12           clk_core    756
   13 and 14    clk_sample  707
   15           clk_ring    98
   ===========  ==========  =====================

In scan shift mode the tester drives all three clock pins at 25 MHz, with
chains 13 and 14 on ``clk_sample`` and chain 15 on ``clk_ring``. The port
budgets of the scan ports are those of hssync (Huangshan-SYNC interface,
section 2).

Clock tree and timing
=====================

Clock tree
----------

The clock trees are built as hssync's (Huangshan-SYNC skew schedule,
section 2). Each engine's carrier recurrence has its own clock root at the
centre of its placed registers and its own subtree with copies of its context clock
gates, and the other clock gates are balanced on the clk_core trunk. In
hssync8 each engine's timing loop hangs from the same root, with copies of
its clock gates, so that the Gardner product and stage T2 share the clock
path down to the root with the C2 outputs and with T1 that they capture. The
limits are those of hssync: insertion delay at most 2.7 ns, skew within each
clock at most 0.6 ns beyond the scheduled offsets, and each offset met within
150 ps after routing.

hssync8's tree differs from hssync's in five steps, each set in its level
file (``flow/hssync8.mk``), so that hssync's tree is unchanged:

* the timing loop's registers and clock gates join the recurrence root of
  their engine (``HSSYNC_ROOT_UNITS``);

* a buffer every 200 um of the tree's wires instead of 100 um, which took
  0.09 ns off the latest register;
* each SRAM takes its tap before the trunk is balanced, 0.35 ns ahead of its
  slow target, since the trunk otherwise fills every upper net;
* after global routing, every clk_core sink is measured on global-route
  parasitics, and the SRAMs, the C2 leaves and the register leaves are
  brought back to their targets and into a window of +-0.15 ns around the
  registers' mean at slow (``flow/clock_rebalance.tcl``): global routes moved
  single branches by up to 0.2 ns against the placement estimate on which
  the tree is balanced (runs D5 and D6), and the roots' gate copies end up
  to 0.4 ns after the mean, so the early side is held (run D10);
* before the ECO of the routed design, SRAM pins, C2 leaves and early
  register leaves that lie off their targets on extracted parasitics take
  series buf_2 stages (``flow/clock_eco.tcl``).

The runs and their figures are recorded in the runs records "Placement and
clock tree of hssync8" and "Setup margin of hssync8 on the mended RTL", and the offsets with their reasons, targets and
results in the Huangshan-SYNC eight-channel skew schedule, which hssync8's
hand-off carries in place of hssync's.

Skew schedule
-------------

The groups of clk_core sinks that are clocked apart on purpose are those of
hssync, in both engines, and each has a target at each corner. The targets at
which the clock-tree stage starts are listed below.

.. table:: Table 10. Scheduled offsets, starting targets

   ====================================  =====  ==========  ==========  ============================================
   Group                                 Sinks  Slow        Fast        Pins
   ====================================  =====  ==========  ==========  ============================================
   SRAM clock pins                       8      -1.00 ns    -0.52 ns    A_CLK of every SRAM
   Carrier C2 output registers,          24     +0.25 ns    +0.13 ns    ``u_hssync.u_engine0.u_carrier.derotated_*``
   engine 0
   Carrier C2 output registers,          24     +0.25 ns    +0.13 ns    ``u_hssync.g_engine1.u_engine1.u_carrier.``
   engine 1                                                             ``derotated_*``
   ====================================  =====  ==========  ==========  ============================================

A negative offset is an earlier clock. The C2 targets are the released ones.
The first plan's +0.5 ns at slow is the value that hssync's first clock tree
showed to fail on the path from the C2 outputs into the C3 slicer
(Huangshan-SYNC design review, DR-25). The targets were then checked
against hssync8's own timing rather than changed: at placement (D2) and at
global route (D6) none of the end points below the +0.25 ns setup target
lies in a carrier C3 stage, and on the signed-off build D7 no end point is
below it, so each engine's C3 has the slack that the released +0.25 ns C2
target needs, and both engines keep the released targets. The routed
results of D7 are given in Table 11 and in the eight-channel skew
schedule.

Budgets
-------

The port budgets, the SRAM read path and the carrier recurrence have the
margins derived for hssync (Huangshan-SYNC specification, section 7.3). Both
engines see the same paths, since each is a copy of hssync's engine.

Targets and results
===================

The targets of hssync8 are those of hssync, with the outline and the
throughput of eight channels. Figures come from the run named beside them:
D1 is the first synthesis and floorplan, D7 the build of commit
``f4cef72`` that is signed off, its timing from sign-off's recorded run and
its clock figures from the project's clock check with sign-off's
parasitics.

.. table:: Table 11. Targets and results

   ====================================  ===================================  ===============================
   Item                                  Target                               Result
   ====================================  ===================================  ===============================
   Logic cells after synthesis           about 66,000, at most 132,000        66,944 (D1)
   Die and core outline                  about 1.5:1 at 53%, die at most      2,328.00 x 1,562.00 um die,
                                         3,710,000 um2, core aspect 1.45      3,636,336 um2, core
                                         to 1.55 (locked)                     2,307.84 x 1,538.46 um,
                                                                              1.500:1 (D1)
   Utilization at floorplan              53%                                  53.1% (D1)
   Scan chains                           13, 2 and 1 by domain, at most       13, 2 and 1, at most 757
                                         1,000 flip-flops each                (D1, global placement)
   Setup WNS, slow, both modes, 5% OCV   0 ns or more, +0.25 ns in func       +0.273 ns in func, +2.193 ns in
                                                                              shift (D7)
   Hold WNS, slow and fast, both modes   0 ns or more                         +0.025 ns at fast, +0.123 ns at
                                                                              slow (D7)
   clk_core insertion delay              at most 2.7 ns                       2.276 ns at slow, 0.993 ns at
                                                                              fast (D7)
   Skew beyond offsets, each clock       at most 0.6 ns                       clk_core 0.494 ns, clk_sample
                                                                              0.189 ns, clk_ring 0.051 ns at
                                                                              slow (D7)
   SRAM offset, slow / fast              -1.00 / -0.52 ns within 150 ps       -1.028 / -0.436 ns, worst sink
                                         after routing                        0.098 / 0.121 ns off (D7)
   C2 offset of each engine,             +0.25 / +0.13 ns to start, reset     +0.25 / +0.13 ns kept;
   slow / fast                           from placed timing, within 150 ps    +0.247 / +0.113 ns, worst sink
                                                                              0.057 ns off (D7)
   Hold buffers                          under 8% of standard-cell area       486 cells, 7,936 um2, 0.52%
                                                                              (D7)
   Routing layers                        signals on Metal1 to Metal5, grid    signals on Metal2 to Metal5,
                                         on Metal5 and TopMetal1, nothing     nothing on TopMetal2 (D7)
                                         on TopMetal2
   Static IR drop                        at most 3% each rail, fed at the     VSS 0.106% (1.27 mV), VDD
                                         chip's TopMetal2 crossings every     0.083% (D7)
                                         200 um
   Lowest channel rate of the eight      at least 10,750 ksymbol/s            10,761.9 ksymbol/s (hssync8 bench)
   ====================================  ===================================  ===============================

The power grid is that of hssync (Huangshan-SYNC specification, section 6),
laid over the larger core.
