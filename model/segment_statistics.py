#!/usr/bin/env python3
# ============================================================================
# segment_statistics.py        Accumulator peak-to-mean ratios for segment lock
# ============================================================================

import argparse
import sys
from multiprocessing import Pool

import numpy as np

import correlator
import sync_model
import vsb_source

SAMPLE_RATE = vsb_source.SAMPLE_RATE
SYMBOL_RATE = vsb_source.SYMBOL_RATE
SEGMENT = vsb_source.SEGMENT
SYNC = np.array(vsb_source.SYNC)
SIGNAL_SECONDS = 2.5e-3
SILENT_SECONDS = 0.7e-3
NOISE_SECONDS = 4.0e-3
NOISE_RMS = 4.5
TRUTH_SEGMENTS = 16
FIRST_WIN = correlator.SETTLE_SEGMENTS + 2
STEADY = 40

# Segment lock is held off with a threshold no value reaches, so that no
# seed is applied and the figures do not depend on the lock rule.
NEVER_COUNTS = 0x43FF


# ----------------------------------------------------------------------------
# One start
# ----------------------------------------------------------------------------

def start(job):
    kind, number = job
    rng = np.random.default_rng(11000 + number)
    carrier = rng.uniform(-30e3, 30e3)
    ppm = rng.uniform(-20, 20)
    level = rng.uniform(0.8, 1.2)
    if kind == "noise":
        seconds, silent_seconds = NOISE_SECONDS, NOISE_SECONDS
    elif kind == "silent":
        seconds, silent_seconds = SILENT_SECONDS + SIGNAL_SECONDS, SILENT_SECONDS
    else:
        seconds, silent_seconds = SIGNAL_SECONDS, 0.0
    samples = int(seconds * SAMPLE_RATE)
    silent = int(silent_seconds * SAMPLE_RATE)
    i, q, _ = vsb_source.channel_samples(samples, carrier_hz=carrier, ppm=ppm, level=level,
                                         seed=13000 + number, phase_deg=rng.uniform(0, 360),
                                         timing_offset=rng.uniform(0, 1), silent_until=silent,
                                         noise_only_rms=NOISE_RMS if silent else None)

    engine = sync_model.Engine(sync_model.Config(segment=NEVER_COUNTS))
    engine.correlator.sample_reset()
    context = engine.correlator.channels[0]
    banks = []
    evaluate = correlator.SegmentCorrelator._evaluate

    def logged(self, channel, *arguments):
        if channel is context:
            banks.append(channel.accumulators.copy())
        evaluate(self, channel, *arguments)

    correlator.SegmentCorrelator._evaluate = logged
    outputs = engine.run(0, i, q)
    correlator.SegmentCorrelator._evaluate = evaluate

    # sync position from the median in-phase sync correlation
    peak = None
    if kind != "noise":
        symbols = np.array([complex(output[2], output[1]) for output in outputs])
        count = len(symbols)
        first = count - TRUTH_SEGMENTS * SEGMENT
        strongest = None
        for position in range(SEGMENT):
            index = np.arange(first + (position - first) % SEGMENT, count, SEGMENT)
            value = np.median(np.abs(sum(SYNC[k] * symbols[index - 3 + k].real for k in range(4))))
            if strongest is None or value > strongest[0]:
                strongest = (value, position)
        peak = strongest[1]

    # per evaluation: mean, sync value, largest value away from the sync
    signal_symbol = silent / SAMPLE_RATE * SYMBOL_RATE
    rows = []
    for evaluation, bank in enumerate(banks):
        total = int(bank.sum())
        if total == 0:
            continue
        away = bank.copy()
        sync_value = 0
        if peak is not None:
            sync_value = int(bank[peak])
            away[[(peak + k) % SEGMENT for k in (-1, 0, 1)]] = 0
        signal = evaluation * SEGMENT > signal_symbol if silent else True
        rows.append((evaluation, total / SEGMENT, sync_value, int(away.max()), signal,
                     int(bank.argmax()), int(bank.max()), total))
    return kind, number, peak, rows


# ----------------------------------------------------------------------------
# Distributions
# ----------------------------------------------------------------------------

def percentiles(values):
    values = np.array(values)
    points = (0.1, 1, 50, 99, 99.9)
    return [float(np.percentile(values, point)) for point in points] + [values.min(), values.max()]


def main():
    parser = argparse.ArgumentParser(description="Peak-to-mean ratios of the accumulator bank")
    parser.add_argument("--clean", type=int, default=96)
    parser.add_argument("--silent", type=int, default=96)
    parser.add_argument("--noise", type=int, default=192)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    jobs = [("noise", number) for number in range(args.noise)] \
        + [("silent", 1000 + number) for number in range(args.silent)] \
        + [("clean", 2000 + number) for number in range(args.clean)]
    with Pool(args.jobs) as pool:
        results = pool.map(start, jobs)
    return summarize(results, args.noise, args.silent, args.clean)


def summarize(results, noise_starts, silent_starts, clean_starts):
    sets = {name: [] for name in ("noise build-up", "noise steady", "noise decay", "data", "sync")}
    tables = {name: {} for name in ("noise", "noise decay", "sync after noise", "data", "sync")}
    for kind, _, _, rows in results:
        start_row = next((row[0] for row in rows if row[4]), 0)
        for evaluation, mean, sync_value, away, signal, *_ in rows:
            if kind == "noise":
                tables["noise"].setdefault(evaluation, []).append(away / mean)
            elif kind == "silent" and signal:
                tables["noise decay"].setdefault(evaluation - start_row, []).append(away / mean)
                tables["sync after noise"].setdefault(evaluation - start_row, []).append(sync_value / mean)
            elif kind == "clean":
                tables["data"].setdefault(evaluation, []).append(away / mean)
                tables["sync"].setdefault(evaluation, []).append(sync_value / mean)
            if evaluation < FIRST_WIN:
                continue
            if kind == "noise":
                name = "noise steady" if evaluation >= STEADY else "noise build-up"
                sets[name].append(away / mean)
            elif kind == "silent" and signal:
                sets["noise decay"].append(away / mean)
            elif kind == "clean":
                sets["data"].append(away / mean)
                sets["sync"].append(sync_value / mean)

    # pooled from the first evaluation at which a win can count
    heading = f"{'count':>7}{'p0.1':>8}{'p1':>8}{'p50':>8}{'p99':>8}{'p99.9':>8}{'min':>8}{'max':>8}"
    print(f"ratio to the bank mean, evaluations from {FIRST_WIN} on"
          f" ({noise_starts} noise, {silent_starts} silent, {clean_starts} clean starts)")
    print(f"{'set':<16}" + heading)
    for name in ("noise build-up", "noise steady", "noise decay", "data", "sync"):
        figures = percentiles(sets[name])
        print(f"{name:<16}{len(sets[name]):>7}" + "".join(f"{value:>8.3f}" for value in figures))

    for name, label in (("noise", "evaluation"), ("noise decay", "signal segment"),
                        ("sync after noise", "signal segment"),
                        ("data", "evaluation"), ("sync", "evaluation")):
        print(f"{name} ratio by {label}")
        print(f"{label:<16}" + heading)
        for key in sorted(tables[name]):
            values = tables[name][key]
            print(f"{key:<16}{len(values):>7}" + "".join(f"{value:>8.3f}" for value in percentiles(values)))

    # margin between steady noise and the sync, as a sum of three powers of two
    noise_high = float(np.percentile(sets["noise steady"], 99.9))
    sync_low = float(np.percentile(sets["sync"], 0.1))
    margin = (noise_high * sync_low) ** 0.5
    scale = SEGMENT / margin
    shifts = []
    rest = round(scale)
    for _ in range(3):
        if rest <= 0:
            break
        shift = int(round(np.log2(rest)))
        shifts.append(shift)
        rest -= 1 << shift
    weight = sum(1 << shift for shift in shifts)
    print(f"steady noise p99.9 {noise_high:.3f}, sync p0.1 {sync_low:.3f}, geometric mean {margin:.4f},"
          f" 832 / margin {scale:.1f}, weight {weight} = shifts {shifts}, ratio {SEGMENT / weight:.4f}")

    # bank age from which the noise 99th percentile stays below that ratio
    above = [key for key in sorted(tables["noise"])
             if np.percentile(tables["noise"][key], 99) >= SEGMENT / weight]
    first_win = max(above) + 1 if above else FIRST_WIN
    print(f"noise p99 below the ratio from evaluation {first_win} on, settling segments {first_win - 2}")
    return 0 if sets["sync"] and sets["noise steady"] else 1


if __name__ == "__main__":
    sys.exit(main())
