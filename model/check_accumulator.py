#!/usr/bin/env python3
# ============================================================================
# check_accumulator.py       Bound and noise behaviour of the accumulators
# ============================================================================

import argparse
import sys

import numpy as np

from correlator import SEGMENT_LENGTH

SYMBOL_RATE  = 10.762e6
SEGMENT_TIME = SEGMENT_LENGTH / SYMBOL_RATE
WORD_LIMIT   = 65535
NOISE_LEVELS = [8, 16, 32, 64, 128]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the leaky accumulator update.")
    parser.add_argument("--leak-shift", type=int, default=4,
                        help="leak shift of the update (4)")
    parser.add_argument("--magnitude-limit", type=int, default=4095,
                        help="limit applied to the magnitude (4095)")
    parser.add_argument("--bound", type=int, default=65520,
                        help="claimed bound of every reachable value (65520)")
    parser.add_argument("--segments", type=int, default=6000,
                        help="length of each noise run in segments (6000)")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Exhaustive bound
# ----------------------------------------------------------------------------

def exhaustive(shift, limit, bound):
    states = np.arange(WORD_LIMIT + 1, dtype=np.int64)
    leaked = states - (states >> shift)
    inside = states <= bound

    worst_inside  = 0
    worst_outside = 0
    escapes       = 0
    overflows     = 0
    for m in range(limit + 1):
        new = leaked + m
        worst_inside  = max(worst_inside, int(new[inside].max()))
        worst_outside = max(worst_outside, int(new.max()))
        escapes   += int(np.count_nonzero(new[inside] > bound))
        overflows += int(np.count_nonzero(new > WORD_LIMIT))
    return worst_inside, worst_outside, escapes, overflows


# ----------------------------------------------------------------------------
# Noise-only input
# ----------------------------------------------------------------------------

def noise_magnitudes(rng, sigma, count):
    noise = rng.normal(0.0, sigma, size=(2, count + 3))
    rails = np.clip(np.round(noise), -512, 511).astype(np.int64)
    corr = rails[:, 3:] - rails[:, 2:-1] - rails[:, 1:-2] + rails[:, :-3]
    large = np.abs(corr).max(axis=0)
    small = np.abs(corr).min(axis=0)
    return large + (small >> 2) + (small >> 3)


def noise_run(rng, sigma, segments, shift, limit, bound):
    old = np.zeros(SEGMENT_LENGTH, dtype=np.int64)
    new = np.zeros(SEGMENT_LENGTH, dtype=np.int64)
    old_full = None
    new_peak = 0
    mean = 0.0
    block = 200
    for start in range(0, segments, block):
        levels = noise_magnitudes(rng, sigma, block * SEGMENT_LENGTH)
        levels = np.minimum(levels, limit).reshape(block, SEGMENT_LENGTH)
        mean += levels.sum()
        for row, m in enumerate(levels):
            old = np.minimum(old + m, WORD_LIMIT)
            new = new - (new >> shift) + m
            new_peak = max(new_peak, int(new.max()))
            if old_full is None and old.max() >= WORD_LIMIT:
                old_full = start + row + 1
    mean /= segments * SEGMENT_LENGTH
    return mean, old_full, new_peak


def milliseconds(segments):
    return "never" if segments is None else f"{segments * SEGMENT_TIME * 1e3:.1f}"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    shift = arguments.leak_shift
    limit = arguments.magnitude_limit
    bound = arguments.bound
    failures = []

    print(f"Update: acc - (acc >> {shift}) + min(m, {limit}), claimed bound {bound}")
    print()
    worst_inside, worst_outside, escapes, overflows = exhaustive(shift, limit, bound)
    print(f"Exhaustive check, every 16-bit state and every limited magnitude 0 to {limit}")
    print(f"  largest result from a state at or below the bound  {worst_inside:7d}")
    print(f"  largest result from any 16-bit state              {worst_outside:7d}")
    print(f"  transitions leaving the bound                      {escapes:7d}")
    print(f"  results beyond 16 bits                             {overflows:7d}")
    print("  Every state starts at 0 after a clear sweep, so by induction no reachable")
    print(f"  value passes {bound} when no transition leaves the bound.")
    if escapes:
        failures.append(f"{escapes} transitions pass {bound}")
    if overflows:
        failures.append(f"{overflows} results do not fit in 16 bits")
    print()

    rng = np.random.default_rng(arguments.seed)
    segments = arguments.segments
    print(f"Noise-only input, {segments} segments ({segments * SEGMENT_TIME * 1e3:.0f} ms) per level")
    print(f"  {'sigma':>6} {'mean m':>8} {'old full (segments)':>20} {'old full (ms)':>14} "
          f"{'new peak':>9} {'new full':>9}")
    for sigma in NOISE_LEVELS:
        mean, old_full, new_peak = noise_run(rng, sigma, segments, shift, limit, bound)
        new_full = "yes" if new_peak > bound else "never"
        old_text = "-" if old_full is None else str(old_full)
        print(f"  {sigma:6d} {mean:8.1f} {old_text:>20} {milliseconds(old_full):>14} "
              f"{new_peak:9d} {new_full:>9}")
        if new_peak > bound:
            failures.append(f"noise at sigma {sigma} passes {bound}")
    print("  sigma is the noise per rail in LSB at the correlator input; old is the plain")
    print("  saturating sum acc + m, new the leaky update above.")
    print()

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
