#!/usr/bin/env python3
# ============================================================================
# check_lock_detector.py       Lock detector false-lock rate against phase error
# ============================================================================

import argparse
import math
import sys
from multiprocessing import Pool

import numpy as np

import sync_model
import vsb_source

UNIT = vsb_source.LSB_PER_UNIT
ANGLES = (0, 15, 30, 45)
UNLOCKED_FROM = 30
BOUND_PER_SYMBOL = 1e-4
PULL_IN_HZ = 30e3
GEAR_SECONDS = 3.5e-3
TRIAL_SECONDS = 3.7e-3
PILOT_SYMBOLS = 1024
PILOT_BOUND = 25.0


# ----------------------------------------------------------------------------
# On-time samples at a fixed phase error
# ----------------------------------------------------------------------------

def symbol_samples(count, degrees, seed):
    """Derotated on-time I and Q (LSB) with the carrier held at a fixed error."""
    rng = np.random.default_rng(seed)
    symbols = rng.choice(vsb_source.LEVELS, size=count + 2 * vsb_source.PULSE_SPAN)
    taps = vsb_source.pulse(np.arange(-vsb_source.PULSE_SPAN, vsb_source.PULSE_SPAN + 1).astype(float))
    signal = np.convolve(symbols, taps, mode="same")[vsb_source.PULSE_SPAN:-vsb_source.PULSE_SPAN]
    data = symbols[vsb_source.PULSE_SPAN:-vsb_source.PULSE_SPAN]
    signal = signal + vsb_source.PILOT
    power = np.mean(np.abs(signal) ** 2)
    noise_rms = np.sqrt(power / 10 ** (25 / 10) / 2)
    noise = rng.normal(0, noise_rms, count) + 1j * rng.normal(0, noise_rms, count)
    received = (signal * np.exp(1j * np.deg2rad(degrees)) + noise) * UNIT
    return np.round(received.real).astype(int), np.round(received.imag).astype(int), data


def slicer(in_phase, level):
    """Model arithmetic of stage C3 with the level mean in LSB."""
    pilot = (level * 5) >> 4
    data = in_phase - pilot
    magnitude = np.abs(data)
    index = np.where(4 * magnitude < 2 * level, 1,
                     np.where(4 * magnitude < 4 * level, 3,
                              np.where(4 * magnitude < 6 * level, 5, 7)))
    decision = np.where(data >= 0, index, -index)
    return data, magnitude, decision, np.abs(4 * data - decision * level)


# ----------------------------------------------------------------------------
# Detectors
# ----------------------------------------------------------------------------

def waiting_times(decided, small, needed):
    """Symbols between successive arrivals of the count at N (count restarts)."""
    times = []
    count = 0
    start = 0
    for n in range(len(decided)):
        if not decided[n]:
            continue
        count = count + 1 if small[n] else 0
        if count >= needed:
            times.append(n + 1 - start)
            start = n + 1
            count = 0
    return times


def review_detector(in_phase, quadrature, level):
    """Phase-error detector of the plan: tau 6, Th 28, N 16, in level units."""
    data, magnitude, decision, _ = slicer(in_phase, level)
    decided = magnitude > 6 * UNIT
    phase_error = np.abs(quadrature / UNIT * decision)
    return decided, phase_error < 28, 16


def chosen_detector(in_phase, quadrature, level, lock_detect, acq_tau):
    """In-phase slicer-error detector with the register defaults."""
    data, magnitude, decision, slicer_error = slicer(in_phase, level)
    outer = (acq_tau * level) >> 6
    threshold = ((lock_detect & 255) * level) >> 6
    decided = 4 * magnitude >= outer
    return decided, slicer_error < threshold, (lock_detect >> 8) & 63


# ----------------------------------------------------------------------------
# Outer-level S-curve
# ----------------------------------------------------------------------------

def s_curve(count, seed, weight):
    level = 4 * UNIT
    rows = []
    for tau_units in (0, 2, 3, 4, 5, 6, 7):
        row = []
        for degrees in (-45, -30, -15, -5, 5, 15, 30, 45):
            in_phase, quadrature, _ = symbol_samples(count, degrees, 1000 * seed + degrees + 100)
            data, magnitude, decision, _ = slicer(in_phase, level)
            decided = magnitude >= tau_units * UNIT
            row.append(np.mean(quadrature * (decision + weight) * decided) / UNIT)
        rows.append((tau_units, row))
    return rows


# ----------------------------------------------------------------------------
# Closed loop at the pull-in limit
# ----------------------------------------------------------------------------

def closed_loop_trial(job):
    """One random start; pilot angle over the symbols after the first gear change."""
    offset, trial, seconds, lock_detect, acq_tau = job
    rng = np.random.default_rng(50000 + trial)
    ppm = float(rng.uniform(-20, 20))
    level = float(rng.uniform(0.8, 1.2))
    phase = float(rng.uniform(0, 360))
    timing = (-2 * vsb_source.SYMBOL_RATE / vsb_source.SAMPLE_RATE) % 1.0 + float(rng.uniform(-0.1, 0.1))
    samples = int(seconds * vsb_source.SAMPLE_RATE)
    in_phase, quadrature, _ = vsb_source.channel_samples(samples, carrier_hz=offset, ppm=ppm, level=level,
                                                         phase_deg=phase, seed=70000 + trial,
                                                         timing_offset=timing)
    engine = sync_model.Engine(sync_model.Config(lock_detect=lock_detect, acq_tau=acq_tau))
    engine.sample_reset()
    engine.run(0, in_phase, quadrature, trace=True)
    symbols = [entry for entry in engine.trace[0] if entry[1]]
    first = next((k for k in range(1, len(symbols)) if symbols[k][4] and not symbols[k - 1][4]), None)
    result = dict(offset=offset, trial=trial, gear_us=None, angle=None, dropped=False, seeded=False)
    if first is None:
        return result
    kinds = {entry[12] for entry in symbols[:first + 1]}
    result["seeded"] = sync_model.SEED_CARRIER in kinds and sync_model.SEED_TIMING in kinds
    window = symbols[first:first + PILOT_SYMBOLS]
    result["gear_us"] = symbols[first][0] / vsb_source.SAMPLE_RATE * 1e6
    result["angle"] = math.degrees(math.atan2(sum(entry[3] for entry in window), sum(entry[2] for entry in window)))
    result["dropped"] = len(window) < PILOT_SYMBOLS or not all(entry[4] for entry in window)
    return result


def closed_loop(offsets, trials, seconds, jobs, lock_detect, acq_tau):
    work = [(offset, trial, seconds, lock_detect, acq_tau) for offset in offsets for trial in range(trials)]
    with Pool(jobs) as pool:
        results = pool.map(closed_loop_trial, work)
    failures = []
    print(f"Closed loop: first gear change and pilot angle over the next {PILOT_SYMBOLS} symbols")
    print(f"{'offset':>8s} {'trials':>7s} {'median us':>10s} {'latest us':>10s} {'worst angle':>12s} "
          f"{'seeded':>7s} {'failed':>7s}")
    for offset in offsets:
        rows = [r for r in results if r["offset"] == offset]
        if not rows:
            failures.append(f"no closed-loop trial at {offset / 1e3:.0f} kHz")
        bad = [r for r in rows if r["gear_us"] is None or r["gear_us"] > GEAR_SECONDS * 1e6 or r["dropped"]
               or abs(r["angle"]) > PILOT_BOUND or not r["seeded"]]
        seeded = sum(r["seeded"] for r in rows)
        times = sorted(r["gear_us"] for r in rows if r["gear_us"] is not None)
        angles = [abs(r["angle"]) for r in rows if r["angle"] is not None]
        median = f"{times[len(times) // 2]:10.0f}" if times else f"{'-':>10s}"
        latest = f"{times[-1]:10.0f}" if times else f"{'-':>10s}"
        worst = f"{max(angles):12.1f}" if angles else f"{'-':>12s}"
        print(f"{offset / 1e3:6.0f}k {len(rows):7d} {median} {latest} {worst} {seeded:7d} {len(bad):7d}")
        for r in bad:
            if r["gear_us"] is None:
                failures.append(f"{offset / 1e3:.0f} kHz trial {r['trial']}: no gear change in {seconds * 1e3:.2f} ms")
            else:
                failures.append(f"{offset / 1e3:.0f} kHz trial {r['trial']}: gear change at {r['gear_us']:.0f} us, "
                                f"pilot at {r['angle']:.1f} degrees{', back to acquisition' if r['dropped'] else ''}"
                                f"{'' if r['seeded'] else ', seeds not both applied'}")
    print()
    return failures


def main():
    parser = argparse.ArgumentParser(description="False-lock rate of the carrier lock detector")
    parser.add_argument("--symbols", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--lock-detect", type=lambda text: int(text, 0), default=sync_model.LOCK_DETECT_DEFAULT)
    parser.add_argument("--acq-tau", type=lambda text: int(text, 0), default=sync_model.ACQ_TAU_DEFAULT)
    parser.add_argument("--bound-review", action="store_true",
                        help="apply the bound to the plan's phase-error detector instead")
    parser.add_argument("--offset", type=float, default=PULL_IN_HZ, help="carrier offset of the closed-loop trials")
    parser.add_argument("--trials", type=int, default=100, help="closed-loop random starts per sign of the offset")
    parser.add_argument("--seconds", type=float, default=TRIAL_SECONDS)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    for weight in (0, sync_model.PILOT_WEIGHT):
        print(f"Outer-level S-curve: mean of Q x (decision + {weight}) in level units squared")
        print("tau    " + "".join(f"{d:>8d}" for d in (-45, -30, -15, -5, 5, 15, 30, 45)))
        for tau_units, row in s_curve(40000, args.seed, weight):
            print(f"{tau_units:<7d}" + "".join(f"{value:8.2f}" for value in row))
        print()

    level = 4 * UNIT
    print(f"Symbols to reach N ({args.symbols} symbols per angle; '-' = never reached)")
    print(f"{'angle':>6s} {'review median':>14s} {'review hits':>12s} {'chosen median':>14s} {'chosen hits':>12s}")
    failures = []
    for degrees in ANGLES:
        in_phase, quadrature, _ = symbol_samples(args.symbols, degrees, 1000 * args.seed + degrees + 100)
        review = waiting_times(*review_detector(in_phase, quadrature, level))
        chosen = waiting_times(*chosen_detector(in_phase, quadrature, level, args.lock_detect, args.acq_tau))
        text = []
        for times in (review, chosen):
            text.append(f"{int(np.median(times)):14d}" if times else f"{'-':>14s}")
            text.append(f"{len(times):12d}")
        print(f"{degrees:6d} " + " ".join(text))
        checked = review if args.bound_review else chosen
        if degrees >= UNLOCKED_FROM and len(checked) > BOUND_PER_SYMBOL * args.symbols:
            failures.append(f"{len(checked)} gear changes at {degrees} degrees")
        if degrees == 0 and not args.bound_review and not chosen:
            failures.append("the chosen detector never reaches N at lock")

    print()
    failures += closed_loop((args.offset, -args.offset), args.trials, args.seconds, args.jobs,
                            args.lock_detect, args.acq_tau)
    print(f"Bound: at {UNLOCKED_FROM} degrees and more, at most {BOUND_PER_SYMBOL:g} gear changes per symbol")
    print(f"Bound: every closed-loop start applies both seeds, changes gear within {GEAR_SECONDS * 1e3:.2f} ms, "
          f"stays in tracking and has its pilot within {PILOT_BOUND:g} degrees over the next {PILOT_SYMBOLS} symbols")
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
