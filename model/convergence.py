import argparse
import os
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import coef_table
import gen_cases
import tsc_model as tsc

SKEW = gen_cases.LARGE_SKEW
GAIN = gen_cases.LARGE_GAIN
OFFSET = gen_cases.LARGE_OFFSET

NAMES = ("skew", "gain", "offset")
TOLERANCE = dict(zip(NAMES, gen_cases.TOLERANCE.values()))
PROPOSED = gen_cases.STEPS
SWEEP = {"skew": range(15, 24), "gain": range(12, 21), "offset": range(9, 17)}


def closed_loop(steps, log2_len=8, visits=600, skew=SKEW, gain=GAIN, offset=OFFSET, taps=5, seed=1,
                half_rate=False, peak=gen_cases.HALF_SCALE, model_class=tsc.Model):
    band = 0.15 if half_rate else 0.3
    source = gen_cases.Multitone(gen_cases.PERIOD, band, 13, peak, seed)
    samples, refs = gen_cases.adc_words(source, gen_cases.PERIOD, skew, gain, offset)
    stimulus = tsc.Stimulus(samples, refs, np.ones(gen_cases.PERIOD, dtype=bool))
    settle = 16
    channels = tsc.CHANNELS // 2 if half_rate else tsc.CHANNELS
    cycles = visits * channels * (settle + (1 << log2_len)) + 64
    model = model_class(taps, coef_table.table(taps), stimulus, cycles)
    model.setup([
        (tsc.MODE, int(half_rate)),
        (tsc.VISIT, log2_len | settle << 8),
        (tsc.STEP, steps["skew"] | steps["gain"] << 8 | steps["offset"] << 16),
        (tsc.EST_CTRL, 1),
    ])
    model.run()
    return model, np.array(gen_cases.true_values(source, skew, gain, offset, taps, half_rate)).T


def errors(model, truth, channel):
    rows = [entry[2:5] for entry in model.trace if entry[0] == channel]
    if not rows:
        return np.zeros((1, 3), dtype=np.int64)
    return np.array(rows, dtype=np.int64) - truth[channel]


def converged_at(error, tolerance):
    # first visit after which the error stays within tolerance
    outside = np.flatnonzero(np.abs(error) > tolerance)
    if len(outside) == 0:
        return 0
    if outside[-1] == len(error) - 1:
        return None
    return int(outside[-1]) + 1


def summary(model, truth, channels=range(tsc.CHANNELS)):
    result = {}
    for index, name in enumerate(NAMES):
        final = 0
        late = 0
        slowest = 0
        for channel in channels:
            error = errors(model, truth, channel)[:, index]
            quarter = error[3 * len(error) // 4:]
            final = max(final, abs(int(error[-1])))
            late = max(late, int(np.abs(quarter).max()))
            visit = converged_at(error, TOLERANCE[name])
            slowest = None if visit is None or slowest is None else max(slowest, visit)
        result[name] = (final, late, slowest)
    return result


LIMITS = {"skew": (0, 65535), "gain": (-32768, 32767), "offset": (-32768, 32767)}


def verdict(model, truth, name):
    index = NAMES.index(name)
    tolerance = TOLERANCE[name]
    low, high = LIMITS[name]
    outcome = "converges"
    for channel in range(tsc.CHANNELS):
        error = errors(model, truth, channel)[:, index]
        values = error + truth[channel, index]
        third = len(error) // 3
        early = np.abs(error[:third]).max()
        late = error[-third:]
        if values.min() <= low or values.max() >= high:
            return "unstable"
        if np.abs(late).max() > max(1.5 * early, tolerance):
            return "unstable"
        if converged_at(error, tolerance) is not None:
            continue
        if late.min() < 0 < late.max():
            outcome = "rings"
        elif np.abs(late[-third // 4:]).max() < 0.9 * np.abs(late[:third // 4]).max():
            outcome = "slow" if outcome != "rings" else outcome
        elif outcome == "converges":
            outcome = "dead zone"
    return outcome


def sweep_point(arguments):
    name, step, log2_len, visits = arguments
    steps = dict(PROPOSED)
    steps[name] = step
    model, truth = closed_loop(steps, log2_len, visits)
    final, late, slowest = summary(model, truth)[name]
    return name, step, log2_len, final, late, slowest, verdict(model, truth, name)


def print_sweep(results):
    print("%-7s %4s %5s %12s %12s %10s  %s" % ("step", "mu", "L", "final error", "last 1/4", "visits", "result"))
    for name, step, log2_len, final, late, slowest, outcome in results:
        print("%-7s %4d %5d %12d %12d %10s  %s"
              % (name, step, 1 << log2_len, final, late, "-" if slowest is None else slowest, outcome))


def print_run(model, truth, visits_per_channel):
    # a half-rate table entry spans two delay codes
    tolerance = dict(TOLERANCE)
    if model.half_rate:
        tolerance["skew"] *= 2
    print("channel  true DELAY GAIN OFFSET   final DELAY GAIN OFFSET   error     visits to converge")
    for channel in range(tsc.CHANNELS):
        error = errors(model, truth, channel)
        settled = [converged_at(error[:, index], tolerance[name]) for index, name in enumerate(NAMES)]
        print("%7d  %10d %5d %6d   %11d %5d %6d   %5d %5d %5d   %s"
              % (channel, *truth[channel], *(truth[channel] + error[-1]), *error[-1],
                 " ".join("-" if visit is None else str(visit) for visit in settled)))
    print("visits per channel: %d, DELAY tolerance %d" % (visits_per_channel, tolerance["skew"]))


def main():
    parser = argparse.ArgumentParser(description="closed-loop convergence of the estimator")
    parser.add_argument("--visits", type=int, default=900, help="visits of each channel per run")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--lengths", default="8,12", help="log2 of the visit lengths to sweep")
    parser.add_argument("--no-sweep", action="store_true")
    parser.add_argument("--half-rate", action="store_true", help="also run the proposed steps at half rate")
    parser.add_argument("--full-scale", action="store_true", help="also run the proposed steps at full scale")
    args = parser.parse_args()

    print("injected skew (sample periods): %s" % SKEW)
    print("injected gain error:            %s" % GAIN)
    print("injected offset (LSB):          %s" % OFFSET)
    print("tolerance: DELAY %d, GAIN %d, OFFSET %d (register units)" % tuple(TOLERANCE[name] for name in NAMES))
    print()

    for log2_len in (int(text) for text in args.lengths.split(",")):
        model, truth = closed_loop(PROPOSED, log2_len, args.visits)
        print("proposed steps %s, L = %d, %d cycles" % (PROPOSED, 1 << log2_len, model.cycles))
        print_run(model, truth, args.visits)
        print()

    if args.half_rate:
        model, truth = closed_loop(PROPOSED, 8, args.visits, half_rate=True)
        print("proposed steps %s, half rate, L = 256, %d cycles" % (PROPOSED, model.cycles))
        print_run(model, truth, args.visits)
        print()

    if args.full_scale:
        model, truth = closed_loop(PROPOSED, 8, args.visits, peak=gen_cases.FULL_SCALE - 48)
        print("proposed steps %s, multitone at full scale, L = 256, %d cycles" % (PROPOSED, model.cycles))
        print_run(model, truth, args.visits)
        print()

    if args.no_sweep:
        return
    points = [(name, step, log2_len, args.visits)
              for log2_len in (int(text) for text in args.lengths.split(","))
              for name in NAMES for step in SWEEP[name]]
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    with ProcessPoolExecutor(args.threads) as pool:
        results = list(pool.map(sweep_point, points))
    print("one step swept, the others at the proposed values")
    print_sweep(results)


if __name__ == "__main__":
    main()
