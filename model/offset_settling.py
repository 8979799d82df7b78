import argparse
import time

import numpy as np

import convergence
import tsc_model as tsc

# true offsets in input LSB; channels 0 and 4 have none
OFFSET = [0.0, 0.5, 0.25, 0.125, 0.0, -0.5, -0.25, -0.125]
NO_ERROR = [0.0] * tsc.CHANNELS


class WholeOffsetModel(tsc.Model):
    # the earlier rule: offset rounded to whole input LSBs, x' of 13 bits
    fraction = 0


def applied(model, channel):
    # offset subtracted from the channel after each of its visits, in output LSBs (quarter input LSB)
    fraction = model.fraction
    values = [tsc.rnd(entry[4], 7 - fraction) << (2 - fraction) for entry in model.trace if entry[0] == channel]
    return np.array(values, dtype=np.int64)


def settling(model, channel, true):
    # the last half of the run: largest error and the movement between visits, in output LSBs
    values = applied(model, channel)
    tail = values[len(values) // 2:]
    error = np.abs(tail - 4 * true).max()
    step = int(np.abs(np.diff(tail)).max())
    changes = int(np.count_nonzero(np.diff(tail)))
    return int(model.offset[channel]), int(tail[-1]), float(error), step, int(tail.max() - tail.min()), changes


def report(name, model, visits):
    print("%s, %d visits of each channel" % (name, visits))
    print("channel  true (LSB)  OFFSET  applied  worst error  largest step  peak to peak  changes")
    rows = []
    for channel, true in enumerate(OFFSET):
        offset, last, error, step, swing, changes = settling(model, channel, true)
        rows.append((channel, true, error, step, swing, changes))
        print("%7d  %+10.3f  %6d  %7d  %11.2f  %12d  %12d  %7d"
              % (channel, true, offset, last, error, step, swing, changes))
    print("applied offset, error from the true offset and movement in output LSBs (1/4 input LSB),")
    print("over the last half of the run")
    print()
    return rows


def main():
    parser = argparse.ArgumentParser(description="offset loop with fractional true offsets, two fraction bits against none")
    parser.add_argument("--visits", type=int, default=640, help="visits of each channel per run")
    parser.add_argument("--floor-update", action="store_true",
                        help="two fraction bits with release 1.0's update, R >> mu, which must fail")
    args = parser.parse_args()
    start = time.time()

    runs = {}
    fractional = tsc.FloorStepModel if args.floor_update else tsc.Model
    for name, model_class in (("two fraction bits", fractional), ("whole LSB (earlier rule)", WholeOffsetModel)):
        model, truth = convergence.closed_loop(convergence.PROPOSED, 8, args.visits, skew=NO_ERROR, gain=NO_ERROR,
                                               offset=OFFSET, model_class=model_class)
        runs[name] = report(name, model, args.visits)

    # settled: the output moves by at most a quarter input LSB, never by a whole one, and rests inside the band
    # in which rnd(R_off, mu_off) is zero; R_off is 2**11 times the mean error in output LSBs
    band = 2.0 ** (convergence.PROPOSED["offset"] - 12)
    failures = []
    for channel, true, error, step, swing, changes in runs["two fraction bits"]:
        if swing > 1:
            failures.append("channel %d (%+.3f LSB) still moves by %d output LSBs" % (channel, true, swing))
        if error > band:
            failures.append("channel %d (%+.3f LSB) rests %.2f output LSBs from its true offset, outside the band"
                            " of %g in which rnd(R_off, mu_off) is zero" % (channel, true, error, band))
    alternating = [channel for channel, true, error, step, swing, changes in runs["whole LSB (earlier rule)"]
                   if swing >= 4 and changes >= 2]
    print("earlier rule: channels %s alternate by a whole input LSB (the fault that two fraction bits remove)"
          % (", ".join(str(channel) for channel in alternating) or "none"))
    if not alternating:
        failures.append("the earlier rule showed no alternation, so the run shows nothing")
    for failure in failures:
        print("fail: " + failure)
    print("%.0f s" % (time.time() - start))
    print("PASS" if not failures else "FAIL")
    raise SystemExit(1 if failures else 0)


if __name__ == "__main__":
    main()
