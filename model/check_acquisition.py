#!/usr/bin/env python3
# ============================================================================
# check_acquisition.py         Cold-start acquisition on an A/53 channel
# ============================================================================

import argparse
import math
import sys
import time
from multiprocessing import Pool

import numpy as np

import sync_model
import vsb_source

SAMPLE_RATE = vsb_source.SAMPLE_RATE
OFFSETS_HZ = (20e3, -20e3, 30e3, -30e3)
TRIALS = 512
TRIAL_SECONDS = 3.7e-3
GEAR_SECONDS = 3.5e-3
PILOT_SYMBOLS = 1024
PILOT_BOUND = 25.0
FREQUENCY_HZ = 2 * vsb_source.SYMBOL_RATE / (1 << 24) / (1 << sync_model.FREQUENCY_SHIFT)
REGISTERS = ("carrier_acq", "carrier_trk", "timing_gain", "lock_detect", "acq_tau", "unlock")


# ----------------------------------------------------------------------------
# One cold start
# ----------------------------------------------------------------------------

# Starts at conditions that once missed, each played with random carrier and
# timing phases and data: (carrier offset, symbol clock in ppm, level).
NAMED_STARTS = ((30e3, 3.6, 0.93), (-30e3, -1.8, 0.95))
NAMED_TRIALS = 32


def stimulus(offset_index, trial, seed, shape, named=None):
    if named is None:
        rng = np.random.default_rng((seed, offset_index, trial))
        carrier = OFFSETS_HZ[offset_index]
        ppm = float(rng.uniform(-20, 20))
        level = float(rng.uniform(0.8, 1.2))
    else:
        rng = np.random.default_rng((seed, 100 + named, trial))
        carrier, ppm, level = NAMED_STARTS[named]
    parameters = dict(carrier_hz=carrier, ppm=ppm, level=level,
                      phase_deg=float(rng.uniform(0, 360)),
                      timing_offset=float(rng.uniform(0, 1)),
                      seed=int(rng.integers(1 << 30)),
                      roll_off=vsb_source.A53_ROLL_OFF if shape == "a53" else vsb_source.ROLL_OFF)
    return parameters


def lock_limit(channel):
    # small-error threshold of stage C4, from the level mean left by the previous symbol
    return (channel.config.lock_detect & 255) * (channel.level >> sync_model.LEVEL_SHIFT) >> 6


def start(job):
    offset_index, trial, seed, shape, seconds, registers, named = job
    parameters = stimulus(offset_index, trial, seed, shape, named)
    samples = int(seconds * SAMPLE_RATE)
    in_phase, quadrature, info = vsb_source.channel_samples(samples, **parameters)

    engine = sync_model.Engine(sync_model.Config(**registers))
    engine.sample_reset()
    channel = engine.channels[0]

    # Record the counters of every on-time interpolant and the strobe phase
    # against the true symbol centres, without touching the model itself.
    counters = []
    strobes = []
    carrier_update = channel.carrier_update
    timing_nco = channel.timing_nco

    def carrier_recorded(ontime, i, q, seed_bits):
        settle = channel.settle_count
        count = channel.lock_count
        limit = lock_limit(channel)
        result = carrier_update(ontime, i, q, seed_bits)
        if ontime:
            run = count + 1 if channel.lock_count == count + 1 or (count and not channel.lock_count and result[0]
                                                                   and result[2] < limit) else 0
            counters.append((settle, run, channel.loss_count))
        return result

    def timing_recorded(sample):
        position = channel.position
        result = timing_nco(sample)
        if result is not None and result[0]:
            strobes.append(0 if position < 0 else (position >> 16) & 255)
        return result

    channel.carrier_update = carrier_recorded
    channel.timing_nco = timing_recorded
    engine.run(0, in_phase, quadrature, trace=True)
    symbols = [entry for entry in engine.trace[0] if entry[1]]

    result = dict(offset=parameters["carrier_hz"], trial=trial, ppm=parameters["ppm"], level=parameters["level"],
                  named=named, gear_us=None, angle=None, dropped=None, seeded=False)
    first = next((k for k in range(1, len(symbols)) if symbols[k][4] and not symbols[k - 1][4]), None)
    timing_seed = next((k for k, entry in enumerate(symbols) if entry[12] == sync_model.SEED_TIMING), None)
    end = len(symbols) if first is None else first

    # timing error of the on-time strobes in symbols
    def strobe_error(k):
        phase = (symbols[k][0] - 2 + strobes[k] / 256) / SAMPLE_RATE / info["symbol_time"] - info["timing_offset"]
        return (phase + 0.5) % 1.0 - 0.5

    if timing_seed is not None:
        span = range(timing_seed, end)
        result["seed_us"] = symbols[timing_seed][0] / SAMPLE_RATE * 1e6
        result["settled"] = sum(counters[k][0] == sync_model.SETTLE_MAXIMUM for k in span) / max(len(span), 1)
        result["longest_run"] = max((counters[k][1] for k in span), default=0)
        result["timing_before"] = float(np.mean([strobe_error(k) for k in span])) if len(span) else 0.0
    if first is None:
        return result

    kinds = {entry[12] for entry in symbols[:first + 1]}
    window = symbols[first:first + PILOT_SYMBOLS]
    result["seeded"] = sync_model.SEED_CARRIER in kinds and sync_model.SEED_TIMING in kinds
    result["gear_us"] = symbols[first][0] / SAMPLE_RATE * 1e6
    result["angle"] = math.degrees(math.atan2(sum(entry[3] for entry in window), sum(entry[2] for entry in window)))
    result["dropped"] = next((k for k in range(len(window)) if not window[k][4]), None)
    if len(window) < PILOT_SYMBOLS and result["dropped"] is None:
        result["dropped"] = len(window)
    # A later return to acquisition, up to the end of the start, which the
    # acquisition rule does not count
    later = next((k for k in range(first + PILOT_SYMBOLS, len(symbols)) if not symbols[k][4]), None)
    result["left_later_us"] = None if later is None else (symbols[later][0] - symbols[first][0]) / SAMPLE_RATE * 1e6
    result["held_us"] = (symbols[-1][0] - symbols[first][0]) / SAMPLE_RATE * 1e6
    result["load_error_hz"] = symbols[first][6] * FREQUENCY_HZ - parameters["carrier_hz"]
    result["loss_peak"] = max(counters[k][2] for k in range(first, first + len(window)))
    after = range(first, first + len(window))
    result["timing_after"] = float(np.mean([strobe_error(k) for k in after]))

    # Tracking jitter over the same symbols: the strobe error about its mean,
    # and the NCO phase against the true carrier phase at each strobe, about
    # its circular mean
    result["strobe_jitter"] = float(np.std([strobe_error(k) for k in after]))
    times = np.array([(symbols[k][0] - 2 + strobes[k] / 256) / SAMPLE_RATE for k in after])
    nco = np.array([symbols[k][5] for k in after]) * 2 * math.pi / (1 << 24)
    error = nco - (2 * math.pi * parameters["carrier_hz"] * times + math.radians(parameters["phase_deg"]))
    error = np.angle(np.exp(1j * error) * np.conj(np.mean(np.exp(1j * error))))
    result["phase_jitter"] = float(np.degrees(np.sqrt(np.mean(error ** 2))))
    return result


def failed(result):
    return (result["gear_us"] is None or result["gear_us"] > GEAR_SECONDS * 1e6 or not result["seeded"]
            or result["dropped"] is not None or abs(result["angle"]) > PILOT_BOUND)


def describe(result, seconds):
    name = f"{result['offset'] / 1e3:+.0f} kHz start {result['trial']}"
    if result["named"] is not None:
        name = (f"named start {result['named']} ({result['offset'] / 1e3:+.0f} kHz, {result['ppm']:+.1f} ppm, "
                f"level {result['level']:.2f}) trial {result['trial']}")
    if result["gear_us"] is None:
        text = f"{name}: no gear change in {seconds * 1e3:.2f} ms"
    else:
        text = f"{name}: gear change at {result['gear_us']:.0f} us, pilot at {result['angle']:.1f} degrees"
        if result["dropped"] is not None:
            text += f", back to acquisition {result['dropped']} symbols later"
        if not result["seeded"]:
            text += ", seeds not both applied"
    return text


def diagnose(result):
    fields = [f"{result['ppm']:+.1f} ppm", f"level {result['level']:.2f}"]
    if "seed_us" in result:
        fields += [f"timing seed {result['seed_us']:.0f} us", f"settled {100 * result['settled']:.0f}%",
                   f"longest run {result['longest_run']}", f"timing error before {result['timing_before']:+.3f}"]
    if result["gear_us"] is not None:
        fields += [f"load error {result['load_error_hz'] / 1e3:+.2f} kHz", f"loss peak {result['loss_peak']}",
                   f"timing error after {result['timing_after']:+.3f}"]
    return "     " + ", ".join(fields)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(results, offsets, seconds, named_trials):
    failures = []
    print(f"{'offset':>8s} {'starts':>7s} {'acquired':>9s} {'seeded':>7s} {'median us':>10s} {'latest us':>10s} "
          f"{'worst angle':>12s}")
    groups = [(f"{offset / 1e3:+7.0f}k", [r for r in results if r["named"] is None and r["offset"] == offset])
              for offset in offsets]
    if named_trials:
        groups += [(f"{'named ' + str(k):>8s}", [r for r in results if r["named"] == k])
                   for k in range(len(NAMED_STARTS))]
    for label, rows in groups:
        times = sorted(r["gear_us"] for r in rows if r["gear_us"] is not None)
        angles = [abs(r["angle"]) for r in rows if r["angle"] is not None]
        bad = [r for r in rows if failed(r)]
        median = f"{times[len(times) // 2]:10.0f}" if times else f"{'-':>10s}"
        latest = f"{times[-1]:10.0f}" if times else f"{'-':>10s}"
        worst = f"{max(angles):12.1f}" if angles else f"{'-':>12s}"
        print(f"{label} {len(rows):7d} {len(rows) - len(bad):9d} {sum(r['seeded'] for r in rows):7d} "
              f"{median} {latest} {worst}")
        if not rows:
            failures.append((f"no start in row {label.strip()}", None))
        failures += [(describe(r, seconds), r) for r in bad]
    print()

    # mean strobe error over the 1,024 symbols after each first gear change
    errors = np.array([r["timing_after"] for r in results if "timing_after" in r])
    if errors.size:
        print(f"Timing error after the gear change: rms {np.sqrt(np.mean(errors ** 2)):.3f}, "
              f"largest {np.max(np.abs(errors)):.3f} symbol over {errors.size} starts")
        later = [r for r in results if r.get("left_later_us") is not None]
        held = min(r["held_us"] for r in results if "held_us" in r)
        print(f"Returns to acquisition after the 1,024 symbols, up to the end of each start (at least {held:.0f} us "
              f"after the gear change): {len(later)} of {errors.size} starts"
              + (f", after {min(r['left_later_us'] for r in later):.0f} to {max(r['left_later_us'] for r in later):.0f} us"
                 if later else ""))
        strobe = np.array([r["strobe_jitter"] for r in results if "strobe_jitter" in r])
        phase = np.array([r["phase_jitter"] for r in results if "phase_jitter" in r])
        print(f"Tracking jitter over the same symbols: strobes {np.sqrt(np.mean(strobe ** 2)):.3f} symbol rms "
              f"(largest {np.max(strobe):.3f}), carrier phase {np.sqrt(np.mean(phase ** 2)):.2f} degrees rms "
              f"(largest {np.max(phase):.2f})")
        print()
    return failures


def main():
    parser = argparse.ArgumentParser(description="Cold-start acquisition at the pull-in limit on an A/53 channel")
    parser.add_argument("--trials", type=int, default=TRIALS, help="random starts per offset and sign")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seconds", type=float, default=TRIAL_SECONDS)
    parser.add_argument("--shape", choices=("a53", "model"), default="a53",
                        help="a53: 0.62 MHz edges; model: the 1.24 MHz upper edge of the bench vectors")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--named-trials", type=int, default=NAMED_TRIALS,
                        help="starts at each of the named conditions")
    for name in REGISTERS:
        parser.add_argument("--" + name.replace("_", "-"), type=lambda text: int(text, 0))
    args = parser.parse_args()

    registers = {name: getattr(args, name) for name in REGISTERS if getattr(args, name) is not None}
    settings = sync_model.Config(**registers)
    print("Registers: " + " ".join(f"{name} 0x{getattr(settings, name):04x}" for name in REGISTERS))
    print(f"Stimulus: {args.shape} shape, {args.trials} starts per offset and {args.named_trials} at each named "
          f"condition, seed {args.seed}, "
          f"{args.seconds * 1e3:.2f} ms each")
    print()

    began = time.time()
    work = [(index, trial, args.seed, args.shape, args.seconds, registers, None)
            for trial in range(args.trials) for index in range(len(OFFSETS_HZ))]
    work += [(0, trial, args.seed, args.shape, args.seconds, registers, named)
             for trial in range(args.named_trials) for named in range(len(NAMED_STARTS))]
    with Pool(args.jobs) as pool:
        results = pool.map(start, work, chunksize=4)
    failures = report(results, OFFSETS_HZ, args.seconds, args.named_trials)

    print(f"Bound: every start applies both seeds, changes gear within {GEAR_SECONDS * 1e3:.2f} ms, "
          f"stays in tracking and has its pilot within {PILOT_BOUND:g} degrees over the next {PILOT_SYMBOLS} symbols")
    print(f"Run time {time.time() - began:.0f} s with {args.jobs} jobs")
    if failures:
        for text, result in failures:
            print("FAIL " + text)
            if result is not None:
                print(diagnose(result))
        print(f"FAIL {len(failures)} of {len(results)} starts")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
