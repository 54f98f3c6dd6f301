==========================================
Huangshan-SYNC skew schedule
==========================================

.. sectnum::
   :depth: 1

Offsets
=======

Three groups of clk_core sinks are clocked apart from the other registers on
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
   timing_t1           20     +0.25 ns    +0.13 ns    the Gardner product multiplies the C2
                                                      output; T2 gives up the same time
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

The timing_t1 group holds the timing loop's product registers
(``u_engine0.u_timing.t1_product*``), which take the C2 output through the
10 x 10 multiply of the Gardner detector. Left at the mean arrival, they lost
the C2 offset and any early skew of their own: on hssync8's D8 the worst
product register was captured 0.31 ns before the mean, for +0.215 ns against
the +0.25 ns setup target, and hssync's E16 had five such end points below
the target at global route. With the C2 offset the multiply keeps its whole
period. The paths from the product registers into stage T2, an adder and a
shift into the loop filter registers, had 2.4 ns of slack on D8 and give up
the 0.25 ns. Stage T2's worst paths start at its channel select
(``t1_channel``) instead, which stays at the mean arrival.

No other register carries an offset. Registers on port paths in particular
are left at the mean arrival, from which the port budgets count. The
clk_sample and clk_ring trees have no offsets.

Construction
============

The clock-tree step builds one tree for each clock with clusters of at most
eight sinks, ``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` above them and
an ``sg13g2_buf_16`` at the root. For clk_core it is run without its
insertion-delay split (``-no_insertion_delay``), so the free registers, the
63 clock gates and the four SRAMs hang from one trunk, and the registers
behind each gate from a subtree of their own below it.

``flow/clock_trunk.tcl`` then balances the gated branches on that trunk.
A gate's registers end later than the free registers by the gate and its
subtree, so each gate is moved up its own path of the trunk to the deepest
net from which its branch can still reach the free registers' mean arrival
(through an ``sg13g2_buf_4`` tap), and ``sg13g2_buf_2`` and then
``sg13g2_buf_1`` stages are added ahead of the gate, one at a time, for as
long as each brings the branch nearer the free registers at both corners.
A path between a free and a gated register thus shares the trunk down to
the gate's tap, and the reconvergence credit of the shared part applies.
A tap takes a trunk net only while the net drives fewer than the Liberty's
limit of 8 loads; a gate whose net is full hangs from the nearest tap on it
with room, or else from the next net up with room.

The carrier recurrence (its 489 registers in the fenced square) has a
subtree of its own. Before the tree is built, ``flow/recurrence_clones.tcl``
moves its registers from clk_core onto an ``sg13g2_buf_8``,
``recurrence_root``, at the square's centre, and replaces each of the four
``u_gate_context`` clock gates by copies, one for each group of at most
five of its registers (117 copies), on the root's net beside their
registers. The builder then makes one subtree over free and gated
recurrence registers alike. After the tree step, ``flow/cts.tcl`` takes the
copies' own trees out (each copy drives its registers directly) and lets
the subtree's first net take over the two binary levels below it, so that
it splits eight ways. ``flow/clock_trunk.tcl`` balances the root on the
trunk as a branch over the free recurrence registers, then lets each copy
that is still late climb its path in the subtree past full nets (never onto
the root's own net) and delays the early ones in ``sg13g2_buf_2`` and
``sg13g2_buf_1`` stages. Every path of the recurrence, free or gated, so
shares the clock path down to the subtree's first split. The other 59 gates
stay on the trunk as above.

The schedule is then applied by ``flow/cts.tcl`` with the groups of
``flow/skew_schedule.tcl``. A leaf net or SRAM clock pin of a group that
arrives too late is moved to a higher tap of the tree, one net higher again
while it stays late at both corners, and a chain of clock buffers is then
added ahead of it, one buffer at a time, for as long as each buffer brings
the branch nearer its targets at both corners. No move passes a clock
gate. Setup and hold are repaired afterwards against the built tree. The
hold buffers that the offsets call for at the fast corner stay under 8% of
the standard-cell area.

Up to release 1.1 (E8) the tree was split at its root into a
tree of the SRAMs and the clock gates and a tree of the free registers
behind delay buffers, all of ``sg13g2_buf_16``, so that a path into a gated
register shared only the clock port. The record "Setup margin of release
1.1", section 7, gives the change and its figures.

Results
=======

``scripts/check_clock_tree.tcl`` measures each group against its target at
its own corner, and the skew beyond the offsets, on the routed database with
the sign-off tool's extracted parasitics. The results of release 1.1.2
(run E12, code commit ``fa354e6``), the clean build of the tree described
above with the carrier recurrence's subtree and gate copies, are listed
below beside those of release 1.1.1 (run E10).

.. table:: Table 2. Offsets, targets and results

   ==================  ======  ==========  ==========  ==========  ==========
   Group               Corner  Target      Routed      Routed      Worst sink
                                           (E10)       (E12)       (E12)
   ==================  ======  ==========  ==========  ==========  ==========
   sram_clock          slow    -1.00 ns    -1.050 ns   -1.083 ns   -0.102 ns
   sram_clock          fast    -0.52 ns    -0.446 ns   -0.458 ns   +0.074 ns
   carrier_c2          slow    +0.25 ns    +0.238 ns   +0.256 ns   +0.082 ns
   carrier_c2          fast    +0.13 ns    +0.098 ns   +0.101 ns   -0.043 ns
   ==================  ======  ==========  ==========  ==========  ==========

Each result is the group's mean offset, and the last column is the worst
single sink's distance from its target on E12's routed design, within the
150 ps tolerance at both corners (E10: 0.099 ns at worst).

The rest of the tree on the routed design is listed below.

.. table:: Table 3. Insertion delay and skew, routed (E12)

   ==========  ======  ==================  ==========================  ==========
   Clock       Corner  Insertion, latest   Skew beyond the offsets     E10 skew
   ==========  ======  ==================  ==========================  ==========
   clk_core    slow    2.102 ns            0.562 ns over 4,977 sinks   0.323 ns
   clk_core    fast    0.882 ns            0.215 ns                    0.179 ns
   clk_sample  slow    0.791 ns            0.194 ns over 710 sinks     0.197 ns
   clk_sample  fast    0.328 ns            0.079 ns                    0.080 ns
   clk_ring    slow    0.640 ns            0.073 ns over 98 sinks      0.081 ns
   clk_ring    fast    0.271 ns            0.028 ns                    0.030 ns
   ==========  ======  ==================  ==========================  ==========

The limits are 2.7 ns of clk_core insertion delay and 0.6 ns of skew beyond
the offsets. E10's clk_core insertion was 2.044 ns at slow and 0.859 ns at
fast. The clk_core skew of E12 is 38 ps inside its limit: its latest sink,
``g_channel[2].loss_reg[5]``, sits behind a buffered copy of its channel's
context gate, and its earliest, ``push_sum[7]``, is a free register outside
the recurrence. Every recurrence path meets at the subtree's first split
(``clkbuf_0_recurrence_root_clock``), 1.210 ns into its launch clock path
(``scripts/recurrence_clock.tcl`` on the slow SPEF). No clock net drives
more than 8 loads (1,984 nets), the worst clock-pin slew at typical is
104.6 ps against 150 ps (sign-off), and the hold buffers that the flow
added cover 0.06% of the standard-cell area (30 cells, 490 um2; E10
0.08%), under the limit of 8%.

Port-register latency
=====================

Port budgets count from the mean clock arrival at the port registers. The
chip balances the clock of each neighbouring block to these arrivals, which
are listed below for each corner.

.. table:: Table 4. Mean clock arrival at the port registers, routed (E12)

   ==================  ==========  =========  ==========  ==========  ==================
   Interface           Clock       Registers  Slow        Fast        E10 slow / fast
   ==================  ==========  =========  ==========  ==========  ==================
   east outputs        clk_core    24         1.737 ns    0.743 ns    1.748 / 0.742 ns
   east inputs         clk_core    11         1.805 ns    0.770 ns    1.755 / 0.744 ns
   sample inputs       clk_sample  640        0.770 ns    0.320 ns    0.768 / 0.319 ns
   ring inputs         clk_ring    37         0.580 ns    0.248 ns    0.580 / 0.249 ns
   ring outputs        clk_ring    9          0.577 ns    0.248 ns    0.577 / 0.249 ns
   ==================  ==========  =========  ==========  ==========  ==================

Against release 1.1.1 the east outputs move 11 ps earlier at slow and the
east inputs 50 ps later at slow and 26 ps later at fast; the sample and
ring ports move by 2 ps or less. The chip balances the neighbours' clocks
to the new figures.

The east-port budgets of 5.417 ns outside and 2.67 ns inside the block count
from these arrivals. The equalizer's clock must arrive at its registers with
the same latency at each corner, within the chip's own skew allowance.
