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
   timing_t1, engine 0     20     +0.25 ns    +0.13 ns    the Gardner product multiplies the C2
                                                          output; T2 gives up the same time
   timing_t1, engine 1     20     +0.25 ns    +0.13 ns    the same, engine 1's timing loop
   ======================  =====  ==========  ==========  ===========================================

The targets start from the released ones (Huangshan-SYNC design review,
DR-25) and were checked against hssync8's own timing rather than changed:
at placement (runs D2 and D7) no end point was below the +0.25 ns setup
target, at global route (run D6) the seven below it all lay in engine 0's
timing loop, and on D7's sign-off parasitics no end point is below it
(project's setup margin check), so each engine's C3 has the slack that
the released C2 target takes from it. The groups are named in
``flow/skew_schedule.tcl``, which the flow and the project's clock check
share; the two engines' pins match its patterns.

The timing_t1 groups were added after D8, whose worst end point was engine
0's product register ``u_timing.t1_product[18]``, captured 0.31 ns before
the mean behind the C2 offset (+0.215 ns against the +0.25 ns target). On
D8 the paths from the product registers into stage T2 had 2.4 ns of slack
(Huangshan-SYNC skew schedule, section 1).

No other register carries an offset. Registers on port paths are left at
the mean arrival, from which the port budgets count. The clk_sample and
clk_ring trees have no offsets.

Construction
============

The schedule is built as hssync's at the clock tree stage (Huangshan-SYNC
skew schedule, section 2), with five steps of hssync8's own, set in its
level file ``flow/hssync8.mk``:

* Each engine's timing loop, registers and clock gates, hangs from the
  clock root of its carrier recurrence, so the timing_t1 group sits in the
  same subtree as the carrier_c2 group whose outputs it captures.
* The tree places a buffer every 200 um of its wires (hssync: 100 um). The
  core is 1.42 times wider, and the shorter spacing made twelve stages.
* Each SRAM takes its tap before the trunk is balanced, on the lowest net
  with room that arrives 0.35 ns ahead of its slow target; the trunk
  otherwise fills every upper net and the SRAMs fall to the clock port's
  net (run D3).
* After global routing, ``flow/clock_rebalance.tcl`` measures every clk_core
  sink on global-route parasitics. Each SRAM and C2 leaf is brought towards
  its targets by series buf_2 stages, each register leaf more than 0.15 ns
  early of the registers' mean at slow is delayed, and the buffer of the
  largest stage delay on the path of each leaf more than 0.15 ns late takes
  the next drive strength. Global routes moved single branches by up to
  0.2 ns against the placement estimate on which the tree is balanced
  (run D5), and the recurrence roots' gate copies end up to 0.4 ns after
  the mean (run D10).
* Before the ECO of the routed design, ``flow/clock_eco.tcl`` measures the
  sinks on parasitics extracted as sign-off extracts them. An SRAM or C2
  leaf more than 50 ps early of its slow target takes the buf_2 stages that
  bring it nearest its targets at both corners, one more than 50 ps late
  loses the series stage that drives it alone where that brings it nearer,
  and an early register leaf is delayed into the window.

Results
=======

The routed results below are those of build D7 (commit ``f4cef72``), from
the project's clock check (``make check-clocks``) on D7's final database
with sign-off's parasitics of its recorded run at each corner.

.. table:: Table 2. Offsets, targets and routed results of hssync8 (D7)

   ============  ======  ========  ================================================  ==========
   Group         Corner  Target    Routed, sign-off parasitics (D7)                  Worst miss
   ============  ======  ========  ================================================  ==========
   sram_clock    slow    -1.00 ns  -1.028 ns (engine 0 -1.049, engine 1 -1.006 ns)   0.098 ns
   sram_clock    fast    -0.52 ns  -0.436 ns (engine 0 -0.445, engine 1 -0.427 ns)   0.121 ns
   carrier_c2    slow    +0.25 ns  +0.247 ns (engine 0 +0.255, engine 1 +0.239 ns)   0.057 ns
   carrier_c2    fast    +0.13 ns  +0.113 ns (engine 0 +0.120, engine 1 +0.106 ns)   0.042 ns
   ============  ======  ========  ================================================  ==========

Each result is the group's mean offset over both engines, with each
engine's mean, and the worst single sink's distance from the target; every
sink lies within 150 ps of its target at both corners. On D7 the clock ECO
took the series stage out of three late SRAM leaves (bank 1 of each engine
and bank 0 of engine 0) and delayed eight sets of sinks (runs record
"Builds E15 and D7 of the mended RTL", section 3).

.. table:: Table 3. Insertion delay and skew (D7, sign-off parasitics)

   ==============================  ===========  ===========  ==========
   Item                            Slow         Fast         Limit
   ==============================  ===========  ===========  ==========
   clk_core insertion, latest      2.276 ns     0.993 ns     2.7 ns
   clk_core skew beyond offsets    0.494 ns     0.223 ns     0.6 ns
   clk_sample skew                 0.189 ns     0.083 ns     0.6 ns
   clk_ring skew                   0.051 ns     0.021 ns     0.6 ns
   ==============================  ===========  ===========  ==========

Over 9,854 clk_core sinks, 1,414 clk_sample sinks and 99 clk_ring sinks.
The clock gates drive at most five registers each (323 gates) and no clock
net more than eight loads (3,847 clock nets).
