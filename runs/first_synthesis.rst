=========================================
First synthesis and the number of engines
=========================================

Runs R1 and R2, 2026-12-20. The whole RTL was synthesized by the flow
(``make synth``, Yosys with the slow library) once with ``ENGINES = 2`` and
once with ``ENGINES = 1``, and each unit was mapped separately by
``flow/synth_units.tcl`` for the breakdown.

Cell counts
===========

The counts are given without the buffers that ABC inserts, which the
floorplan step removes before placement.

.. table:: Table 1. Cells at the first synthesis

   =========================  ==============  ==============
   Item                       ENGINES = 2     ENGINES = 1
   =========================  ==============  ==============
   Flat netlist, all cells    122,816         41,778
   ABC buffers                63,710          11,469
   Logic cells                59,106          30,309
   Flip-flops                 11,032          5,620
   Clock gates                119             63
   Unit total (by unit)       55,286          28,166
   =========================  ==============  ==============

By unit, one engine (``u_engine0``) maps to 27,113 cells and 809,407 um2
including its four SRAMs (318,880 um2), the configuration registers to 619
cells and the ring node to 413 cells. The second engine is an exact copy.

Decision
========

The specification sets ``ENGINES`` to the value whose count lies nearest
33,000 cells. With two engines the logic count is 59,106, 26,106 away; with
one it is 30,309, 2,691 away. ``ENGINES = 1`` was chosen and is the default
of ``hssync``. The block then serves channels 0 to 3 with four SRAMs, drives
engine 1's outputs to zero and does not read its inputs.

With two engines the 9,518 clk_core flip-flops also exceed nine chains of
1,000, so the scan target could not have been met without a tenth core chain.
