==========================================
Segment lock in noise (model M2)
==========================================

1 Cause
=======

The bench's silence run plays 0.7 ms of noise at about the signal power
before the signal. Channels 1 and 2 declared segment lock on positions that
the noise had left in the accumulators, and the model did the same in 49 of
96 such starts::

   starts 96, settling segments 5, noise alone first 0.7 ms
   lock declared at evaluation after the signal: median 5 (0.39 ms), worst 12 (0.93 ms)
   on a noise or data position 49, one symbol beside the peak 8, peak moved later 59, lock lost later 49, never locked 0
   SEGMENT LOCK FAIL

A segment counted when bits 15:8 of its best value passed ``SEGMENT[7:0]``.
Leaky accumulators fed with noise magnitudes settle far above that value, so
the five settling segments passed on noise alone, and the largest noise
values, which decay by only 1/16 a segment, then won K segments in a row
while the sync position built up. An absolute threshold cannot tell noise
from the sync at an unknown input level.

2 Fix
=====

A segment now counts only when its best value also exceeds 1.5698 times the
mean of the 832 values of the bank (``best x 530 > sum``), and wins count
only once the bank has averaged 18 segments (Huangshan-SYNC specification,
section 3.9). Both figures come from the bank statistics of the model with
segment lock held off (``model/segment_statistics.py``), not from a sweep.
The margin is the geometric mean of the steady noise's 99.9th percentile of
the ratio (1.504) and the sync peak's 0.1th percentile (1.638). The settling
length is the age of the bank from which the noise's 99th percentile at each
evaluation stays below the margin (1.572 at evaluation 19, 1.549 at 20).
With five settling segments no margin exists, because at evaluation 7 the
noise's 99th percentile is 2.03, above the largest sync ratio of 1.78.

.. table:: Table 1. Ratio of the largest value to the bank mean, evaluation 20 on

   ==============================================  =======  =======  =======  =======
   Value                                           Samples  p0.1     p50      p99.9
   ==============================================  =======  =======  =======  =======
   Largest value, noise alone, steady state        2,304    1.261    1.336    1.504
   Largest value, noise alone, evaluations 20-39   3,840    1.276    1.376    1.573
   Largest value off the sync after 0.7 ms noise   2,112    1.227    1.323    1.500
   Largest data value, signal from the start       1,248    1.247    1.337    1.550
   Sync peak                                       1,248    1.638    1.710    1.769
   ==============================================  =======  =======  =======  =======

3 Figures
=========

``model/check_segment_lock.py`` now counts evaluations from the first
segment that holds signal, takes as the sync the position with the largest
median in-phase sync correlation over the last 16 segments, and also fails
on a lock before the signal and on a lock lost after it was declared.

.. table:: Table 2. Segment lock in the model before and after

   ===============================  ============  ============  ============  ============
   Figure                           Clean, old    Clean, new    Noise, old    Noise, new
   ===============================  ============  ============  ============  ============
   Starts                           576           576           96            96
   Lock on noise or data            0             0             49            0
   Lock beside the peak             6             0             8             1
   Never locked                     0             0             0             0
   Median lock (evaluations)        12 (0.93 ms)  25 (1.93 ms)  5 (0.39 ms)   16 (1.24 ms)
   Worst lock (evaluations)         18 (1.39 ms)  29 (2.24 ms)  12 (0.93 ms)  23 (1.78 ms)
   ===============================  ============  ============  ============  ============

The clean old column is the figure of model run M1 (``segment_lock.rst``).
The check's own lines on the new rule::

   starts 576, settling segments 18, noise alone first 0.0 ms
   lock declared at evaluation after the signal: median 25 (1.93 ms), worst 29 (2.24 ms)
   on a noise or data position 0, one symbol beside the peak 0, peak moved later 1, lock lost later 0, never locked 0
   SEGMENT LOCK PASS

   starts 96, settling segments 18, noise alone first 0.7 ms
   lock declared at evaluation after the signal: median 16 (1.24 ms), worst 23 (1.78 ms)
   on a noise or data position 0, one symbol beside the peak 1, peak moved later 2, lock lost later 0, never locked 0
   SEGMENT LOCK PASS

With ``--settle 0`` the check fails on 144 starts
(``tests/cases/segment_lock_no_settling.sh``).

4 Open
======

Segment lock takes about twice as long, and every vector set became longer.
The margin lies only 4.3% below the sync tail at 25 dB SNR, and no run below
that SNR was made. The noise immunity rests on K = 3 wins in a row (DR-21).
The remaining neighbour lock comes from a one-symbol slip of the timing loop
while it pulls in after the noise, and the follow rule moves it.
