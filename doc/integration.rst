==========================================
Huangshan-SYNC integration
==========================================

.. sectnum::
   :depth: 2

.. include:: generated/outline.rst

Block
=====

Huangshan-SYNC (cell ``hssync``) is a hard block in IHP SG13G2, closed flat
with one engine (``ENGINES = 1``), four 512x32 SRAMs and a scheduled clock
tree. It is delivered as the views listed below, which ``make handoff``
writes into ``build/handoff`` from the routed design. Figures in this
document are marked with the run that made them. Tables taken from the
database, the stand-alone SDC and the sign-off report are generated into
``doc/generated`` by ``make handoff-tables`` and refresh with each rebuild.

.. table:: Table 1. Hand-off views

   ===============================  ===================================================================
   File                             Contents
   ===============================  ===================================================================
   ``hssync.gds``                   layout of the block with its metal and Activ fill (section 7.1)
   ``hssync.lef``                   abstract: outline, pins, supply straps, obstructions
   ``hssync_slow.lib``              timing model at 1.08 V, 125 C
   ``hssync_typ.lib``               timing model at 1.20 V, 25 C
   ``hssync_fast.lib``              timing model at 1.32 V, -40 C
   ``hssync.v``                     final netlist with the antenna diodes, without fillers and decaps
   ``hssync_<corner>.spef``         sign-off parasitics at slow_1p08V_125C, typ_1p20V_25C and
                                    fast_1p32V_m40C
   ``hssync_<mode>_<corner>.sdc``   stand-alone constraints for func and shift at each corner
   ``hssync_pins.csv``              every signal pin with its edge, layer, centre and antenna areas
   ``skew_schedule.rst``            the skew schedule document
   ``SHA256SUMS``                   digests of the files above
   ===============================  ===================================================================

Release 1.1.4 (run E14) replaces releases 1.1.3 (E13), 1.1.2 (E12) and
1.1.1 (E10). Its design and views are those of release 1.1.2 and 1.1.3:
the same RTL, netlist, floorplan, clock tree, routing and fill. Release
1.1.4 changes the block's sign-off, which no longer runs the kit's density
rules (section 7.1), and gives the chip's share of density in section 7.2.
Against release 1.1.1, for the chip:

* The LEF's outline and pins are release 1.0.1's: the LEF of E14 reduced
  to its size and the rectangles of every pin gives the same 324 lines
  (the size, 280 signal pins and 43 supply straps) as a rebuild of release
  1.0.1 to pin placement, and the SRAMs keep their size and place. The
  obstructions and the inside of the block changed.
* clk_core is one trunk, and the carrier recurrence has a subtree of its
  own with copies of its clock gates. The east inputs' registers take the
  clock 50 ps later at slow and 26 ps later at fast than in release 1.1.1,
  the east outputs' 11 ps earlier at slow; the sample and ring ports move
  by 2 ps or less (Huangshan-SYNC skew schedule, section 4). The chip must
  balance the neighbours' clocks to these figures. The port budgets are
  unchanged.
* Power at the bench workload is 43.77 mW (release 1.1.1 42.76 mW, release
  1.0.1 48.86 mW), of it 11.69 mW in the clock network.
* The Liberty views, the netlist, the SPEF and the stand-alone SDC are
  those of E14 and must replace all of release 1.1.1's; their timing
  differs.

Each Liberty view is written by the flow's abstract step in a session of
its own, from the routed database with the sign-off parasitics of its
corner. The models carry no on-chip variation derate (section 4.4).

Physical
========

Outline and orientation
-----------------------

The die is |die_width| x |die_height| um (run |outline_run|), with its
origin at the south-west corner. The block is placed in orientation R0 or
MX only, so that the sample bus stays on the west and the equalizer port on
the east, facing their neighbours. MX keeps the west and east edges,
exchanges the north and south edges and reverses the order of the pins
along the west and east edges. Rotated placements are not supported,
because the block's vertical TopMetal1 straps must cross the chip's
horizontal TopMetal2 straps.

Pins
----

Every signal pin is a 0.20 x 0.72 um rectangle on the die edge, on Metal2 on
the north and south edges and on Metal3 on the west and east edges.

.. include:: generated/pins.rst

The sample bus of engine 0 (``sample_data[79:0]``) lies in the south half of
the west edge and that of engine 1 in the north half, with ``clk_sample``
and ``sample_rst_n`` between them. The equalizer port lies on the east edge
between the SRAM rows, and ``clk_core`` enters on the south edge through the
channel between the middle SRAMs.

Keep-outs and routing over the block
------------------------------------

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole
outline. The chip may route over the block on TopMetal2 only, and it must
reach every signal pin from outside the outline on the pin's own layer. No
halo is required beyond the outline, because the block's own cells keep
10 um from the die edge on every side.

Power
=====

Supply pins
-----------

The block is supplied on TopMetal1 straps, which are its VDD and VSS pins.
They run the height of the core and alternate between the nets, every
37.8 um. The straps are listed below.

.. include:: generated/supply_pins.rst

The chip's TopMetal2 straps must run east-west over the block and land on
these straps with TopVia2 at every crossing, within the y extent given
above. The straps of each net must be no more than 200 um apart, in any
phase, and VDD and VSS straps alternate. A 4.0 um strap holds two TopVia2
cuts across, so a crossing with a TopMetal2 strap 10 um wide holds 2 x 5
cuts. The largest current of one crossing at the workload's power is
0.75 mA, a small part of the 10 mA that the technology allows each cut.
The block's grid has the TopMetal1 straps 4.0 um wide on a 75.6 um pitch per
net, and below them Metal5 straps on a 105.84 um pitch and Metal1 rails on
every row.

IR drop
-------

.. include:: generated/ir_drop.rst

The drops of the block and the chip add at every cell. The limit is 3% of
1.2 V on each rail, so the chip's grid must keep the supply at the
crossings within the share left in the last column. Sign-off fed each rail
at the crossings of TopMetal2 straps 200 um apart, the widest pitch allowed
(section 3.1). The chip's own TopMetal2 and TopVia2 are not part of the
block's figure. The block's drop comes mainly from its Metal1 rails between
two via stacks, so it hardly depends on the pitch: on the same layout it was
0.80 mV on VDD at 100 um (run I2) and 0.78 mV with the whole straps fed (E6).

Clocks and timing
=================

Clocks
------

The block has three clocks, each asynchronous to the others: ``clk_core``
at 120 MHz, ``clk_sample`` at 25 MHz and ``clk_ring`` at 20 MHz. In scan
shift mode every clock runs at 25 MHz. The chip owns the clocks up to the
pins. Inside the block, every port budget counts from the mean clock
arrival at the registers, so the neighbour's registers on each interface
must be clocked with the same latency, within the chip's own skew
allowance.

.. include:: generated/clock_latency.rst

The mean arrivals at the port registers of each interface, at slow and
fast, are given in the skew schedule document (Huangshan-SYNC skew schedule,
section 4). They lie within 300 ps of the mean over every register.

Port budgets
------------

The budgets of each mode are set out below, as the share of the clock
period that lies outside the block. They count from the mean clock arrival
at the block's registers.

.. table:: Table 2. Port budgets by mode

   ============================  ==========  =======================  ======================
   Ports                         Clock       Functional, max / min    Scan shift, max / min
   ============================  ==========  =======================  ======================
   ``sample_data``               clk_sample  18 ns / 0 ns             20 ns / 0 ns
   ``eq_corr_*`` (in)            clk_core    5.417 ns / 0 ns          20 ns / 0 ns
   ``eq_sym_*`` (out)            clk_core    5.417 ns / 0 ns          20 ns / 0 ns
   ``ring_in_*`` (in)            clk_ring    25 ns / 0 ns             20 ns / 0 ns
   ``ring_out_*`` (out)          clk_ring    25 ns / 0 ns             20 ns / 0 ns
   ``scan_in``, ``scan_out``     chain's     50% / 0%                 50% / 0%
   ``scan_en``, ``test_mode``    clk_core    4.167 ns / 0 ns          20 ns / 0 ns
   Reset ports                   own clock   wire at most 8.333 ns    wire at most 8.333 ns
   ============================  ==========  =======================  ======================

The stand-alone SDC gives each budget as a number against the ideal clock
edge at the port. An input delay is the budget plus the reference register's
clock arrival, and an output delay is the budget less it. The numbers hold
for their own corner only, and the clocks must be propagated.

.. include:: generated/port_delays.rst

Each east output is driven directly by a flip-flop and each east input goes
directly into one, and the sample bus is captured directly by the FIFO
storage flip-flops. Inputs with zero minimum delay are met for hold at the
fast corner inside the block.

Liberty models
--------------

The models are extracted timing models. Each input has setup and hold
constraints against its clock pin, and each output a clock-to-output delay
against the output load. The clock latency inside the block is part of
these figures, so they count from the chip's clock arrival at the block's
clock pin. Each clock pin also carries the block's minimum and maximum
clock tree delay. The chip must time the model with propagated clocks,
because with an ideal clock the timer takes that tree delay off every
clock-to-output arc. The models are written with ``scan_en`` and
``test_mode`` free, so they hold the worse of the functional and scan paths
at every pin. The model writer gives VDD and VSS as plain inputs without
power pin attributes, so they must be left unconnected in the chip's timing
netlist.

Accuracy
--------

``make check-views`` reads the views back. OpenROAD reads the LEF with the
kit's technology LEF and compares its size and every pin with the database.
For each corner, OpenSTA times the hand-off netlist with its SPEF and the
project constraints, reads the Liberty model in a wrapper that instantiates
``hssync``, and compares ports, directions and the setup, hold and
clock-to-output figures of every east and west port. It also compares every
port delay of the stand-alone func SDC with the delay that the project
constraints apply. The tolerances are listed below.

.. table:: Table 3. Tolerances of the read-back check

   ========================================  ======================================================
   Comparison                                Tolerance
   ========================================  ======================================================
   Model against the netlist, no derate      10 ps
   Model against sign-off timing             10 ps plus 5% of data delay and clock latency
   Stand-alone SDC against the project SDC   0.6 ps (rounding to 0.1 ps)
   LEF pins against the database             5 nm in position, exact layer and direction
   ========================================  ======================================================

The 10 ps covers the driving cell's slew, which the model leaves out, and
table interpolation. Sign-off derates every cell and net delay by 5% late
and early, while the models carry no derate, so the chip must apply its own
margin for on-chip variation to the model's arcs.

Resets and test
===============

Resets
------

Each of ``core_rst_n``, ``sample_rst_n`` and ``ring_rst_n`` is active low,
asserted asynchronously and released through a two-stage synchronizer in
its own domain. ``sample_rst_n`` and ``ring_rst_n`` must be held low for at
least three rising edges of their own clock with the clock running, and
``core_rst_n`` for at least four rising edges of ``clk_ring`` with
``clk_ring`` running. The
wire from a reset port to its synchronizers is bounded to 8.333 ns and
carries no hold check, so the chip needs no timing relation between a reset
and its clock beyond that. The behaviour of the ports during each reset is
given in the interface specification (Huangshan-SYNC interface, section 7).

Test ports
----------

``test_mode`` and ``scan_en`` must be driven by the chip's test controller
and held at 0 in functional operation. In scan shift mode both are 1, every
clock runs at 25 MHz from its pin, every clock gate is open and every reset
synchronizer passes its raw port, so the resets must then be held inactive
by the tester. Both ports are static in each mode and are constrained by
case analysis. Their input budget is half the core period.

Scan chains
-----------

.. include:: generated/scan_chains.rst

Each chain shifts on the rising edge of its clock, with ``scan_in[i]``
captured by the first flip-flop and ``scan_out[i]`` driven by the last.
Chains 9 and 10 must shift on ``clk_sample`` and chain 11 on ``clk_ring``,
each at 25 MHz, so the tester drives all three clock pins in shift mode.

Unused engine-1 ports
=====================

The ports are those of two engines, and with ``ENGINES = 1`` those of
engine 1 carry no function. The inputs listed below are not read, and the
chip must tie each of them to 0 with a tie cell, so that no pin is left
floating. The outputs listed are driven 0 in every cycle and may be left
unconnected.

.. table:: Table 4. Engine-1 ports with ENGINES = 1

   ========================================================  ===  ==========================
   Ports                                                     Dir  Chip connection
   ========================================================  ===  ==========================
   ``sample_data[159:80]``                                   in   tie to 0
   ``eq_corr_valid[1]``, ``eq_corr_chan[3:2]``,              in   tie to 0
   ``eq_corr_phase[15:8]``
   ``eq_sym_valid[1]``, ``eq_sym_chan[3:2]``,                out  leave open
   ``eq_sym_data[39:20]``, ``eq_sym_first[1]``
   ========================================================  ===  ==========================

Sign-off lists exactly these ports as unread inputs and constant outputs.

Fill, density and antennas
==========================

Fill and density
----------------

The block is delivered filled. The flow's fill stage (``make fill``) adds
fill shapes on the filler datatype of Activ, Metal1 to Metal5 and TopMetal1
to the GDS, in the top cell only, with the kit's filler rules. Metal fill
keeps at least 0.42 um from drawn metal, 1.0 um from TRANS, 1.0 um around
the SRAMs below Metal5, and 1.5 um from the clock wires and the wires of
setup-critical paths on their own layer (0.5 um on the layers beside).
TopMetal1 fill lies in 10 x 10 um blocks between the grid's straps, 3.0 um
from them and 5.0 um from the protected Metal5 wires below. TopMetal2 is
left to the chip.

The block's sign-off judges the filled GDS with the kit's main and extra
DRC rules, so the fill's widths, spacings and enclosures are judged with
the block. It does not run the kit's density rules. The kit states each
of them as a global density of the chip or as the coverage of any
800 x 800 um2 chip area, so they are rules of the chip: a block judged
alone fails the global rule of a layer that it leaves to the chip
(TopMetal2) whatever its own quality, and its own 800 um windows are not
the chip's. Sign-off runs the density rules in a run of their own,
``make density``: the same filled GDS and the same locked limits, with the
kit's main rules and its density rules, and its own output folder. That
run adds nothing to the block's verdict. Its result on release 1.1.4
(build E14) is in Table 5: every density rule passes but the global
TopMetal2 rule (TM2.c), on the chip's layer.

.. table:: Table 5. Density before fill (E10) and after fill (E14)

   =========  ============  ==============  =====================  ======  ======  ====================
   Layer      Global        800 um windows  Kit's rules            Before  After   Density run (E14)
   =========  ============  ==============  =====================  ======  ======  ====================
   Activ      35% to 55%    25% to 65%      AFil.g, .g1, .g2, .g3  31.90%  36.00%  pass
   GatPoly    at least 15%  -               GFil.g                 18.25%  18.22%  pass
   Metal1     35% to 60%    25% to 75%      M1.j, .k, M1Fil.h, .k  28.30%  36.43%  pass
   Metal2     35% to 60%    25% to 75%      M2.j, .k, M2Fil.h, .k  13.19%  39.58%  pass
   Metal3     35% to 60%    25% to 75%      M3.j, .k, M3Fil.h, .k  16.14%  40.33%  pass
   Metal4     35% to 60%    25% to 75%      M4.j, .k, M4Fil.h, .k  12.36%  35.88%  pass
   Metal5     35% to 60%    25% to 75%      M5.j, .k, M5Fil.h, .k  13.47%  37.85%  pass
   TopMetal1  25% to 70%    -               TM1.c, .d              10.27%  27.82%  pass
   TopMetal2  25% to 70%    -               TM2.c, .d              0.00%   0.00%   TM2.c fails (chip's)
   LBE        at most 20%   -               LBE.i                  0.00%   0.00%   pass
   =========  ============  ==============  =====================  ======  ======  ====================

The densities come from ``make fill-density`` (the kit's density deck over
the whole die) on E10's GDS without fill and on E14's with it; the density
run printed the same figures for E14. The window rules check 800 x 800 um
windows over the block's outline against the kit's bounds. The density run
also ran the slit rules of Metal1 to TopMetal2 (Slt.i, 6% of slits in any
metal plate over 35 x 35 um), which pass. The release record, section
"Release 1.1.4 (E14)", gives the density run's output.

Sign-off's extraction reads the routed database, which holds no fill, so
the signed-off timing does not include it. ``make fill-timing`` times the
design with the fill added to the extraction as grounded metal, which bounds
the floating fill from above. On E14 the worst setup slack at slow is
+0.267 ns (``u_correlator.p1_sum_b_i[10]``) against +0.426 ns without fill,
and hold is +0.024 ns with fill against +0.020 ns without (both at fast,
into ``u_carrier.c1_i[7]``). Setup and hold with the fill are non-negative
in both modes at every corner. The Liberty views carry the timing without
fill.

What the chip owes for density
------------------------------

The block brings its own fill and the densities of Table 5 on its outline.
The chip must supply the rest:

* TopMetal2 over the block's outline. The chip's TopMetal2 straps and fill
  must cover between 25% and 70% of the outline, so that the block's area
  does not pull the chip's global TopMetal2 density out of the kit's
  bounds (TM2.c and TM2.d). Two straps of 10 um for every 200 um, for
  example, cover 10%, and the chip's TopMetal2 fill must add the rest.
* The chip's own density runs: the kit's density rules of every layer
  over the whole chip, global and in every 800 x 800 um2 window, with the
  block's GDS and its fill counted. A window that straddles the block's
  edge takes the block's densities on its part of the window.
* No other fill over the block. The block's own fill is in place on Activ
  and on Metal1 to TopMetal1, GatPoly meets its rule without fill, and the
  abstract obstructs Metal1 to TopMetal1, so the chip places fill on
  TopMetal2 alone over the outline.

Antennas
--------

The block's own nets were repaired for antenna rules in routing, and
sign-off found no net that breaks an antenna rule. The LEF carries no
antenna data, so the areas that each pin connects to inside the block are
given below and, pin by pin, in ``hssync_pins.csv``. The chip must check its
own wires to the block's pins against these areas.

.. include:: generated/antenna.rst

Checks not run and estimates
============================

The following checks were not run on the block, or rest on an estimate:

* The block's sign-off does not run the kit's density rules, which are
  the chip's (section 7.1). They run in a sign-off run of their own on the
  same GDS, where every one passes but the global TopMetal2 rule (TM2.c),
  on the chip's layer; the chip's density runs judge them with the chip
  (section 7.2).
* Sign-off's timing and power do not include the fill. Its effect on timing
  is bounded by an extraction with the fill as grounded metal (section 7.1).
* The static IR drop is computed with ideal supplies at the crossings of the
  chip's TopMetal2 straps (section 3.2). The drop in the chip's TopMetal2,
  TopVia2 and bumps is the chip's. Dynamic IR drop and electromigration were
  not analysed.
* Timing was signed off without crosstalk. The parasitics of the three
  corners are one extraction, with the capacitance scaled by 1.12 at slow and
  0.88 at fast and the resistance unscaled.
* The fast corner uses the SRAM's model at -55 C beside the standard cells'
  model at -40 C, since the kit has no SRAM model at -40 C.
* The Liberty models carry no on-chip variation derate and differ from
  sign-off by up to the tolerance of Table 3.
* The GDS was not read back against the LEF. The LEF is checked against the
  database, which sign-off's LVS compared with the GDS.
