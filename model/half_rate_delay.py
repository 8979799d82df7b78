import argparse

import numpy as np

import coef_table
import gen_cases
import tsc_model as tsc

SAMPLE_PS = 125.0
CHANNEL = 2
SKEW = 1 / 16
PERIOD = gen_cases.PERIOD
CYCLES = 2 * PERIOD

# the MODE write: performed at WRITE, first half-rate word after the reload of about 130 cycles
WRITE = PERIOD
SWITCH = WRITE + 131
TOLERANCE_PS = 1.0


class Tone:
    # one cosine, periodic in PERIOD words; t in stream sample periods

    def __init__(self, frequency, peak):
        length = 8 * PERIOD
        self.bin = int(round(frequency * length)) | 1
        self.omega = 2 * np.pi * self.bin / length
        self.peak = peak

    def value(self, t):
        return self.peak * np.cos(self.omega * np.asarray(t, dtype=float) + 0.3)

    def slope(self, t):
        return -self.peak * self.omega * np.sin(self.omega * np.asarray(t, dtype=float) + 0.3)


class SameIndexModel(tsc.Model):
    # the earlier rule: DELAY[15:8] indexes the table at both rates
    def entry_index(self, delay):
        return delay >> 8


def timing_error(tone, corrected, words):
    # fit y/4 = a s + b s' + c at the channel's instants; the output leads the true signal by b/a samples
    instants = 8 * words + CHANNEL
    basis = np.stack([tone.value(instants), tone.slope(instants), np.ones(len(words))], axis=1)
    fit, *_ = np.linalg.lstsq(basis, corrected[words, CHANNEL] / 4, rcond=None)
    return SAMPLE_PS * fit[1] / fit[0]


def run(model_class, delay, tone):
    skew = [0.0] * tsc.CHANNELS
    skew[CHANNEL] = SKEW
    samples, refs = gen_cases.adc_words(tone, PERIOD, skew, [0.0] * tsc.CHANNELS, [0.0] * tsc.CHANNELS)
    stimulus = tsc.Stimulus(samples, refs, np.ones(PERIOD, dtype=bool))
    events = [(WRITE, tsc.MODE, 1, SWITCH, SWITCH + 1)]
    model = model_class(5, coef_table.table(5), stimulus, CYCLES, events)
    model.setup([(gen_cases.channel_register(tsc.DELAY, CHANNEL), delay)])
    model.run()
    corrected = model.corrected(0, CYCLES)
    before = timing_error(tone, corrected, np.arange(64, WRITE))
    after = timing_error(tone, corrected, np.arange(SWITCH + 64, CYCLES - 64))
    return before, after, model.entry_index(delay)


def main():
    parser = argparse.ArgumentParser(description="delay correction of one skewed channel across a switch to half rate")
    parser.add_argument("--frequency", type=float, default=0.09, help="tone frequency in units of the full sample rate")
    args = parser.parse_args()

    tone = Tone(args.frequency, gen_cases.HALF_SCALE)
    delay = 0x8000 + int(round(SKEW * 65536))
    print("channel %d samples %+.2f ps late (1/16 sample); tone at %.4f fs, peak %d LSB"
          % (CHANNEL, SKEW * SAMPLE_PS, tone.bin / (8 * PERIOD), tone.peak))
    print("MODE.half_rate set by a write performed at cycle %d, first half-rate word %d" % (WRITE, SWITCH))
    print()
    print("%-28s %6s %12s %14s %14s" % ("rule", "DELAY", "index after", "error before", "error after"))
    results = {}
    for name, model_class, code in (("uncorrected", tsc.Model, 0x8000),
                                    ("same index (earlier rule)", SameIndexModel, delay),
                                    ("half-rate index", tsc.Model, delay)):
        before, after, index = run(model_class, code, tone)
        results[name] = (before, after)
        print("%-28s %6x %12d %11.2f ps %11.2f ps" % (name, code, index, before, after))
    print("residual timing error of the corrected channel, positive when it is late")
    print()

    failures = []
    before, after = results["half-rate index"]
    if max(abs(before), abs(after)) > TOLERANCE_PS:
        failures.append("half-rate index leaves %.2f ps before and %.2f ps after the switch" % (before, after))
    before, after = results["same index (earlier rule)"]
    if abs(after) < SKEW * SAMPLE_PS / 2:
        failures.append("the earlier rule kept its correction, so the run shows nothing")
    else:
        print("earlier rule: %.2f ps after the switch, the correction applied twice (the fault)" % after)
    for failure in failures:
        print("fail: " + failure)
    print("PASS" if not failures else "FAIL")
    raise SystemExit(1 if failures else 0)


if __name__ == "__main__":
    main()
