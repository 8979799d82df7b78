import argparse
import os
import time
from concurrent.futures import ProcessPoolExecutor

# one thread for each process
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import convergence
import tsc_model as tsc

RULES = {"1.0": tsc.FloorStepModel, "1.1": tsc.Model}

# the reset exponents and the ends of the range that settles within tolerance in 900 visits
EXPONENTS = {
    "reset": {"skew": 19, "gain": 16, "offset": 12},
    "smallest": {"skew": 18, "gain": 14, "offset": 11},
    "largest": {"skew": 20, "gain": 17, "offset": 13},
}

ESTIMATES = ("DELAY", "GAIN", "OFFSET")
UNITS = {"DELAY": "codes", "GAIN": "2**-16", "OFFSET": "2**-7 LSB"}
CODE = 256


class NearestIndexModel(tsc.Model):
    # half-rate entry index rounded to the nearest entry, for comparison with the specified floor
    def entry_index(self, delay):
        if self.half_rate:
            return (delay + 32768 + 256) >> 9
        return delay >> 8


class FloorStepNearestIndexModel(NearestIndexModel):
    lms_step = staticmethod(tsc.FloorStepModel.lms_step)


def true_errors(run, channels):
    # stratified between codes: each channel of each run takes its own fraction of a code
    rng = np.random.default_rng(100 + run)
    fractions = (np.arange(channels) + rng.uniform(0, 1, channels)) / channels
    rng.shuffle(fractions)
    skew = (rng.integers(-10, 10, channels) + fractions) / 256
    offset = rng.integers(-3, 3, channels) + rng.permutation(fractions)
    gain = rng.uniform(-0.012, 0.012, channels)
    return list(skew), list(gain), list(offset)


def spread(values, channels, half_rate):
    # half rate carries the even channels only
    if not half_rate:
        return values
    full = [0.0] * tsc.CHANNELS
    full[0::2] = values
    return full


def settled(arguments):
    # each visited channel's error over the last quarter of the visits: its mean and its largest
    model_class, steps, run, visits, half_rate = arguments
    channels = tsc.CHANNELS // 2 if half_rate else tsc.CHANNELS
    skew, gain, offset = (spread(values, channels, half_rate) for values in true_errors(run, channels))
    model, truth = convergence.closed_loop(steps, 8, visits, skew=skew, gain=gain, offset=offset,
                                           half_rate=half_rate, model_class=model_class)
    rows = []
    for channel in range(0, tsc.CHANNELS, 2 if half_rate else 1):
        trace = np.array([entry[2:5] for entry in model.trace if entry[0] == channel], dtype=np.int64)
        tail = trace[-len(trace) // 4:]

        # DELAY counts as the delay of the entry in use, in full-rate delay codes
        if half_rate:
            applied = np.array([(model.entry_index(int(value)) << 9) - 32768 for value in tail[:, 0]])
        else:
            applied = (tail[:, 0] >> 8) << 8
        errors = {
            "DELAY": (applied - truth[channel, 0]) / CODE,
            "GAIN": tail[:, 1] - truth[channel, 1],
            "OFFSET": tail[:, 2] - truth[channel, 2],
            "register": (tail[:, 0] - truth[channel, 0]) / CODE,
        }
        row = {name: (float(values.mean()), float(values[np.abs(values).argmax()])) for name, values in errors.items()}
        row["dither"] = int(np.ptp(applied) > 0)
        rows.append(row)
    return rows


def figures(values):
    values = np.asarray(values, dtype=float)
    return {"worst": float(np.abs(values).max()), "mean": float(values.mean()),
            "low": float(values.min()), "high": float(values.max())}


def symmetric(values, lsb):
    # the mean within an eighth of the spread, and the extremes within a third of it of each other;
    # a spread below one register LSB counts as one LSB
    result = figures(values)
    width = max(result["high"] - result["low"], lsb)
    return abs(result["mean"]) <= width / 8 and abs(result["high"] + result["low"]) <= width / 3


def collect(rows):
    result = {name: [row[name][0] for row in rows] for name in ESTIMATES + ("register",)}
    result.update({name + " visit": [row[name][1] for row in rows] for name in ESTIMATES})
    result["dither"] = sum(row["dither"] for row in rows)
    result["channels"] = len(rows)
    return result


def line(name, estimate, result):
    settled_figures = figures(result[estimate])
    text = "%-5s %-7s %-10s %8.3f %8.3f %8.3f %8.3f %8.3f" % (
        name, estimate, UNITS[estimate], *(settled_figures[key] for key in ("worst", "mean", "low", "high")),
        figures(result[estimate + " visit"])["worst"])
    if estimate == "OFFSET":
        text += "   LSB: %.3f, %+.3f" % (settled_figures["worst"] / 128, settled_figures["mean"] / 128)
    return text


HEADING = "%-5s %-7s %-10s %8s %8s %8s %8s %8s" % ("rule", "estimate", "unit", "worst", "mean", "lowest", "highest",
                                                  "visit")


HALF_RATE_MODELS = {
    ("1.1", "floor (specified)"): tsc.Model,
    ("1.1", "nearest"): NearestIndexModel,
    ("1.0", "floor (specified)"): tsc.FloorStepModel,
    ("1.0", "nearest"): FloorStepNearestIndexModel,
}


def main():
    parser = argparse.ArgumentParser(description="settled error of each estimate under R >> mu and rnd(R, mu)")
    parser.add_argument("--runs", type=int, default=6, help="runs of eight channels for each exponent set")
    parser.add_argument("--visits", type=int, default=900, help="visits of each channel per run")
    parser.add_argument("--half-rate-visits", type=int, default=1200)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--symmetric", choices=sorted(RULES), default="1.1",
                        help="the rule whose settled errors must be symmetric about zero")
    args = parser.parse_args()
    start = time.time()

    # every run in one pool, the longest first
    jobs = {}
    for (rule, index), model_class in HALF_RATE_MODELS.items():
        for run in range(args.runs):
            jobs["half", rule, index, run] = (model_class, EXPONENTS["reset"], run, args.half_rate_visits, True)
    for set_name, steps in EXPONENTS.items():
        for rule, model_class in RULES.items():
            for run in range(args.runs):
                jobs[set_name, rule, run] = (model_class, steps, run, args.visits, False)
    with ProcessPoolExecutor(args.processes) as pool:
        done = dict(zip(jobs, pool.map(settled, jobs.values())))

    def gather(*key):
        return collect([row for run in range(args.runs) for row in done[(*key, run)]])

    failures = []
    print("error of each estimate from its true value, averaged over the last quarter of %d visits, for %d"
          % (args.visits, args.runs * tsc.CHANNELS))
    print("channels at each exponent set; DELAY is the table entry in use, in delay codes; worst, mean, lowest")
    print("and highest over the channels, and the largest error at any visit of the last quarter")
    print(HEADING)
    for set_name, steps in EXPONENTS.items():
        print("exponents %s: mu_skew %d, mu_gain %d, mu_off %d"
              % (set_name, steps["skew"], steps["gain"], steps["offset"]))
        for rule in RULES:
            result = gather(set_name, rule)
            for estimate in ESTIMATES:
                print(line(rule, estimate, result))
            register = figures(result["register"])
            print("%-5s DELAY register as an 8.8 time: %+.3f to %+.3f codes, mean %+.3f; entry changing in %d of %d"
                  % ("", register["low"], register["high"], register["mean"], result["dither"], result["channels"]))
            for estimate, lsb in zip(ESTIMATES, (1 / CODE, 1, 1)):
                even = symmetric(result[estimate], lsb)
                if rule == args.symmetric and not even:
                    failures.append("%s at the %s exponents under %s is not symmetric about zero"
                                    % (estimate, set_name, rule))
                # release 1.0's rule must show its bias, or the sweep cannot tell the rules apart
                if rule == "1.0" and set_name == "reset" and even:
                    failures.append("%s at the reset exponents under 1.0 is symmetric, so the sweep shows nothing"
                                    % estimate)
        print()

    # the half-rate entry index: the specified floor against the nearest entry
    print("half rate, reset exponents, %d visits, %d channels; DELAY is the entry in use, in full-rate codes"
          % (args.half_rate_visits, args.runs * tsc.CHANNELS // 2))
    print("%-5s %-18s %8s %8s %8s %8s %8s  %s" % ("rule", "index", "worst", "mean", "lowest", "highest", "visit",
                                                "register"))
    half = {}
    for rule, index in HALF_RATE_MODELS:
        result = gather("half", rule, index)
        delay = half[rule, index] = figures(result["DELAY"])
        register = figures(result["register"])
        print("%-5s %-18s %8.3f %8.3f %8.3f %8.3f %8.3f  %+.3f to %+.3f, mean %+.3f"
              % (rule, index, *(delay[key] for key in ("worst", "mean", "low", "high")),
                 figures(result["DELAY visit"])["worst"], register["low"], register["high"], register["mean"]))
        if rule == args.symmetric and index.startswith("floor") and not symmetric(result["DELAY"], 1 / CODE):
            failures.append("DELAY at half rate under %s is not symmetric about zero" % rule)
    print("one half-rate entry spans 2 delay codes; register: DELAY read as an 8.8 time, in codes")
    floor = half["1.1", "floor (specified)"]
    nearest = half["1.1", "nearest"]
    print("under 1.1 the floor's settled error exceeds the nearest index's by %+.3f codes worst, %+.3f mean"
          % (floor["worst"] - nearest["worst"], abs(floor["mean"]) - abs(nearest["mean"])))

    for failure in failures:
        print("fail: " + failure)
    print("%.0f s" % (time.time() - start))
    print("PASS" if not failures else "FAIL")
    raise SystemExit(1 if failures else 0)


if __name__ == "__main__":
    main()
