==========================================
Huangshan-SYNC eight-channel integration
==========================================

.. sectnum::
   :depth: 1

Block and status
================

hssync8 (cell ``hssync8``) is the eight-channel Huangshan-SYNC: the block
``hssync`` with two engines of four channels, eight 512x32 SRAMs and the
whole 160-bit sample bus, closed flat in IHP SG13G2 with a scheduled clock
tree. Its design, floorplan, pins and scan are described in the
Huangshan-SYNC eight-channel derivative data sheet, and its clock offsets in
the Huangshan-SYNC eight-channel skew schedule. This document gives what the
chip needs to place, supply, clock and test it, and follows the
Huangshan-SYNC integration notes wherever nothing is said here.

hssync8 is released as 2.0, build D7. Its views are written by ``make handoff
LEVEL=hssync8`` into ``build/handoff/hssync8`` from the signed-off, routed
design, with the same set of files as hssync (Huangshan-SYNC integration,
Table 1), each named ``hssync8``: GDS with fill, LEF, Liberty at slow, typ
and fast (each corner written in a session of its own), netlist, SPEF at
each corner, stand-alone SDC for func and shift at each corner, the pin
table, the eight-channel skew schedule and the digests. The tables that the
hand-off generates from the database and the sign-off report (pins, supply
straps, IR drop, clock latency, port delays) are written into
``doc/generated/hssync8`` by ``make handoff-tables LEVEL=hssync8``, from
build D7 and its recorded sign-off run.

Physical
========

The die is 2,328.00 x 1,562.00 um (3,636,336 um2), fixed from hssync8's
first synthesis (run D1), with its origin at the south-west corner. The
block is placed in orientation R0 or MX only, as hssync, so that the sample
bus stays on the west and the equalizer ports on the east, and so that its
vertical TopMetal1 straps cross the chip's horizontal TopMetal2 straps.

Every signal pin is a 0.20 x 0.72 um rectangle on the die edge, on Metal2
on the north and south edges and on Metal3 on the west and east edges; the
288 pins by interface and engine are in the data sheet's Table 7. Against
hssync for the chip:

* the west edge carries ``sample_data[159:0]``, engine 0's half in the
  south and engine 1's in the north, with ``clk_sample`` and
  ``sample_rst_n`` between them;
* the east edge carries both engines' equalizer ports, engine 0 in the
  south half of the band between the SRAM rows and engine 1 in the north
  half; every ``eq_corr_*`` input is used and every ``eq_sym_*`` output is
  driven, so hssync's list of unused engine-1 ports (Huangshan-SYNC
  integration, section 5.4) does not apply;
* ``clk_core`` and ``core_rst_n`` enter on the south edge at x = 977.8 to
  978.7 um, in the channel nearest the centroid of the clk_core sinks;
* the scan ports are ``scan_in[15:0]`` and ``scan_out[15:0]``.

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole
outline; the chip may route over the block on TopMetal2 only, as over
hssync.

Power
=====

The grid is hssync's over the larger core: TopMetal1 straps as the block's
VDD and VSS pins, running the height of the core and alternating between
the nets, with Metal5 straps below them and Metal1 rails on every row.
The chip's TopMetal2 straps must run east-west over the block and land on
the TopMetal1 straps with TopVia2 at every crossing, each net's straps no
more than 200 um apart. Sign-off feeds each rail at those crossings, every
200 um (``make power-sources LEVEL=hssync8`` writes them from the
floorplan's DEF, whose straps are those of the final layout, into
``signoff/hssync8.sources.toml``). The static IR drop of the block
at the workload's activity, against its 3% limit per rail, and the chip's
share of it are given by sign-off; they have not been run for hssync8.

Clocks and timing
=================

The clocks, their frequencies, the modes and the port budgets are those of
hssync (Huangshan-SYNC integration, section 4): ``clk_core`` at 120 MHz,
``clk_sample`` at 25 MHz and ``clk_ring`` at 20 MHz, each asynchronous to
the others, and every clock at 25 MHz in scan shift mode. Every port budget
counts from the mean clock arrival at the block's port registers, so the
chip must clock the neighbours' registers of each interface with that
latency, within its own skew allowance. The mean arrivals of build D7 are
listed below, from the project's clock check on D7's final database with
sign-off's parasitics; the hand-off's generated tables give the same
figures.

.. table:: Table 1. Mean clock arrival at the port registers (D7)

   ==================  ==========  =========  ==========  ==========
   Interface           Clock       Registers  Slow        Fast
   ==================  ==========  =========  ==========  ==========
   ``eq_sym_*`` out    clk_core    48         1.968 ns    0.842 ns
   ``eq_corr_*`` in    clk_core    22         1.962 ns    0.843 ns
   ``sample_data`` in  clk_sample  1,280      0.939 ns    0.396 ns
   ``ring_in_*``       clk_ring    42         0.718 ns    0.315 ns
   ``ring_out_*``      clk_ring    9          0.711 ns    0.312 ns
   ==================  ==========  =========  ==========  ==========

These arrivals differ from hssync's; the chip must take them from hssync8's
own hand-off and not from hssync's.

Resets and test
===============

The resets are hssync's: ``core_rst_n``, ``sample_rst_n`` and
``ring_rst_n``, each low-active, asserted asynchronously and released
through the block's own synchronizers. Scan is full with sixteen chains,
``scan_in[i]`` to ``scan_out[i]``: chains 0 to 12 on clk_core, 13 and 14 on
clk_sample and 15 on clk_ring, at most 1,000 flip-flops each (data sheet,
Tables 8 and 9); ``scan_en`` and ``test_mode`` are held low in functional
mode. In shift mode the tester drives all three clock pins at 25 MHz.

Checks not run
==============

hssync8 is signed off as build D7 (release 2.0). The chip's own IR drop
with its TopMetal2 straps, vias and bumps, dynamic drop and
electromigration are not analysed by the block. The kit's density rules are
the chip's and are judged in a run of their own (release record, section
"Release 2.0 (D7)"); TopMetal2 is the chip's layer and empty in the block.
