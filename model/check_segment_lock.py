#!/usr/bin/env python3
# ============================================================================
# check_segment_lock.py        Segment lock position over random starts
# ============================================================================

import argparse
import sys
from multiprocessing import Pool

import numpy as np

import correlator
import sync_model
import vsb_source

SAMPLE_RATE = vsb_source.SAMPLE_RATE
SEGMENT = vsb_source.SEGMENT
SYNC = np.array(vsb_source.SYNC)
TRIAL_SECONDS = 2.5e-3
TRUTH_SEGMENTS = 8
NOISE_RMS = 4.5
LOCK_LIMIT = 18
NEIGHBOUR_LIMIT = 0.02


# ----------------------------------------------------------------------------
# One start
# ----------------------------------------------------------------------------

def start(job):
    number, settle, silent_seconds = job
    correlator.SETTLE_SEGMENTS = settle
    rng = np.random.default_rng(5000 + number)
    carrier = rng.uniform(-30e3, 30e3)
    ppm = rng.uniform(-20, 20)
    level = rng.uniform(0.8, 1.2)
    samples = int((TRIAL_SECONDS + silent_seconds) * SAMPLE_RATE)
    silent = int(silent_seconds * SAMPLE_RATE)
    i, q, _ = vsb_source.channel_samples(samples, carrier_hz=carrier, ppm=ppm, level=level,
                                         seed=7000 + number, phase_deg=rng.uniform(0, 360),
                                         timing_offset=rng.uniform(0, 1), silent_until=silent,
                                         noise_only_rms=NOISE_RMS if silent else None)

    engine = sync_model.Engine(sync_model.Config())
    engine.correlator.sample_reset()
    context = engine.correlator.channels[0]
    evaluations = []
    evaluate = correlator.SegmentCorrelator._evaluate

    def logged(self, channel, *arguments):
        evaluate(self, channel, *arguments)
        if channel is context:
            evaluations.append((channel.locked, channel.peak))

    correlator.SegmentCorrelator._evaluate = logged
    outputs = engine.run(0, i, q)
    correlator.SegmentCorrelator._evaluate = evaluate

    # Sync peak: the position whose sync pattern in the settled in-phase
    # output is strongest over the last segments
    in_phase = np.array([output[2] for output in outputs], dtype=float)
    count = len(in_phase)
    first = count - TRUTH_SEGMENTS * SEGMENT
    strongest = None
    for position in range(SEGMENT):
        index = np.arange(first + (position - first) % SEGMENT, count, SEGMENT)
        value = abs(sum(SYNC[k] * in_phase[index - 3 + k] for k in range(4)).mean())
        if strongest is None or value > strongest[0]:
            strongest = (value, position)
    return number, strongest[1], evaluations


# ----------------------------------------------------------------------------
# Starts and figures
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Where segment lock is declared after a start")
    parser.add_argument("--starts", type=int, default=576)
    parser.add_argument("--settle", type=int, default=correlator.SETTLE_SEGMENTS,
                        help="counting segments in a row before wins count (the design uses 5)")
    parser.add_argument("--silent-ms", type=float, default=0.0,
                        help="noise alone at signal power before the signal (the silence set has 0.7)")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with Pool(args.jobs) as pool:
        results = pool.map(start, [(number, args.settle, args.silent_ms * 1e-3)
                                   for number in range(args.starts)])

    declared = []
    on_data = []
    beside = []
    unlocked = []
    moved = 0
    for number, peak, evaluations in results:
        at = next((k for k, (locked, _) in enumerate(evaluations) if locked), None)
        if at is None:
            unlocked.append(number)
            continue
        declared.append(at)
        offset = (evaluations[at][1] - peak) % SEGMENT
        if offset in (1, SEGMENT - 1):
            beside.append(number)
        elif offset:
            on_data.append(number)
        if any(locked and position != evaluations[at][1] for locked, position in evaluations[at:]):
            moved += 1

    declared.sort()
    median = declared[len(declared) // 2] if declared else -1
    worst = declared[-1] if declared else -1
    print(f"starts {args.starts}, settling segments {args.settle}, noise alone first {args.silent_ms} ms")
    print(f"lock declared at evaluation: median {median} ({median * SEGMENT / 10.762e3:.2f} ms),"
          f" worst {worst} ({worst * SEGMENT / 10.762e3:.2f} ms)")
    print(f"on a data position {len(on_data)}, one symbol beside the peak {len(beside)},"
          f" peak moved later {moved}, never locked {len(unlocked)}")
    if on_data:
        print(f"starts locked on data: {on_data}")

    failed = bool(on_data) or bool(unlocked) or worst > LOCK_LIMIT \
        or len(beside) > NEIGHBOUR_LIMIT * args.starts
    print("SEGMENT LOCK FAIL" if failed else "SEGMENT LOCK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
