#!/usr/bin/env python3
# ============================================================================
# check_recovery.py            Recovery from carrier and timing steps
# ============================================================================

import argparse
import math
import sys
from multiprocessing import Pool

import numpy as np

import sync_model
import vsb_source

SAMPLE_RATE = vsb_source.SAMPLE_RATE
STEP_SECONDS = 3.5e-3
END_SECONDS = 5.0e-3
RETURN_LIMIT_US = 1000.0
PILOT_SYMBOLS = 1024
PILOT_BOUND = 25.0
CHANNELS = ((5e3, 10, 1.0), (-5e3, -10, 1.0), (15e3, 10, 1.0), (-15e3, -10, 1.0),
            (6e3, 10, 1.1), (-4e3, -10, 1.0), (10e3, 5, 1.2), (-8e3, -5, 1.05))
STEPS = ("phase120", "half_turn", "slip_late", "slip_early", "mute")
MUTE_SECONDS = 1.2e-3


# ----------------------------------------------------------------------------
# One start with one step in tracking
# ----------------------------------------------------------------------------

def pilot_angle(window):
    return math.degrees(math.atan2(sum(entry[3] for entry in window), sum(entry[2] for entry in window)))


def start(job):
    step, number = job
    carrier, ppm, level = CHANNELS[number]
    at = int(STEP_SECONDS * SAMPLE_RATE)
    rng = np.random.default_rng(900 + number)
    phase = float(rng.uniform(0, 360))
    timing = (-2 * vsb_source.SYMBOL_RATE / SAMPLE_RATE) % 1.0 + float(rng.uniform(-0.1, 0.1))
    jumps = {"phase120": [(at, 120)], "half_turn": [(at, 180)]}.get(step, [])
    slips = {"slip_late": [(at, 1)], "slip_early": [(at, -1)]}.get(step, [])
    i, q, _ = vsb_source.channel_samples(int(END_SECONDS * SAMPLE_RATE), carrier_hz=carrier, ppm=ppm,
                                         level=level, phase_deg=phase, seed=800 + number,
                                         timing_offset=timing, jumps=jumps, slips=slips)
    if step == "mute":
        at = int(MUTE_SECONDS * SAMPLE_RATE)
        i[at:] = 0
        q[at:] = 0
    engine = sync_model.Engine()
    engine.sample_reset()
    engine.run(0, i, q, trace=True)
    symbols = [entry for entry in engine.trace[0] if entry[1]]
    if step == "mute":
        return muted(step, number, carrier, at, symbols)
    before = [entry for entry in symbols if entry[0] < at]
    after = [entry for entry in symbols if entry[0] >= at]
    us = lambda n: (n - at) / SAMPLE_RATE * 1e6

    result = dict(step=step, number=number, carrier=carrier, problems=[], left=None, back=None)
    if not before or not before[-1][4]:
        result["problems"].append("not in tracking before the step")
        return result
    left = next((entry[0] for entry in after if not entry[4]), None)
    flips = [us(entry[0]) for entry in after if entry[10] and entry[12] == 0]
    starts = [k for k, entry in enumerate(symbols) if entry[11]]
    spacing = [b - a for a, b in zip(starts, starts[1:])]
    result["flips"] = flips
    result["end_angle"] = pilot_angle(symbols[-PILOT_SYMBOLS:])
    if left is not None:
        result["left"] = us(left)
        back = next((k for k, entry in enumerate(after) if entry[0] > left and entry[4]), None)
        if back is None:
            result["problems"].append("no return to tracking")
        else:
            result["back"] = us(after[back][0])
            window = after[back:back + PILOT_SYMBOLS]
            if result["back"] > RETURN_LIMIT_US:
                result["problems"].append(f"back in tracking only after {result['back']:.0f} us")
            if len(window) < PILOT_SYMBOLS or not all(entry[4] for entry in window):
                result["problems"].append("back to acquisition after the return")
            elif abs(pilot_angle(window)) > PILOT_BOUND:
                result["problems"].append(f"pilot at {pilot_angle(window):.1f} degrees after the return")

    # Expected outcome of each step
    if step in ("phase120", "half_turn") and left is None:
        result["problems"].append("stayed in tracking")
    if step == "phase120" and flips:
        result["problems"].append(f"polarity flip at {flips[0]:.0f} us")
    if step.startswith("slip"):
        if left is not None:
            result["problems"].append(f"left tracking at {result['left']:.0f} us")
        if flips:
            result["problems"].append(f"polarity flip at {flips[0]:.0f} us")
        moved = [gap for gap in spacing if gap != vsb_source.SEGMENT]
        if any(abs(gap - vsb_source.SEGMENT) > 1 for gap in spacing) or len(moved) != 1:
            result["problems"].append(f"segment starts not followed by one move: {sorted(set(spacing))}")
    if abs(result["end_angle"]) > PILOT_BOUND or not symbols[-1][4]:
        result["problems"].append(f"end: tracking {symbols[-1][4]}, pilot at {result['end_angle']:.1f} degrees")
    return result


# A zero input from 1.2 ms, during settling. The bank decays with its ratio
# kept, so lock can still be declared on the sync position, but every seed
# given on the zero input must be 0.
def muted(step, number, carrier, at, symbols):
    seeds = [entry[13] for entry in symbols if entry[0] >= at and entry[10]]
    result = dict(step=step, number=number, carrier=carrier, problems=[], left=None, back=None,
                  flips=[], end_angle=0.0)
    if any(value != (0, 0) for value in seeds):
        result["problems"].append(f"seeds on the zero input: {seeds}")
    return result


# ----------------------------------------------------------------------------
# Starts and figures
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Recovery from steps in tracking")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--steps", default=",".join(STEPS))
    args = parser.parse_args()

    work = [(step, number) for step in args.steps.split(",") for number in range(len(CHANNELS))]
    with Pool(args.jobs) as pool:
        results = pool.map(start, work)

    failures = []
    print(f"Step at {STEP_SECONDS * 1e3:.1f} ms in tracking; times in us after the step")
    print(f"{'step':<11s} {'starts':>6s} {'left':>13s} {'back':>13s} {'end pilot':>10s} {'flips':>6s} {'failed':>7s}")
    for step in args.steps.split(","):
        rows = [r for r in results if r["step"] == step]
        lefts = [r["left"] for r in rows if r["left"] is not None]
        backs = [r["back"] for r in rows if r["back"] is not None]
        span = lambda values: f"{min(values):5.0f} to {max(values):5.0f}" if values else f"{'-':>13s}"
        worst = max(abs(r.get("end_angle", 0.0)) for r in rows)
        flips = sum(len(r.get("flips", [])) for r in rows)
        bad = [r for r in rows if r["problems"]]
        print(f"{step:<11s} {len(rows):6d} {span(lefts):>13s} {span(backs):>13s} {worst:10.1f} {flips:6d} {len(bad):7d}")
        for r in bad:
            failures.append(f"{step} start {r['number']} ({r['carrier'] / 1e3:.0f} kHz): " + "; ".join(r["problems"]))
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
