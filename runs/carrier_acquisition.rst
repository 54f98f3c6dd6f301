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
