=============================
Metal and Activ fill (F1, F2)
=============================

Runs F1 (2026-12-20, on the GDS of E4) and F2 (2026-12-21, on the GDS of
the signed-off build E5): ``flow/fill.py`` through ``make fill``, the kit's
density deck through ``make fill-density``, and a sign-off trial of DRC and
LVS on the filled GDS with the kit's density rules turned on, in a copy of
the sign-off configuration that was not committed. The databases and
parasitics were not changed, so no timing includes the fill.

1 Fill
======

The fill script places boxes on the filler datatype of Metal1 to Metal5 and
Activ in the top cell, in tiles of 100 um, 0.42 um (Metal1), 0.6 um (Metal2
and Metal3) and 1.0 um (Metal4 and Metal5) clear of drawn shapes and 1.0 um
clear of the SRAMs below Metal5. TopMetal1 carries the grid and TopMetal2 is
left to the chip. On E5 it ran for 13 minutes on one core::

   fill.py: 50/22 458473 um2, 25.39% of the die
   fill.py: 67/22 459539 um2, 25.45% of the die
   fill.py: 1/22 36720 um2, 2.03% of the die

A first trial on E4 with the platform's 1.2 um between fill boxes left
Metal4 and Metal5 at 32.7% and 34.4%, so the space was cut to 0.6 um.

2 Density
=========

The kit's density deck gave the global figures below.

.. table:: Table 1. Global density before and after fill

   ==========  =======  =======  =======  =======  =========
   Layer       E4       F1       E5       F2       Minimum
   ==========  =======  =======  =======  =======  =========
   Activ       31.87%   33.90%   32.04%   34.07%   35%
   GatPoly     18.49%   18.49%   18.40%   18.40%   15%
   Metal1      28.10%   35.71%   28.36%   35.81%   35%
   Metal2      12.78%   29.32%   12.97%   28.62%   35%
   Metal3      16.06%   31.02%   16.28%   30.38%   35%
   Metal4      11.27%   37.48%   11.34%   36.73%   35%
   Metal5      12.84%   39.34%   13.07%   38.52%   35%
   TopMetal1   10.27%   10.27%   10.27%   10.27%   25%
   TopMetal2   0.00%    0.00%    0.00%    0.00%    25%
   ==========  =======  =======  =======  =======  =========

On F2 the deck reports AFil.g, M2.j, M3.j, M2Fil.h (three 800 um windows),
TM1.c and TM2.c. Activ fill has little room in the cell rows, since each
NWell edge takes 2 um and filler cells carry no Activ. Metal2 and Metal3 are
routed too densely for more fill at a 0.6 um keep-out, and the SRAM
interiors (17.7% of the die) cannot be filled below Metal5. TopMetal1 holds
the grid alone and TopMetal2 is the chip's, so both rules are met only with
the chip's fill over the block.

3 Sign-off trial
================

F1, ``signoff run`` with ``--only drc,lvs -j 4``::

   FAIL  drc          3 of 9 items passed, 2634 s
           fail rule/AFil.g, rule/M2.j, rule/M2Fil.h (2 windows), rule/M3.j,
                rule/TM1.c, rule/TM2.c
   PASS  lvs          10 of 10 items passed, 864 s

The fill broke no rule of the main or extra decks, and the checks that the
GDS matches the database passed. F2, the same trial with ``-j 10``::

   FAIL  drc          3 of 9 items passed, 2919 s: rule/AFil.g, rule/M2.j, rule/M2Fil.h (3 windows),
                      rule/M3.j, rule/TM1.c, rule/TM2.c
   PASS  lvs          10 of 10 items passed, 494 s

Only the six density rules fail, so the fill on E5 breaks no other rule.

4 Timing
========

Extraction reads the database, which has no fill. The fill beside, above and
below the routed wires of E4 was measured in the filled GDS and turned into
added capacitance per um of wire with a parallel-plate model and the
technology LEF's layer data: 25.7, 24.3, 29.9 and 18.6 aF/um on Metal2 to
Metal5 for grounded fill with fringe. Added to every net of E4's sign-off
parasitics and timed again in OpenSTA, it moved the worst setup path
(``t1_channel[0]`` to ``sweep_start[3]``, +57.8 fF, 8.7% of its load) from
+0.072 ns to -0.054 ns with a quarter of that capacitance (floating fill,
plate term alone) and to -0.439 ns with all of it. The design's worst path
then became another one at -0.519 ns. The estimate was not repeated on E5,
whose setup margin is smaller (+0.045 ns).

5 Open
======

The fill is not in the signed-off GDS, ``[decks] density`` is not turned on,
and the hand-off GDS is the unfilled layout. The fill must either be seen by
the extraction or keep farther from signal wires, and the setup margin of
the ECO must cover it, before the density rules can be judged at sign-off.
Six density rules would then stand in ``signoff/pending`` with the figures
above.
