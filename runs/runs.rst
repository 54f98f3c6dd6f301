===================
Huangshan-SYNC runs
===================

Every flow run that decided something is listed below, newest last. Slack is
at the slow corner in mode func unless the record says otherwise, with ideal
clocks before the clock tree. A dash means the stage did not produce the figure.

.. table:: Table 1. Runs

   ====  ==========  ============  ==========  =========  ========  ==========  =====  ==========  =============================
   Run   Date        Stage         WNS (ns)    TNS (ns)   Hold      Overflow    DRC    Cell area   Record
                                                          (ns)                         (um2)
   ====  ==========  ============  ==========  =========  ========  ==========  =====  ==========  =============================
   R1    2026-12-20  synthesis     -           -          -         -           -      -           first_synthesis.rst (ENGINES = 2)
   R2    2026-12-20  synthesis     -           -          -         -           -      -           first_synthesis.rst (ENGINES = 1)
   R3    2026-12-20  placement     -0.008      -          -         -           -      -           first_placement.rst (ENGINES = 2)
   R4    2026-12-20  placement     +0.004      0.000      -         -           -      685,549     first_placement.rst (ENGINES = 1)
   R5    2026-12-20  placement     +0.022      0.000      -         -           -      696,098     first_placement.rst (pilot acquisition RTL)
   R6    2026-12-20  global route  -1.013      -51.7      +0.049    0           -      791,029     first_clock_tree.rst (schedule 0.50 ns on C2)
   R7    2026-12-20  global route  -0.681      -          -         -           -      -           first_clock_tree.rst (trial, C2 at 0.30 ns)
   R8    2026-12-20  placement     +0.103      0.000      -         -           -      650,577     first_route.rst (trial, ABC area script)
   R9    2026-12-20  routed        +0.085      0.000      +0.026    0           0      746,386     first_route.rst (first whole sign-off run)
   E1    2026-12-20  ECO           +0.085      0.000      +0.028    -           0      -           first_route.rst (one antenna miss)
   E2    2026-12-20  ECO           +0.085      0.000      +0.028    -           0      746,771     first_route.rst, signoff.csv
   R10   2026-12-20  routed        -0.087      -0.28      -         0           0      -           second_route.rst (ten settling evaluations)
   E3    2026-12-20  ECO           +0.016      0.000      +0.042    -           -      743,940     second_route.rst (setup repair in the ECO)
   R11   2026-12-20  global route  +0.02       0.000      -         0           0      -           second_route.rst (five counting segments)
   E4    2026-12-20  ECO           +0.072      0.000      +0.050    -           0      744,015     second_route.rst, signoff.csv
   R12   2026-12-20  ECO           -           -          -         -           -      -           third_route.rst (scratch folder, same figures as R13)
   R13   2026-12-20  global route  -0.040      -0.04      +0.050    0           0      759,994     third_route.rst (clean build, fixed outline)
   E5    2026-12-21  ECO           +0.045      0.000      +0.034    -           0      760,393     third_route.rst, signoff.csv (SIGNOFF PASS)
   F1    2026-12-20  fill (E4)     -           -          -         -           6      -           fill.rst (density rules on, trial)
   F2    2026-12-21  fill (E5)     -           -          -         -           6      -           fill.rst (density deck)
   F3    2026-12-21  fill (E5)     +0.016      0.000      +0.035    -           -      -           fill.rst (trials, slack with the fill as grounded metal)
   E6    2026-12-21  ECO           +0.045      0.000      +0.034    -           0      760,393     fill.rst, signoff.csv (clean build, layout of E5)
   F4    2026-12-21  fill (E6)     +0.016      0.000      +0.035    -           2      -           fill.rst, release.rst (SIGNOFF OPEN, release FAIL)
   F5    2026-12-21  fill (E6)     +0.015      0.000      +0.035    -           -      -           fill.rst (TopMetal1 fill), ir.rst (runs I1 to I8)
   E7    2026-12-21  ECO           +0.045      0.000      +0.034    -           0      760,393     release.rst, signoff.csv (clean build, layout of E6)
   F6    2026-12-21  fill (E7)     +0.015      0.000      +0.035    -           1      -           release.rst (SIGNOFF OPEN, release FAIL, TM2.c)
   G1    2026-12-21  placement     -0.497      -5.286     -         -           -      673,899     setup_margin.rst (fence with SRAM boxes, stopped)
   G2    2026-12-21  global route  +0.163      0.000      -         0           -      788,656     setup_margin.rst (fence, kept)
   G3    2026-12-21  global route  -0.006      -0.006     -         0           -      763,975     setup_margin.rst (fence, other rounds)
   G4    2026-12-21  global route  +0.025      0.000      -         0           -      791,247     setup_margin.rst (clock trunk)
   G5    2026-12-21  global route  +0.163      0.000      -         0           -      788,612     setup_margin.rst (repair hook, margin 0.05)
   G6    2026-12-21  global route  +0.25       0.000      -         0           -      790,361     setup_margin.rst (repair hook, margin 0.30, kept)
   G7    2026-12-21  global route  -           -          -         -           -      -           setup_margin.rst (clock trunk, margin 0.30, stopped)
   E8    2026-12-21  ECO           +0.406      0.000      +0.031    0           0      790,674     setup_margin.rst, release.rst, signoff.csv (release 1.1)
   F7    2026-12-21  fill (E8)     +0.247      0.000      +0.031    -           1      -           release.rst (SIGNOFF OPEN, release FAIL, TM2.c)
   H1    2026-12-21  global route  +0.342      0.000      -         0           -      761,498     setup_margin.rst (buf_4/buf_8 clock tree, split kept)
   H2    2026-12-21  global route  +0.339      0.000      -         0           -      764,719     setup_margin.rst (buf_8 clock tree, split kept)
   H3    2026-12-21  global route  +0.334      0.000      -         0           -      759,207     setup_margin.rst (one clock trunk, gates balanced on it)
   E9    2026-12-21  ECO           +0.446      0.000      +0.061    0           0      759,580     setup_margin.rst, release.rst, signoff.csv (clean build of 13c5159, not released: fanout)
   F8    2026-12-21  fill (E9)     +0.278      0.000      +0.061    -           1      -           release.rst (SIGNOFF FAIL: electrical, TM2.c)
   H4    2026-12-21  global route  +0.252      0.000      -         0           -      760,259     setup_margin.rst (taps held to 8 loads a net)
   H5    2026-12-21  global route  +0.276      0.000      -         0           -      760,016     setup_margin.rst (taps shared on a full net)
   H6    2026-12-21  global route  +0.334      0.000      -         0           -      -           setup_margin.rst (taps shared at every level, SRAM offset missed)
   H7    2026-12-22  global route  +0.352      0.000      -         0           -      762,264     setup_margin.rst (recurrence subtree, not kept)
   E10   2026-12-22  ECO           +0.328      0.000      +0.058    0           0      760,341     setup_margin.rst, release.rst, signoff.csv (clean build of 1f6d420, release 1.1.1)
   F9    2026-12-22  fill (E10)    +0.291      0.000      +0.061    -           1      -           release.rst (SIGNOFF OPEN, release FAIL, TM2.c)
   H8    2026-12-22  global route  +0.311      0.000      -         0           -      743,100     setup_margin.rst (clock gate copies, skew and SRAM offset missed)
   H9    2026-12-22  global route  +0.290      0.000      -         0           -      -           setup_margin.rst (recurrence subtree with gate copies, skew missed by 2 ps)
   H10   2026-12-22  clock tree    -           -          -         -           -      -           setup_margin.rst (subtree levels taken out everywhere, stopped)
   H11   2026-12-22  global route  +0.285      0.000      -         0           -      -           setup_margin.rst (gate copies climb, skew and SRAM offset missed)
   H12   2026-12-22  global route  +0.299      0.000      -         0           -      757,409     setup_margin.rst (first split eight ways, copies climb, kept)
   H13   2026-12-22  global route  +0.313      0.000      -         0           -      -           setup_margin.rst (copies also take nets beside their path, not built)
   E11   2026-12-22  ECO           +0.397      0.000      +0.021    0           0      757,822     setup_margin.rst (clean build of 0e77c9f, SIGNOFF FAIL: clock slew at typical, not released)
   H14   2026-12-22  global route  +0.255      0.000      -         0           -      -           setup_margin.rst (gate copies cut by load, slew met, skew 1 ps inside)
   H15   2026-12-22  global route  +0.291      0.000      -         0           -      -           setup_margin.rst (looser load budget, 60 pins over the slew limit)
   H16   2026-12-22  global route  +0.299      0.000      -         0           -      -           setup_margin.rst (buf_4 behind gates over 28 fF, kept)
   E12   2026-12-22  ECO           +0.426      0.000      +0.020    0           0      759,408     setup_margin.rst, release.rst, signoff.csv (build of fa354e6, release 1.1.2)
   F10   2026-12-22  fill (E12)    +0.267      0.000      +0.024    -           1      -           release.rst (SIGNOFF OPEN, release FAIL, TM2.c)
   E13   2026-12-22  ECO           +0.426      0.000      +0.020    0           0      759,408     release.rst, signoff.csv (single-commit build of c8d11b1, release 1.1.3, equal to E12)
   F11   2026-12-22  fill (E13)    +0.267      0.000      +0.024    -           1      -           release.rst (SIGNOFF OPEN, release FAIL, TM2.c)
   E14   2026-12-23  ECO           +0.426      0.000      +0.020    0           0      759,408     release.rst, signoff.csv (single-commit build of 1d90c8a, release 1.1.4, equal to E13)
   F12   2026-12-23  fill (E14)    +0.267      0.000      +0.024    -           0      -           release.rst (SIGNOFF PASS, release PASS; density run FAIL on TM2.c alone)
   E15   2026-12-24  global route  +0.211      -          -         0           -      -           mended_rtl.rst (mended RTL; sign-off FAIL on crossings, then on one SRAM output's load)
   E15   2026-12-24  ECO           +0.404      0.000      +0.047    0           0      759,319     mended_rtl.rst, signoff.csv (ECO and fill of 64f1e7d, again at f4cef72 with equal figures; SIGNOFF PASS)
   E16   2026-12-25  global route  +0.045      -          -         0           -      -           mended_rtl.rst (A/53 mend at f1f7029; five end points below +0.25 ns)
   E16   2026-12-25  ECO           +0.327      0.000      +0.040    0           0      765,314     mended_rtl.rst, signoff.csv (ECO repaired nothing; SIGNOFF PASS)
   E17   2026-12-25  global route  +0.270      -          -         0           -      -           mended_rtl.rst (second A/53 mend at ca154f0, timing_t1 group; no end point below +0.25 ns)
   E17   2026-12-25  ECO           +0.452      0.000      +0.040    0           0      780,303     mended_rtl.rst, signoff.csv (clean build of ca154f0; SIGNOFF PASS; utilization 55.1% fails the floorplan check)
   E18   2026-12-25  global route  +0.094      -          -         0           -      -           mended_rtl.rst (Booth multipliers at 010ef39, 54.5% at the floorplan; 26 end points below +0.25 ns)
   E18   2026-12-25  ECO           +0.262      0.000      +0.039    0           0      784,015     mended_rtl.rst, signoff.csv (clock ECO and ECO at 488622f, again at 054e5b9 with equal figures; SIGNOFF PASS; every own check passes)
   ====  ==========  ============  ==========  =========  ========  ==========  =====  ==========  =============================

The change of the segment lock rule that R10 and R11 build is recorded in
``segment_lock.rst`` (model run M1). R12 and R13 build the freeze of
``34fb035``, whose model runs are recorded in ``lock_in_noise.rst`` (M2) and
``carrier_acquisition.rst`` (M3). The DRC column of a global route row is that
of the detailed route that followed it. The slack of a fill row is read with
the fill extracted as grounded metal (``make fill-timing``), and its DRC
column counts the failing rules of the block's sign-off run; from F12 on the
kit's density rules are not part of it and run in a density run of their own.

The runs of the eight-channel derivative hssync8 are listed below in the
same form.

.. table:: Table 2. Runs of hssync8

   ====  ==========  =======================  ==========  =========  ========  ==========  =====  ==========  ===========================================================
   Run   Date        Stage                    WNS (ns)    TNS (ns)   Hold      Overflow    DRC    Cell area   Record
                                                                     (ns)                         (um2)
   ====  ==========  =======================  ==========  =========  ========  ==========  =====  ==========  ===========================================================
   D1    2026-12-23  synthesis and floorplan  -           -          -         -           -      1,246,271   hssync8_first_synthesis.rst (cell area with scan twins)
   D2    2026-12-23  placement                +0.341      0.000      -         -           -      1,398,462   hssync8_clock_tree.rst (ideal clocks)
   D3    2026-12-23  clock tree               -           -          -         -           -      -           hssync8_clock_tree.rst (stopped in the skew schedule)
   D4    2026-12-23  clock tree               +0.05       0.000      +0.05     -           -      -           hssync8_clock_tree.rst (early SRAM taps; clock net fanout 16)
   D5    2026-12-23  global route             +0.193      0.000      -         0           -      -           hssync8_clock_tree.rst (skew 0.670 ns and one SRAM offset open)
   D6    2026-12-23  global route, routing    +0.228      0.000      -         0           0      -           hssync8_clock_tree.rst (clock rebalance: skew 0.461 ns; one C2 sink 0.196 ns early)
   D7    2026-12-24  global route             +0.137      -          -         0           -      -           mended_rtl.rst (mended RTL; tree stopped on a pile of four buffers, then passed; 43 end points below +0.25 ns)
   D7    2026-12-24  ECO and fill             +0.273      0.000      +0.025    0           0      1,526,330   mended_rtl.rst, release.rst, signoff.csv (ECO and fill of f4cef72; release 2.0)
   D8    2026-12-25  global route             +0.183      -          -         0           -      -           mended_rtl.rst (A/53 mend at f1f7029; four end points below +0.25 ns)
   D8    2026-12-25  ECO                      +0.157      0.000      +0.027    0           -      -           mended_rtl.rst (first round at 79abe23 after RSZ-0074 and the slew fixes; setup margin below +0.25 ns)
   D8    2026-12-25  ECO and fill             +0.215      0.000      +0.027    0           0      1,532,121   mended_rtl.rst, signoff.csv (second ECO round at 328b822; SIGNOFF PASS)
   D9    2026-12-25  placement                -1.07       -          -         -           -      -           mended_rtl.rst (48ebe86: a pile of 52 buffers in front of the NCO, chain check failed)
   D9    2026-12-25  global route             -0.049      -          -         0           -      -           mended_rtl.rst (8049057: piles removed, sizing alone; 79 end points below +0.25 ns)
   D9    2026-12-25  global route             +0.142      -          -         0           -      -           mended_rtl.rst (ca154f0: 38 end points below +0.25 ns, engine 0's history sum and engine 1's T3)
   D9    2026-12-25  routing and clock ECO    -0.111      -          -         0           -      -           mended_rtl.rst (ca154f0: engine 1's T2 from t1_channel; ECO stopped twice on RSZ-0074)
   D9    2026-12-25  ECO, first round         +0.17       -          -         0           -      -           mended_rtl.rst (1eed9a6: _056490_ routed again after RSZ-0074; second round stopped on derotated_ontime)
   D9    2026-12-25  ECO and fill             +0.177      0.000      +0.034    0           0      1,555,979   mended_rtl.rst, signoff.csv (054e5b9: second round without setup repair; SIGNOFF PASS; 5 end points below +0.25 ns)
   D10   2026-12-26  clock tree               -0.089      -          -         -           -      -           hssync8_setup_margin.rst (the timing loop on the trunk, as D9; 83 end points below +0.25 ns)
   D10   2026-12-26  clock tree               +0.021      -          -         -           -      -           hssync8_setup_margin.rst (bf7e931: the timing loop below the recurrence roots; 71 end points below +0.25 ns)
   D10   2026-12-26  global route             +0.132      -          -         0           -      -           hssync8_setup_margin.rst (window 0.25 ns: registers spread over 0.635 ns, over the skew limit)
   D10   2026-12-26  clock tree               -0.141      -          -         -           -      -           hssync8_setup_margin.rst (only the timing loop's ungated registers below the roots; not kept)
   D10   2026-12-26  global route             +0.221      -          -         0           -      -           hssync8_setup_margin.rst (62d1696: window 0.15 ns, spread 0.558 ns; 3 end points below +0.25 ns)
   D10   2026-12-26  routing                  +0.019      -          -         0           0      -           hssync8_setup_margin.rst (before the clock ECO; 16 end points below +0.25 ns)
   D10   2026-12-26  ECO and fill             +0.114      0.000      +0.025    0           0      1,570,430   hssync8_setup_margin.rst, signoff.csv (62d1696; SIGNOFF FAIL on clocks, clock-pin slew at typical; 2 end points below +0.25 ns)
   ====  ==========  =======================  ==========  =========  ========  ==========  =====  ==========  ===========================================================
