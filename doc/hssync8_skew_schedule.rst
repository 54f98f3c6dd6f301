==========================================
Huangshan-SYNC eight-channel skew schedule
==========================================

.. sectnum::
   :depth: 1

Offsets
=======

hssync8 schedules the same two kinds of clk_core sinks as hssync
(Huangshan-SYNC skew schedule, section 1), in both engines: the eight SRAM
clock pins early, and each engine's carrier C2 output registers late. An
offset is the mean clock arrival at a group's pins less the mean arrival at
the unscheduled clk_core registers, positive when late, with a target at the
slow corner (1.08 V, 125 C) and one at the fast corner (1.32 V, -40 C), each
met within 150 ps at its own corner. The tool that builds and checks them
works on single pins and leaf nets, so each SRAM and each C2 leaf is held to
the group's target on its own.

.. table:: Table 1. Scheduled offsets of hssync8

   ======================  =====  ==========  ==========  ===========================================
   Group                   Sinks  Slow        Fast        Reason
   ======================  =====  ==========  ==========  ===========================================
   sram_clock, engine 0    4      -1.00 ns    -0.52 ns    SRAM read access plus the wire to the read
                                                          registers, as in hssync; the early clock
                                                          also covers the SRAM input hold
   sram_clock, engine 1    4      -1.00 ns    -0.52 ns    the same, engine 1's SRAM row (north)
   carrier_c2, engine 0    24     +0.25 ns    +0.13 ns    the complex multiply is the long stage of
                                                          the carrier recurrence; C3 gives up the
                                                          same time
   carrier_c2, engine 1    24     +0.25 ns    +0.13 ns    the same, engine 1's recurrence
   ======================  =====  ==========  ==========  ===========================================

The targets start from the released ones (Huangshan-SYNC design review,
DR-25) and were checked against hssync8's own timing rather than changed:
at placement (run D2) no end point was below the +0.25 ns setup target, and
at global route (run D6) the seven below it all lie in engine 0's timing
loop, none in a carrier C3 stage, so each engine's C3 has the slack that
the released C2 target takes from it. The groups are named in
``flow/skew_schedule.tcl``, which the flow and the project's clock check
share; the two engines' pins match its patterns.

No other register carries an offset. Registers on port paths are left at
the mean arrival, from which the port budgets count. The clk_sample and
clk_ring trees have no offsets.

Construction
============

The schedule is built as hssync's at the clock tree stage (Huangshan-SYNC
skew schedule, section 2), with four steps of hssync8's own, set in its
level file ``flow/hssync8.mk``:

* The tree places a buffer every 200 um of its wires (hssync: 100 um). The
  core is 1.42 times wider, and the shorter spacing made twelve stages.
* Each SRAM takes its tap before the trunk is balanced, on the lowest net
  with room that arrives 0.35 ns ahead of its slow target; the trunk
  otherwise fills every upper net and the SRAMs fall to the clock port's
  net (run D3).
* After global routing, ``flow/clock_rebalance.tcl`` measures every clk_core
  sink on global-route parasitics. Each SRAM and C2 leaf is brought towards
  its targets by series buf_2 stages, each register leaf more than 0.25 ns
  early of the registers' mean at slow is delayed, and the buffer of the
  largest stage delay on the path of each leaf more than 0.25 ns late takes
  the next drive strength. Global routes moved single branches by up to
  0.2 ns against the placement estimate on which the tree is balanced
  (run D5).
* Before the ECO of the routed design, ``flow/clock_eco.tcl`` measures the
  sinks on parasitics extracted as sign-off extracts them. An SRAM or C2
  leaf more than 50 ps early of its slow target takes the buf_2 stages that
  bring it nearest its targets at both corners, one more than 50 ps late
  loses the series stage that drives it alone where that brings it nearer,
  and an early register leaf is delayed into the window.

Results
=======

The results below are those measured so far, each with its run and its
parasitics. The routed results on sign-off's parasitics are to be added
with hssync8's sign-off run; until then the offsets are not signed off.

.. table:: Table 2. Offsets, targets and results of hssync8

   ============  ======  ========  =====================  =====================  =======================
   Group         Corner  Target    Global route (D6)      After clock ECO (D6,   Routed, sign-off
                                                          ECO extraction)
   ============  ======  ========  =====================  =====================  =======================
   sram_clock    slow    -1.00 ns  -1.021 ns, worst       -0.981 ns, worst       pending
                                   0.057 ns off           0.121 ns off
   sram_clock    fast    -0.52 ns  -0.452 ns, worst       -0.414 ns, worst       pending
                                   0.125 ns off           0.153 ns off (fail)
   carrier_c2    slow    +0.25 ns  +0.247 ns, worst       +0.234 ns, worst       pending
                                   0.196 ns off (fail)    0.056 ns off
   carrier_c2    fast    +0.13 ns  +0.117 ns, worst       +0.115 ns, worst       pending
                                   0.082 ns off           0.039 ns off
   ============  ======  ========  =====================  =====================  =======================

Each result is the group's mean offset over both engines and its worst
single sink's distance from the target. The clock ECO of D6 was the first
version, which only delayed; the SRAM miss at fast after it (bank 1 of each
engine, late at both corners) is the reason for the second version, which
also takes a late stage out (runs record "Placement and clock tree of
hssync8").

.. table:: Table 3. Insertion delay and skew of clk_core

   ==========================  ====================  ======================  ==========
   Item                        Global route (D6)     After clock ECO (D6)    Limit
   ==========================  ====================  ======================  ==========
   Insertion, latest, slow     2.540 ns              2.272 ns                2.7 ns
   Skew beyond offsets, slow   0.461 ns              0.502 ns                0.6 ns
   Skew beyond offsets, fast   0.225 ns              0.246 ns                0.6 ns
   ==========================  ====================  ======================  ==========
