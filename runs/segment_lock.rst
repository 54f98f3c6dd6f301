=====================================
Segment lock after a clear (model M1)
=====================================

1 Cause
=======

In the testbench's reset_sample run, a sample reset of 10 us was applied while
the broadcast went on, and two channels marked segment starts at the wrong
place once the sample reset ended. One declared segment lock one symbol
before the sync peak. The other declared it on a data position (8, 8 and 9
won three segments with values 2,459, 3,013 and 3,623 while the sync
position 822 was still building up) and held it for four segments. The
reference model did the same.

After the clear every accumulator starts from zero. A data position that
gets one large magnitude in the first segments can then lead for several
segments, because its value decays by only 1/16 a segment while the sync
position builds up. The old rule counted a win when the winner was the
candidate or one of its neighbours, and three such wins declared lock at the
last winner. The timing loop is also still converging in those segments, so
the neighbour before or after the sync peak often leads at first.

2 Fix
=====

A first fix let no segment count for ten evaluations after a clear and asked
for exact wins. It passed reset_sample, but the silence run, with 0.7 ms of
noise before the signal, then failed: the ten evaluations passed while the
accumulators held only noise, and channels 1 and 2 locked on positions 690
and 637 (sync at 546 and 631). Five of its eight channels did so in the
model.

The settling therefore follows the signal. Before lock, wins count only
after five counting segments in a row, a segment that does not count clears
that count, and the same position must win K segments in a row
(Huangshan-SYNC specification, section 3.9). The RTL (``segment_correlator``)
and the reference model changed together.

3 Figures
=========

``model/check_segment_lock.py`` starts one channel 576 times from a sample
reset, with 25 dB SNR, level 0.8 to 1.2, carrier offset up to 30 kHz, up to
20 ppm and any symbol phase, seeds applied, and compares the declared
position with the sync peak of the settled output.

.. table:: Table 1. Lock declarations in 576 starts

   =================================  ============  ==============  ==============
   Figure                             Old rule      Ten from clear  Five counting
   =================================  ============  ==============  ==============
   Lock on a data position            22            0               0
   Lock one symbol beside the peak    31            7               6
   Peak moved later while locked      61            10              9
   Lock lost again                    22            0               0
   Lock, median evaluation            8 (0.62 ms)   12 (0.93 ms)    12 (0.93 ms)
   Lock, worst evaluation             12 (0.93 ms)  18 (1.39 ms)    18 (1.39 ms)
   =================================  ============  ==============  ==============

The old rule's figures come from the model at commit ``a43d1c6`` with the
same starts. The check's own lines on the final rule::

   lock declared at evaluation: median 12 (0.93 ms), worst 18 (1.39 ms)
   on a data position 0, one symbol beside the peak 6, peak moved later 9, never locked 0
   SEGMENT LOCK PASS

With ``--settle 0`` (exact wins, no settling) 3 of 144 starts locked on data
and the check failed, as ``tests/cases/segment_lock_no_settling.sh`` expects.

4 Open
======

Six starts in 576 still declare lock one symbol beside the peak, while the
timing loop converges, and the follow rule then moves the peak and the
marker by one symbol. The later lock lengthened every vector set.

Noise at signal power before the signal is not covered. The same check with
0.7 ms of noise alone first (``--silent-ms 0.7``) fails::

   lock declared at evaluation: median 15 (1.16 ms), worst 22 (1.70 ms)
   on a data position 50, one symbol beside the peak 10, peak moved later 61, never locked 0
   SEGMENT LOCK FAIL

The noise passes the threshold too, so the five counting segments pass
before the signal arrives, and the largest noise values, which decay by only
1/16 a segment, win K segments in a row. ``make model`` runs this case and
fails on it. A trial change to the model, not kept, counted a segment only
when its winner led the best value more than one symbol away from it by 25%.
It declared no lock away from the peak in the 96 noisy starts, but 49 of them
and 45 of 144 clean starts did not lock within 2.5 ms of the signal, so the
margin or its form needs more work.
