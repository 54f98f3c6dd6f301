==========================================
Huangshan-SYNC skew schedule
==========================================

.. sectnum::
   :depth: 1

Offsets
=======

Two groups of clk_core sinks are clocked apart from the other registers on
purpose. An offset is the mean clock arrival at a group's pins less the mean
arrival at the unscheduled clk_core registers, positive when late. Offsets
are built from clock buffers, whose delay scales with the corner, so each
group has a target at the slow corner (1.08 V, 125 C) and one at the fast
corner (1.32 V, -40 C), and each is met within 150 ps at its own corner.

The groups, their reasons and their targets are listed below.

.. table:: Table 1. Scheduled offsets

   ==================  =====  ==========  ==========  ===========================================
   Group               Sinks  Slow        Fast        Reason
   ==================  =====  ==========  ==========  ===========================================
   sram_clock          4      -1.00 ns    -0.52 ns    SRAM read access (6.38 to 6.69 ns at slow)
                                                      plus the wire to the read registers; the
                                                      early clock also covers the SRAM input
                                                      hold of up to 0.91 ns
   carrier_c2          24     +0.25 ns    +0.13 ns    the 10 x 10 complex multiply is the long
                                                      stage of the four-cycle carrier recurrence;
                                                      C3 gives up the same time
   ==================  =====  ==========  ==========  ===========================================

The sram_clock group holds the A_CLK pins of the four accumulator SRAMs
(``u_engine0.g_bank[*].u_ram.u_sram``). The carrier_c2 group holds the C2
output registers of the carrier loop (``u_engine0.u_carrier.derotated_*``:
valid, channel, on-time flag, I and Q).

The C2 target was first 0.50 ns at slow, as planned. The first clock tree
showed that C3, which slices and forms the phase error from the C2 outputs,
cannot give up 0.50 ns: the path from ``derotated_i`` to ``c3_slicer`` was
then the worst in the block at -1.01 ns on global-route estimates (run R6),
and at 0.30 ns the worst path moved elsewhere (run R7). The target was
therefore set from placed timing to 0.25 ns at slow, within the 0.37 ns that
C3 showed after placement in run R9, and to 0.13 ns at fast in the same
ratio as the SRAM group.

No other register carries an offset. Registers on port paths in particular
are left at the mean arrival, from which the port budgets count. The
clk_sample and clk_ring trees have no offsets.

Construction
============

The tree is built by the clock-tree step with clusters of at most eight
sinks. The schedule is then applied by ``flow/cts.tcl`` with the groups of
``flow/skew_schedule.tcl``. A leaf net of a late group that arrives too late
is moved to a higher tap of the tree, and a chain of clock buffers is then
added ahead of each leaf net or SRAM clock pin, one buffer at a time, for as
long as each buffer brings the branch nearer its targets at both corners.
Setup and hold are repaired afterwards against the built tree. The hold
buffers that the offsets call for at the fast corner stay under 8% of the
standard-cell area.

Results
=======

``scripts/check_clock_tree.tcl`` measures each group against its target at
its own corner, and the skew beyond the offsets, on the routed database with
the sign-off tool's extracted parasitics. The results of release 1.1 (run
E8) are listed below beside those of release 1.0.1 (run E7, whose routed
design is E5's).

.. table:: Table 2. Offsets, targets and results

   ==================  ======  ==========  ==========  ==========  ==========
   Group               Corner  Target      Routed      Routed      Worst sink
                                           (E7)        (E8)        (E8)
   ==================  ======  ==========  ==========  ==========  ==========
   sram_clock          slow    -1.00 ns    -0.985 ns   -1.003 ns   -0.035 ns
   sram_clock          fast    -0.52 ns    -0.440 ns   -0.447 ns   +0.086 ns
   carrier_c2          slow    +0.25 ns    +0.280 ns   +0.256 ns   +0.059 ns
   carrier_c2          fast    +0.13 ns    +0.117 ns   +0.104 ns   -0.050 ns
   ==================  ======  ==========  ==========  ==========  ==========

Each result is the group's mean offset, and the last column is the worst
single sink's distance from its target on E8's routed design, within the
150 ps tolerance at both corners (E7: 0.098 ns at worst). E8 is the clean
build of the code commit of release 1.1, with the same tree scripts as E7;
its placement differs (the carrier recurrence is fenced), so the tree was
built again.

The rest of the tree on the routed design is listed below.

.. table:: Table 3. Insertion delay and skew, routed (E8)

   ==========  ======  ==================  ==========================  ==========
   Clock       Corner  Insertion, latest   Skew beyond the offsets     E7 skew
   ==========  ======  ==================  ==========================  ==========
   clk_core    slow    2.086 ns            0.474 ns over 4,977 sinks   0.336 ns
   clk_core    fast    0.923 ns            0.205 ns                    0.152 ns
   clk_sample  slow    0.726 ns            0.137 ns over 710 sinks     0.139 ns
   clk_sample  fast    0.324 ns            0.066 ns                    0.065 ns
   clk_ring    slow    0.592 ns            0.040 ns over 98 sinks      0.029 ns
   clk_ring    fast    0.267 ns            0.017 ns                    0.013 ns
   ==========  ======  ==================  ==========================  ==========

The limits are 2.7 ns of clk_core insertion delay and 0.6 ns of skew beyond
the offsets. E7's clk_core insertion was 2.068 ns at slow and 0.923 ns at
fast. The hold buffers that the flow added cover 0.47% of the
standard-cell area (226 cells, 3,690 um2; E7 0.35%), under the limit of 8%.

Port-register latency
=====================

Port budgets count from the mean clock arrival at the port registers. The
chip balances the clock of each neighbouring block to these arrivals, which
are listed below for each corner.

.. table:: Table 4. Mean clock arrival at the port registers, routed (E8)

   ==================  ==========  =========  ==========  ==========  ==================
   Interface           Clock       Registers  Slow        Fast        E7 slow / fast
   ==================  ==========  =========  ==========  ==========  ==================
   east outputs        clk_core    24         1.766 ns    0.790 ns    1.806 / 0.813 ns
   east inputs         clk_core    11         1.783 ns    0.799 ns    1.812 / 0.817 ns
   sample inputs       clk_sample  640        0.711 ns    0.313 ns    0.782 / 0.347 ns
   ring inputs         clk_ring    37         0.561 ns    0.256 ns    0.521 / 0.231 ns
   ring outputs        clk_ring    9          0.565 ns    0.260 ns    0.524 / 0.234 ns
   ==================  ==========  =========  ==========  ==========  ==================

The east-port budgets of 5.417 ns outside and 2.67 ns inside the block count
from these arrivals. The equalizer's clock must arrive at its registers with
the same latency at each corner, within the chip's own skew allowance.
