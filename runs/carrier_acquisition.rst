==========================================
Seeded outer-level acquisition (model M3)
==========================================

1 Cause
=======

The carrier loop acquired on the pilot term alone, and outer-level decisions
drove only the lock detector, where the specification's text asks for
acquisition on outer-level decisions at high gain with the correlator's peak
seeding both loops. The gear change also came before segment lock in most
starts (median 200 to 272 us against 0.93 ms), so the seeds, which are given
only in acquisition, were seldom applied.

2 Attempts
==========

Three forms were measured in the model, each with 100 random starts per
offset and sign (level 0.8 to 1.2, +/-20 ppm, any carrier and timing phase,
25 dB SNR). A start acquires when both seeds have been applied by its first
gear change, the gear change comes within the stated time, and the pilot
stays within 25 degrees and the channel in tracking over the next 1,024
symbols.

.. table:: Table 1. Attempts

   ====  ======================================================  ==========  ==========  ==========
   No.   Form                                                    -20 kHz     +20 kHz     -30 kHz
   ====  ======================================================  ==========  ==========  ==========
   1     outer-level term and pilot weight from a cold start      -           -           95/100
   2     pilot stage, carrier seed, then outer-level term alone   96/100      97/100      97/100
         in the phase and the pilot term in the frequency only
   3     pilot stage, carrier seed, then ``Q' (a + 4)`` on outer  100/100     100/100     99/100
         decisions and ``4 Q'`` otherwise
   ====  ======================================================  ==========  ==========  ==========

Attempt 1 is the earlier time-boxed trial. Attempts 2 and 3 ran with the
segment lock rule of the previous freeze. In attempt 2 the frequency loaded
at the gear change lay 0.69 kHz rms and up to 1.7 kHz off, because the lock
point of the outer-level term moves with the timing error while the timing
integrator does not run in acquisition, and in one start a carrier seed
74 degrees off let the integrator run away to -24 kHz. Keeping the pilot
weight in the phase error anchors the lock point to the pilot, which does not
depend on timing (0.40 kHz rms of load error, no drop in 80 starts).

3 Gear change on the timing seed
================================

With the segment lock rule of model run M2 the gear change comes about 1 ms
later. Attempt 3 then missed 2 of 200 starts at +/-20 kHz (-20 kHz trials 19
and 91) and 2 of 200 at +/-30 kHz. In each the gear change fell on the timing
seed's own interpolant or the one after it::

   trial 19 -20000.0 ppm -2.0 level 0.82
     t=2613 us tracking=0 seed=('seed', 2)
     t=2614 us tracking=1
     t=2671 us tracking=0
     t=2944 us tracking=1

The lock detector's count had been reached before the seed's step, and the
channel left tracking 50 to 80 us later. The timing seed now restarts the
count, so N small errors in a row after the seed are needed (Huangshan-SYNC
specification, section 3.8). A second variant that also restarted the
settle count gave the same pass and was not taken.

4 Figures
=========

``model/check_lock_detector.py`` with the final model (``make model``, which
passes whole)::

     offset  trials  median us  latest us  worst angle  seeded  failed
       30k     100       2581       3124          7.4     100       0
      -30k     100       2580       3035         12.8     100       0
   PASS

At +/-20 kHz the same check gave medians of 2,586 and 2,591 us, latest 2,947
and 2,999 us, worst angles 7.5 and 7.9 degrees and 0 failures. Both seeds
were applied in all 400 starts. ``model/check_recovery.py``::

   step        starts          left          back  end pilot  flips  failed
   phase120         8    40 to    53   148 to   268        5.7      0       0
   half_turn        8    46 to    68   249 to   420        7.1      1       0
   slip_late        8             -             -        3.7      0       0
   slip_early       8             -             -        2.5      0       0
   mute             8             -             -        0.0      0       0
   PASS

Without the ``|CQ|`` comparison of the polarity check and the carrier seed
(DR-19, DR-22) all 16 timing slips took a wrong polarity flip, and a muted
input gave a carrier seed of 99 degrees (``tests/cases/recovery_without_guard.sh``).

5 Open
======

The first gear change now comes at 2.5 to 3.1 ms, against 0.2 to 0.6 ms with
the pilot detector, since it waits for segment lock and for the timing seed
8 segments later. No start beyond +/-30 kHz was run. The acquisition loop
keeps the pilot weight in its phase error, as the tracking gear does.

6 A/53 channel
==============

The model's stimulus rolls the upper band edge off over 1.24 MHz (0.4424 to
0.5576 of the symbol rate), twice the 0.62 MHz of ATSC A/53. The stimulus
source now also gives the A/53 shape (``roll_off=vsb_source.A53_ROLL_OFF``),
and the bench vectors keep the earlier shape, so both generators still
reproduce every committed vector file byte for byte. The new check
``model/check_acquisition.py`` (``make model``) runs 256 cold starts per
offset and sign at +/-20 and +/-30 kHz on the A/53 shape, with +/-20 ppm,
level 0.8 to 1.2, any carrier phase and a timing phase drawn over the whole
symbol, and applies the acquisition rule of the specification (Huangshan-SYNC
specification, section 3.12). It fails on the present design::

     offset  starts  acquired  seeded  median us  latest us  worst angle
       +20k     256       254     256       2603       3308          9.9
       -20k     256       253     255       2622       3357         10.7
       +30k     256       254     256       2613       3500         14.5
       -30k     256       250     255       2620       3473         11.5
   FAIL -20 kHz start 97: gear change at 2884 us, pilot at 2.6 degrees, back to acquisition 681 symbols later
        -7.5 ppm, level 1.15, timing seed 2499 us, settled 55%, longest run 15, timing error before -0.081,
        load error +0.75 kHz, loss peak 382, timing error after -0.091
   FAIL -30 kHz start 0: no gear change in 3.70 ms
        -19.4 ppm, level 0.85, timing seed 2489 us, settled 6%, longest run 11, timing error before +0.170
   FAIL 13 of 1024 starts

The miss rate of 1.3% is of the order of the 0.8% seen in simulation of the
RTL. The check's
default takes 8 to 9 minutes with 6 jobs. With a loss count of 0 it fails on
every start (``tests/cases/acquisition_no_loss_count.sh``).

Cause
-----

The misses come from the timing loop. Measured open loop, the in-phase
Gardner detector on the A/53 spectrum has half the slope of the earlier
shape (0.35 against 0.70 level units squared per 0.1 symbol) with the same
self-noise (22 level units squared rms). The carrier loop follows the data
rotation that a timing error gives, which lowers the restoring slope further
(2.7 against 5.1 per symbol). In 1,024 traced starts the large-error rate of
the tracking gear over the 1,024 symbols after the first gear change was
0.20 on average, and it followed the mean timing error of those symbols
(correlation 0.80), not the frequency loaded at the gear change (0.31). Open
loop, strobes 0.06 symbol off give 0.38 and strobes 0.1 symbol off give 0.51,
where the loss rule trips at 0.4. Nine of the eleven drops had strobes 0.085
to 0.14 symbol off. The other two had a loaded frequency 1.4 and 1.5 kHz off.

In acquisition only the proportional path runs, and in 96 starts its static
error grew from 0.016 to 0.040 symbol at 20 ppm. Late gear changes follow
it. In the start traced longest (gear change at 3.59 ms) the lock detector
mostly reached 2 to 8 small errors in a row while the strobes lay 0.1 to
0.17 symbol early, and 15 once they came within 0.05. The settle count was 7 for only 27% of the time after the
timing seed, about as often as with the earlier shape. In the start at
-30 kHz without a gear change the pilot stage ran away to +50 to +80 kHz
from the first samples. The same start acquires on the earlier shape.

Register defaults cannot mend this. On 96 starts a proportional shift one
lower (0x0031, 0x0041) raised the timing jitter in acquisition from 0.062
to 0.106 symbol rms and the misses from 1 to 3, and one higher (0x0043)
gave 5 misses, four of them at 14 to 19 ppm without a gear change by 3.5 ms.
In 12 starts of 6 ms the higher shift lowered the rms of the 512-symbol mean
timing error in tracking from 0.053 to 0.041 symbol. The tracking gear wants
the lower proportional gain and acquisition the higher one. A smaller N or a
larger lock threshold shortens the gear change but does not reach the drops.
The loss rule cannot tell strobes 0.12 symbol off from random decisions at
any threshold.

Candidate loop change
---------------------

Two fields of ``TIMING_GAIN`` that the bench vectors leave at 0 were tried
in the model. Bits 11:8, when not 0, replace the proportional shift in the
tracking gear. Bit 12 lets the integrator run in acquisition once the timing
seed has been applied (``timing_seeded`` before the interpolant). This form
of bit 12 is kept in the check as a study variant, not in the model::

   $ python3 model/check_acquisition.py --timing-gain 0x1342 --study seed-integrator

.. table:: Table 2. A/53 acquisition check, same starts

   ===============================  =======  =======  =======  =======  =======
   TIMING_GAIN                      +20 kHz  -20 kHz  +30 kHz  -30 kHz  Missed
   ===============================  =======  =======  =======  =======  =======
   0x0042 (earlier default)         254/256  253/256  254/256  250/256  13
   0x1342 (seed integrator)         255/256  253/256  256/256  254/256  6
   ===============================  =======  =======  =======  =======  =======

It removed eleven of the thirteen misses, but four others appeared, three
drops with strobes 0.10 to 0.13 symbol off and one with a loaded frequency
1.5 kHz off.

Timing seed
-----------

The strobe error was traced through the timing seed in 96 starts (trials
500 to 523) with the earlier defaults, as listed below. The seed does not
follow the error it should remove::

   seed (1/256 symbol)   mean   7.3   std  31.1
   before seed           rms 0.060  largest 0.150 symbol  (512 symbols)
   after seed            rms 0.129  largest 0.437 symbol  (128 symbols)
   before gear change    rms 0.057  largest 0.121 symbol  (256 symbols)
   after gear change     rms 0.050  largest 0.134 symbol  (1,024 symbols)
   correlation of the seed with the error before it  -0.05

The timing loop has acquired long before the seed arrives, and the seed's
spread of 31/256 symbol is twice the error left. The lock detector then
waits for the strobes to come back, but the gear change still comes 865
symbols (median) after the seed with the error only partly removed. The
mean strobe error over the 1,024 symbols after the gear change follows the
error before it (correlation 0.68 over 1,024 starts), not the symbol-clock
offset (0.20) or the loaded frequency (0.04). In tracking the 1,024-symbol
mean wanders with a correlation time of several windows. Over 3.5 to 9 ms
in 8 starts its rms was 0.049 symbol with the earlier defaults and 0.028
with the integrator in both gears, ``I = 4`` and a tracking shift of 4.

A loop change alone is not enough. With the integrator in both gears and
``P = I = 3`` (0x1033) the full check still missed 9 of 1,024 starts, all of
them new, with strobes 0.08 to 0.13 symbol off. Removing the seed's step
alone (0x2042) brought the error before the gear change to 0.042 symbol rms
in the 96 starts. Keeping the seed's timing step but dropping its carrier
part gave more error, not less.

Candidate defaults
------------------

The model carries the three study fields of ``TIMING_GAIN`` listed below,
above the register's bits 7:0. The RTL does not hold them, and the model's
default stays 0x0042, so the model equals the RTL at every value the
register can take and both generators reproduce every committed vector file
byte for byte.

.. table:: Table 3. New fields of TIMING_GAIN

   ======  =====  ==========================================================
   Bits    Name   Function
   ======  =====  ==========================================================
   11:8    T      proportional shift in tracking, 0 keeps ``P``
   12      A      integrator runs in both gears
   13      -      timing seed delivered with both parts 0
   ======  =====  ==========================================================

The candidate value is 0x3433 (``P = 3``, ``I = 3``, ``T = 4``, ``A = 1``,
bit 13 set). The timing seed still restarts the lock detector's count and
enables the gear change, so the acquisition order is unchanged. In the 96
starts the strobe error before the gear change fell to 0.035 symbol rms
(largest 0.078) and after it to 0.033 (largest 0.071), in a study form that
left -1/256 symbol of each negative seed.

Result
------

The same 1,024 starts were run with the candidate,
``python3 model/check_acquisition.py --timing-gain 0x3433 --jobs 4`` (930 s)::

     offset  starts  acquired  seeded  median us  latest us  worst angle
       +20k     256       256     256       2543       2801         10.6
       -20k     256       256     256       2544       2959          8.6
       +30k     256       256     256       2544       2783          9.0
       -30k     256       255     256       2548       2928          9.2
   FAIL -30 kHz start 142: gear change at 2604 us, pilot at 0.7 degrees, back to acquisition 939 symbols later
        +4.2 ppm, level 1.04, timing seed 2484 us, settled 100%, longest run 15, timing error before -0.101,
        load error +0.81 kHz, loss peak 382, timing error after -0.072
   FAIL 1 of 1024 starts

.. table:: Table 4. A/53 acquisition check before and after

   ======================  =======  =======  =======  =======  ======  ===============
   TIMING_GAIN             +20 kHz  -20 kHz  +30 kHz  -30 kHz  Missed  Latest gear us
   ======================  =======  =======  =======  =======  ======  ===============
   0x0042 (earlier)        254/256  253/256  254/256  250/256  13      3,500
   0x1033                  256/256  253/256  254/256  252/256  9       3,375
   0x3433 (candidate)      256/256  256/256  256/256  255/256  1       2,959
   ======================  =======  =======  =======  =======  ======  ===============

With the candidate the lock detector check, on the earlier shape, still
passes (``python3 model/check_lock_detector.py`` with the candidate as the
model's default, a run not repeatable from the committed files)::

     offset  trials  median us  latest us  worst angle  seeded  failed
       30k     100       2525       2724          8.0     100       0
      -30k     100       2525       2691          6.7     100       0
   PASS

The pilot-stage runaway of -30 kHz start 0 did not recur. The carrier
frequency there was driven to +20 kHz within the first 64 symbols by the
data's quadrature noise at the full acquisition gain, and the pilot loop
did not pull back from +40 to +84 kHz. The quadrature power at the symbol
rate does not depend on the band edge (4.46 and 4.43 level units rms at the
symbol centre), so such a start can come on either shape, and the start
passes now only because its trajectory has changed.

Open
----

The stated pull-in limit is not met, and the design is unchanged. The
acquisition check fails 13 of 1,024 starts with the present defaults, and
``make model`` fails with it. The candidate still misses 1 of 1,024, and it
could not land in any case: the testbench's register test fixes the reset
value and the writable bits of every configuration register (``TIMING_GAIN``
0x0042, bits 7:0), and the bench vector sets fix the loop's behaviour at
those values, so neither a new default nor a loop change at the present
values can pass the bench. The remaining miss changed
gear with its strobes 0.10 symbol off, so a gear change that also waits for
a settled timing error, or a detector with more slope on the A/53 spectrum,
is the next step. Other default values of the new fields were compared on
96 starts only, and the defaults carry no margin measured over more than
1,024 starts. The pilot-stage runaway is a rare event of the pilot loop at
-30 kHz and was not mended. The candidate drops the timing seed's step and
keeps the seed's other effects, which meets the acquisition order's "both
seeds applied" only in form. The recovery, segment lock and lock detector checks still use the earlier shape,
the tracking jitter and Table 8 of the specification were not remeasured
on the A/53 shape, and no start below 25 dB SNR or beyond +/-30 kHz was
run.

7 Mend (model run M4)
=====================

The study variants of section 6 were removed from the model and the check
at commit f1f7029, which holds the mend. The runs below used the model's
fields at that commit through a study script outside the repository, one
start per process, on the check's stimulus draws (seed 1). Each figure that
the documents quote comes from the committed check, named with its command.

Long hold
---------

The acquisition rule watches the 1,024 symbols after the first gear change.
Played for 7 ms, the earlier loop returned to acquisition after its first
gear change in 59 of 128 starts (trials 0 to 31 of each offset and sign),
most of them 0.1 to 2 ms after the change. The rule thus passed starts
that did not hold tracking. The loop was compared on that count.

.. table:: Table 5. Returns to acquisition within 7 ms, trials 0 to 31 (128 starts)

   ============  =====================================================  =======
   TIMING_GAIN   Fields                                                 Returns
   ============  =====================================================  =======
   0x0042        earlier loop (P 2, I 4)                                59
   0x0842        restart R alone                                        59
   0xA842        A 2, S 2, R                                            58
   0xE842        A 3, S 2, R                                            58
   0xAD82        A 2, S 2, R, T 5, I 8                                  77
   0xAC62        A 2, S 2, R, T 4, I 6                                  42
   0xAB42        A 2, S 2, R, T 3, I 4                                  16
   0x0B42        T 3 alone                                              11
   0xEB42        A 3, S 2, R, T 3, I 4                                  11
   0xEB52        A 3, S 2, R, T 3, I 5                                  9
   0xEC52        A 3, S 2, R, T 4, I 5                                  12
   0xEC42        A 3, S 2, R, T 4, I 4                                  7
   0xEB32        A 3, S 2, R, T 3, I 3                                  6
   ============  =====================================================  =======

On trials 32 to 95 (256 starts) 0xEB32 returned in 12, 0xEC42 in 12, 0xEB42
in 19 and 0xE832 (T 0, I 3) in 87. The tracking shift decides it. At the
acquisition's proportional gain the strobes wander, at an eighth of it
(0xAD82) the integrator carries the noise of the acquisition loop into
tracking: in one traced start it held 700 NCO units where the symbol clock
needed 132, and the strobes drifted by 0.03 symbol per 1,000 symbols until
the loss rule tripped, 0.4 to 0.9 ms after the gear change. Half the gain
(T 3) with I 3, a damping of about 0.5, gave the fewest returns. The
acquisition integrator (A), the seed's division (S) and the restart (R) do
not change the long hold; they act before the gear change.

Seed and pilot stage
--------------------

With the loop frozen (``TIMING_GAIN`` 0x00FF) and 40 dB SNR, the seed of
28 starts with timing phases over the whole symbol had the right sign in
most but scattered by tenths of a symbol about the error (for a strobe error
of -0.148 symbol a seed of -0.004, for -0.219 one of +0.305), on both
stimulus shapes. The self-noise of the mid-symbol correlation sets the
scatter, and eight segments do not average it out. Divided by 4 (S 2) the
seed keeps its sign and its place in the acquisition order and moves the
strobes by a quarter; on 512 starts of 3.7 ms with A 2, T 4 and I 6 the
misses within the rule fell from 3 (S 0) to 1 (S 2), and the strobe error between the timing seed and the gear
change from 0.087 to 0.052 symbol rms.

-30 kHz start 0 ran away in the pilot stage to the integrator's limit
(84 kHz, 114 kHz from the carrier) and stayed there to 3.7 ms. A limit of 40
to 63 kHz or a restart from 0 at the limit each brought it back to
-30 kHz by 0.6 ms. A narrower limit changes the bench vector sets, whose
pilot stage passes 63 kHz on the +/-50 kHz channels, and an unconditional
restart changes the silence set, whose noise-only start reaches the limit.
The restart is therefore the field R of ``TIMING_GAIN``, 0 in the vector
sets. One start's recovery is no rate: the restart's effect on the rate of
runaways was not measured beyond the checks below.

Figures
-------

The model's checks at commit f1f7029, with the registers at their reset
values (``TIMING_GAIN`` 0xEB32) unless named. The acquisition check,
``python3 model/check_acquisition.py --jobs 10`` (787 s)::

     offset  starts  acquired  seeded  median us  latest us  worst angle
       +20k     512       512     512       2563       3070         10.4
       -20k     512       510     512       2560       3168         10.1
       +30k     512       512     512       2567       3157          9.9
       -30k     512       510     512       2564       3096         13.1
   Timing error after the gear change: rms 0.038, largest 0.131 symbol over 2048 starts
   Returns to acquisition after the 1,024 symbols, up to the end of each start
   (at least 532 us after the gear change): 48 of 2048 starts, after 95 to 1141 us
   Tracking jitter over the same symbols: strobes 0.012 symbol rms (largest 0.040),
   carrier phase 1.36 degrees rms (largest 4.19)
   FAIL -20 kHz start 3: gear change at 2577 us, pilot at 5.8 degrees, back to acquisition 710 symbols later
   FAIL -20 kHz start 56: gear change at 2601 us, pilot at -2.4 degrees, back to acquisition 1007 symbols later
   FAIL -30 kHz start 99: gear change at 2564 us, pilot at -1.9 degrees, back to acquisition 834 symbols later
   FAIL -30 kHz start 484: gear change at 2545 us, pilot at 4.3 degrees, back to acquisition 956 symbols later
   FAIL 4 of 2048 starts

The misses had strobes 0.055 to 0.131 symbol off on average after the gear
change or a loaded frequency 0.95 to 0.97 kHz off. -30 kHz start 0, the
runaway of section 6, acquired.

Played for 7 ms, trials 0 to 31 (``--seconds 7e-3 --trials 32 --jobs 3``):

.. table:: Table 6. Long hold, 128 starts of 7 ms

   ===================  ======  ===============  ==============  ==============
   TIMING_GAIN          Missed  Returned later   Strobe jitter   Phase jitter
   ===================  ======  ===============  ==============  ==============
   0x0042 (earlier)     2       59               0.021 symbol    1.79 degrees
   0xEB32 (reset)       0       6                0.012 symbol    1.32 degrees
   ===================  ======  ===============  ==============  ==============

``python3 model/check_lock_detector.py`` passes (earlier shape, 100 starts
per sign at +/-30 kHz): medians 2,532 and 2,528 us, latest 2,838 and
2,864 us, worst pilot 7.3 and 7.1 degrees, every start seeded. Before the
mend the same check gave 2,581 and 2,580, 3,124 and 3,035 us, 7.4 and
12.8 degrees (section 4). ``model/check_recovery.py`` passes: after a
120 degree step the channels left tracking 40 to 53 us after it and were
back 150 to 237 us after it, after a half turn 42 to 74 and 222 to 394 us,
with no flips; the slips and the mute left tracking alone.
``model/check_accumulator.py`` passes. ``model/check_segment_lock.py``
passes on 576 clean starts (median lock at evaluation 25, worst 29, no lock
beside the peak) and fails on 96 starts with noise first: two locks one
symbol beside the peak (starts 63 and 78), against its bound of 2%, where
the earlier loop gave one. Both later moved to the peak. ``make model``
therefore fails there, and on the acquisition check; both stay in as listed
misses.

Open
----

The stated pull-in limit is still not met on the A/53 channel, at about one
start in 500 against one in 80 before, and later returns to acquisition
remain in about one start in 20 within 7 ms. Both follow the Gardner
detector's self-noise on that spectrum, which no setting of this loop
removed; a detector or prefilter with less self-noise, or a lock rule that
tells strobes 0.1 symbol off from random decisions, is the next step and a
change of the specification. The segment lock check's second bound fails by
one start. No start beyond +/-30 kHz or below 25 dB SNR was run.

8 Block means, coherent correlation and new shifts (model run M5)
=================================================================

Misses at the reset values
--------------------------

The four misses of section 7 fell into two kinds. In two (-20 kHz start 56,
-30 kHz start 99) the frequency loaded at the gear change was 0.95 to
0.97 kHz off with the strobes near the centres. In the other two (-20 kHz
start 3, -30 kHz start 484) the strobes were 0.10 to 0.13 symbol off over the
1,024 symbols. Traced, -20 kHz start 194 of the later runs below held its
strobes 0.08 to 0.09 symbol off for 1,500 symbols before its gear change
and kept them there, so that 41 to 59% of its slicer errors were large and
the loss count reached its limit 745 symbols after the change. The strobes
there did not jitter about a centre. The timing loop is slow (a time
constant of about 1,300 symbols in acquisition and 5,000 in tracking, as
linearized with the A/53 detector slope), and an offset left by the
acquisition integrator at the gear change stays through the 1,024 symbols.

Frequency load
--------------

The history took one frequency every 64 on-time symbols, so an entry carried
the integrator's noise at that symbol. With an entry made the mean of its
64-symbol block (``TIMING_GAIN`` field A not 0), 256 starts at 0xEB32 gave:

.. table:: Table 7. Frequency loaded at the gear change, 256 A/53 starts

   ==================  ===========  ==============  ======  ==============
   History entry       Load error   Over 700 Hz     Misses  Later returns
   ==================  ===========  ==============  ======  ==============
   one frequency       382 Hz rms   16              2       8
   block mean          207 Hz rms   1               0       7
   ==================  ===========  ==============  ======  ==============

Over 2,048 starts the block mean left 1 miss (-20 kHz start 194, strobes
0.087 symbol off) and 35 later returns.

Tracking and acquisition shifts
-------------------------------

With the block mean, the shifts were compared on trials 0 to 127 (512
starts) and then on all 2,048:

.. table:: Table 8. Shifts with the block mean, A/53 starts at 3.7 ms

   ===========  ==============  =============  ================  ============  ==============
   TIMING_GAIN  Fields          512 starts     2,048 (+64)       Later (2,048)  Strobe jitter
   ===========  ==============  =============  ================  ============  ==============
   0xEB32       A 3, T 3, I 3   0 missed, 13   1 missed          35            0.012 symbol
   0xEC42       A 3, T 4, I 4   0 missed, 24   -                 -             0.007 symbol
   0xEC32       A 3, T 4, I 3   0 missed, 8    1 missed          32            0.007 symbol
   0xEC22       A 3, T 4, I 2   0 missed, 3    1 missed          14            0.008 symbol
   0xEB22       A 3, T 3, I 2   0 missed, 15   -                 -             0.012 symbol
   0xED32       A 3, T 5, I 3   0 missed, 11   -                 -             0.005 symbol
   0xEC31       A 3, T 4, P 1   2 missed, 61   -                 -             0.010 symbol
   0xAC22       A 2, T 4, I 2   -              0 missed          58            0.009 symbol
   ===========  ==============  =============  ================  ============  ==============

The second column gives misses and later returns on the 512 starts (528
with 16 named starts for 0xEC31). The run of 0xEB32 over 2,048 starts
preceded the in-phase correlation of the next section, the others include
it. Only A 2
held start 194's strobes within 0.056 symbol on average after its gear
change; with A 3 no tracking shift changed its miss. On a second draw of 1,024 starts (seed 2), 0xAC22
and 0xEC22 both acquired every start, with 23 and 9 later returns. 0xAC22
is the reset value. It keeps the miss rate at zero on 3,136 starts, and its
later returns (about 2.5% within 3.7 ms) are no fewer than those of the
reset value of section 7. Two other changes were measured on the 512 starts
and not kept: a lock count of 32 (``LOCK_DETECT`` 0x2020) left 21 starts
without a gear change by 3.7 ms, and counting every symbol in the lock
detector from the timing seed on gave 12 later returns against 11 (528
starts) and a
larger timing error after the gear change (0.042 against 0.038 symbol rms).

A decision-directed detector (Mueller and Mueller on the in-phase decisions)
was studied for tracking and not kept. On the A/53 pulse at 25 dB SNR its
noise is 39 against the Gardner detector's 20,900 for slopes of 1,340 and
3,845 a symbol, but it reads a carrier phase error as a timing error
(-14.5 a degree). The carrier loop's outer-level term reads a timing error
as a phase error (75 degrees a symbol), and the two lock points then lie
nearly on one line, so that the pair drifted together by 0.1 symbol in
2,000 symbols. A correction from the pilot's quadrature cancelled the
carrier term only within 5 degrees and 0.05 symbol, beyond which the
decisions fail.

Segment lock with noise first
-----------------------------

Run on 384 starts with noise first, the segment lock check gave 8 locks
beside the peak with ``TIMING_GAIN`` 0x0042 and 8 with 0xEC32, so the
earlier pass at 96 starts (one lock beside) lay in the scatter of a rate of
about 2%, at the check's bound. The accumulators showed the cause. In
start 78 the sync's neighbours stood at 95% and 86% of the winner when lock
was declared at evaluation 27, and the left neighbour overtook it at
evaluation 33, before the timing seed. The magnitude of the one-sided VSB
correlation hardly falls one symbol away, and the strobes sat near half a
symbol off in the pilot stage.

.. table:: Table 9. Locks beside the peak, starts with noise first

   ===============================================  ======  ======  ========  =============
   Correlator                                       Starts  Beside  Unlocked  Median, worst
   ===============================================  ======  ======  ========  =============
   magnitude, 0x0042                                384     8       0         16, 23
   magnitude, 0xEC32                                384     8       0         16, 23
   wins wait for the carrier settle count of 2      96      1       1         21, 30
   neighbours below 3/4 of the winner               96      0       96        -
   undivided timing seed (S 0)                      96      2       0         16, 23
   in-phase correlation once settled, 0xEC32        384     0       0         15, 18
   ===============================================  ======  ======  ========  =============

Evaluations count from the first segment with signal. With the pilot loop
settled the carrier phase is held at 0 degrees, and the in-phase correlation
of the raised-cosine pulse falls to the pattern's sidelobe one symbol away.
The neighbour rule never locked, because a data position's value is about
90% of the peak on a magnitude bank.

Figures
-------

The model's checks at commit ca154f0, with the registers at their reset
values (``TIMING_GAIN`` 0xAC22). The acquisition check,
``python3 model/check_acquisition.py --jobs 10`` (616 s)::

     offset  starts  acquired  seeded  median us  latest us  worst angle
       +20k     512       512     512       2585       2990          9.1
       -20k     512       512     512       2584       2968          9.6
       +30k     512       512     512       2582       2933          9.1
       -30k     512       512     512       2573       2887          8.4
    named 0      32        32      32       2602       2833          6.7
    named 1      32        32      32       2611       2930          6.3
   Timing error after the gear change: rms 0.038, largest 0.131 symbol over 2112 starts
   Returns to acquisition after the 1,024 symbols, up to the end of each start
   (at least 710 us after the gear change): 58 of 2112 starts, after 135 to 1127 us
   Tracking jitter over the same symbols: strobes 0.009 symbol rms (largest 0.035),
   carrier phase 1.25 degrees rms (largest 2.71)
   PASS

The named starts hold the conditions of two starts that missed in RTL
simulation of the first mend (+30 kHz, +3.6 ppm, level 0.93 and -30 kHz,
-1.8 ppm, level 0.95), each with 32 draws of carrier phase, timing phase and
data. On the model of commit f1f7029 they all acquired too, so they do not
by themselves tell the mend from the earlier loop.

``python3 model/check_segment_lock.py`` passes: 576 clean starts, median
lock at evaluation 25 (1.93 ms), worst 28 (2.16 ms), none beside the peak.
With ``--starts 96 --silent-ms 0.7`` it passes with median 15 (1.16 ms),
worst 18 (1.39 ms) and none beside the peak. ``python3
model/check_lock_detector.py`` passes: 29 symbols to reach N at 0 degrees,
none at 15 and 30 degrees and one at 45 degrees in 200,000 symbols; closed
loop, 100 starts per sign at +/-30 kHz, medians 2,557 and 2,553 us, latest
2,718 and 2,771 us, worst pilot 7.7 and 8.5 degrees, every start seeded.
``model/check_recovery.py`` passes: after a 120 degree step the channels
left tracking 38 to 48 us after it and were back 154 to 237 us after it,
after a half turn 48 to 79 and 249 to 338 us, with no flips.
``model/check_accumulator.py`` passes. At ``TIMING_GAIN`` 0x0042 the model
writes the locked vector sets byte for byte (``python3 model/gen_vectors.py``
into a scratch folder, compared with ``tests/cases``).

Open
----

Later returns to acquisition, after the 1,024 symbols that the rule watches,
remain in about 2.5% of starts within 3.7 ms (58 of 2,112, and 23 of 1,024
on seed 2), as with the first mend, and come from the Gardner detector's
slow wander on the A/53 spectrum. Starts longer than 3.7 ms were not run
with this loop, nor starts below 25 dB SNR or beyond +/-30 kHz. The loop
bandwidths quoted in the specification are linear estimates from the
detector slopes, not measured. The margin of the acquisition rule rests on
3,136 starts without a miss; with the tracking shifts alone (0xEC22) one
start in 2,112 missed.
