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
TRUTH_SEGMENTS = 16
NOISE_RMS = 4.5
LOCK_LIMIT = 32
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

    # Sync peak: the position whose in-phase sync correlation has the largest
    # median size over the last segments. Each segment's sign is dropped
    # because the carrier loop may not hold the phase yet after a late signal,
    # and the median rejects a transient of a few segments.
    symbols = np.array([complex(output[2], output[1]) for output in outputs])
    count = len(symbols)
    first = count - TRUTH_SEGMENTS * SEGMENT
    strongest = None
    for position in range(SEGMENT):
        index = np.arange(first + (position - first) % SEGMENT, count, SEGMENT)
        value = np.median(np.abs(sum(SYNC[k] * symbols[index - 3 + k].real for k in range(4))))
        if strongest is None or value > strongest[0]:
            strongest = (value, position)
    signal_evaluation = int(np.ceil(silent * vsb_source.SYMBOL_RATE / SAMPLE_RATE / SEGMENT))
    return number, strongest[1], evaluations, signal_evaluation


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
    lost = 0
    for number, peak, evaluations, signal_evaluation in results:
        at = next((k for k, (locked, _) in enumerate(evaluations) if locked), None)
        if at is None:
            unlocked.append(number)
            continue
        declared.append(at - signal_evaluation)
        offset = (evaluations[at][1] - peak) % SEGMENT
        if at <= signal_evaluation or offset not in (0, 1, SEGMENT - 1):
            on_data.append(number)
        elif offset:
            beside.append(number)
        if any(locked and position != evaluations[at][1] for locked, position in evaluations[at:]):
            moved += 1
        if not all(locked for locked, _ in evaluations[at:]):
            lost += 1

    # Evaluations count from the first segment that holds signal.
    declared.sort()
    median = declared[len(declared) // 2] if declared else -1
    worst = declared[-1] if declared else -1
    print(f"starts {args.starts}, settling segments {args.settle}, noise alone first {args.silent_ms} ms")
    print(f"lock declared at evaluation after the signal: median {median}"
          f" ({median * SEGMENT / 10.762e3:.2f} ms), worst {worst} ({worst * SEGMENT / 10.762e3:.2f} ms)")
    print(f"on a noise or data position {len(on_data)}, one symbol beside the peak {len(beside)},"
          f" peak moved later {moved}, lock lost later {lost}, never locked {len(unlocked)}")
    if on_data:
        print(f"starts locked on noise or data: {on_data}")
    if beside:
        print(f"starts locked beside the peak: {beside}")
    if unlocked:
        print(f"starts never locked: {unlocked}")

    failed = bool(on_data) or bool(unlocked) or bool(lost) or worst > LOCK_LIMIT \
        or len(beside) > NEIGHBOUR_LIMIT * args.starts
    print("SEGMENT LOCK FAIL" if failed else "SEGMENT LOCK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
