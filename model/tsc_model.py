import numpy as np

CHANNELS = 8
K = 48
WINDOW = 128
ONE = 1 << 16

# register addresses
ID = 0x000
MODE = 0x001
EST_CTRL = 0x002
VISIT = 0x003
STEP = 0x004
TRIM_CTRL = 0x005
STATUS = 0x006
STATUS_CLEAR = 0x007
VISITS = 0x008
DELAY = 0x010
GAIN = 0x011
OFFSET = 0x012
TRIM = 0x013
RSUM_SKEW = 0x040
RSUM_GAIN = 0x041
RSUM_OFF = 0x042

# response status codes
OK = 0
BAD_ADDR = 3
REFUSED = 4
BAD_VALUE = 5

# proposed resets, from model/convergence.py
STEP_RESET = {"mu_skew": 19, "mu_gain": 16, "mu_off": 12}

# stands for "before the first word" in the schedules
BEFORE = -(1 << 40)


def rnd(a, k):
    if k == 0:
        return a
    return (a + (1 << (k - 1)) - (1 if a < 0 else 0)) >> k


def rnd_array(a, k):
    if k == 0:
        return a
    return (a + (1 << (k - 1)) - (a < 0)) >> k


def sat(a, width):
    return min(max(a, -(1 << (width - 1))), (1 << (width - 1)) - 1)


def sat_array(a, width):
    return np.clip(a, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def scale_taps(entry, gain):
    return [sat(rnd(int(t) * (ONE + gain), 16), 18) for t in entry]


class Stimulus:
    # word n is row n mod P

    def __init__(self, samples, refs, valid):
        self.samples = np.asarray(samples, dtype=np.int64)
        self.refs = np.asarray(refs, dtype=np.int64)
        self.valid = np.asarray(valid, dtype=bool)
        self.period = len(self.valid)
        self.valid_rows = np.flatnonzero(self.valid)

    def valid_before(self, word):
        # number of valid words with index below word
        whole, part = divmod(word, self.period)
        return whole * len(self.valid_rows) + int(np.searchsorted(self.valid_rows, part))

    def valid_word(self, ordinal):
        # index of the valid word with the given ordinal
        whole, part = np.divmod(ordinal, len(self.valid_rows))
        return whole * self.period + self.valid_rows[part]


class Schedule:
    def __init__(self, value):
        self.times = [BEFORE]
        self.values = [value]
        self.cache = None

    def set(self, time, value):
        time = max(time, BEFORE)

        # a later setting replaces any change scheduled after it
        while self.times[-1] > time:
            self.times.pop()
            self.values.pop()
        if time == self.times[-1]:
            self.values[-1] = value
        else:
            self.times.append(time)
            self.values.append(value)
        self.cache = None

    def lookup(self, words):
        if self.cache is None:
            self.cache = (np.asarray(self.times), np.asarray(self.values))
        times, values = self.cache
        return values[np.searchsorted(times, words, side="right") - 1]


class Model:
    # setup() writes are in effect from word 0; events are (cycle, address, value) during traffic,
    # and a MODE event that changes half_rate adds its switch and restart words, see write()

    # fraction bits of x' below the input LSB
    fraction = 2

    def __init__(self, taps, table, stimulus, cycles, events=()):
        assert taps in (3, 5, 7)
        self.taps = taps
        self.half = (taps - 1) // 2
        self.latency = 9 if taps == 7 else 8
        self.table = np.asarray(table, dtype=np.int64)
        self.stimulus = stimulus
        self.cycles = cycles
        self.events = sorted(events, key=lambda event: event[0])

        # register file at reset
        self.half_rate = 0
        self.run_bit = 0
        self.freeze = 0
        self.log2_len = 8
        self.settle = 16
        self.duty = 0
        self.mu_skew = STEP_RESET["mu_skew"]
        self.mu_gain = STEP_RESET["mu_gain"]
        self.mu_off = STEP_RESET["mu_off"]
        self.lo = 64
        self.hi = 192
        self.back = 32
        self.trim_latency = 0
        self.window_full = 0
        self.trim_limit = 0
        self.visit_total = 0
        self.delay = [0x8000] * CHANNELS
        self.gain = [0] * CHANNELS
        self.offset = [0] * CHANNELS
        self.trim = [32] * CHANNELS

        # estimator state
        self.history = np.zeros((4, 256, 3), dtype=np.int64)
        self.visit_count = [0] * CHANNELS
        self.rsum = np.zeros((CHANNELS, 3), dtype=np.int64)

        # what the sample path and the trim pins use, by word
        passthrough = [0] * taps
        passthrough[self.half] = ONE
        self.lane_taps = [Schedule(tuple(passthrough)) for _ in range(CHANNELS)]
        self.lane_offset = [Schedule(0) for _ in range(CHANNELS)]
        self.trim_pins = [Schedule(32) for _ in range(CHANNELS)]
        self.mode_words = Schedule(0)

        # visit sequence: slots counted in valid words from origin
        self.origin = None
        self.slot = 0
        self.visits = []
        self.trace = []

    # registers

    def read(self, address):
        if address == ID:
            return 0x7A5C00 << 8 | self.taps
        if address == MODE:
            return self.half_rate
        if address == EST_CTRL:
            return self.run_bit | self.freeze << 8
        if address == VISIT:
            return self.log2_len | self.settle << 8 | self.duty << 16
        if address == STEP:
            return self.mu_skew | self.mu_gain << 8 | self.mu_off << 16
        if address == TRIM_CTRL:
            return self.lo | self.hi << 8 | self.back << 16 | self.trim_latency << 24
        if address == STATUS:
            return self.window_full | self.trim_limit << 8
        if address == STATUS_CLEAR:
            return 0
        if address == VISITS:
            return self.visit_total & 0xFFFFFFFF
        if 0x010 <= address < 0x030:
            channel, field = divmod(address - 0x010, 4)
            values = (self.delay, self.gain, self.offset, self.trim)[field]
            return values[channel] & 0xFFFF
        if 0x040 <= address < 0x060:
            channel, field = divmod(address - 0x040, 4)
            if field < 3:
                return int(self.rsum[channel, field]) & 0xFFFFFFFF
        raise KeyError("no register at 0x%03x" % address)

    def registers(self):
        addresses = [MODE, EST_CTRL, VISIT, STEP, TRIM_CTRL, STATUS, VISITS]
        for channel in range(CHANNELS):
            addresses += [0x010 + 4 * channel + field for field in range(4)]
        for channel in range(CHANNELS):
            addresses += [0x040 + 4 * channel + field for field in range(3)]
        return [(address, self.read(address)) for address in addresses]

    def estimating(self, channel):
        return self.run_bit and not (self.freeze >> channel) & 1

    def write(self, address, value, cycle=None, switch=None, restart_word=None):
        # cycle is the cycle in which the core performs the write, None before traffic. A MODE write
        # that changes half_rate in traffic also needs switch, its first word in the new mode, and
        # restart_word, the first word after its response. Only the bench can give these two.
        value &= 0xFFFFFFFF
        restart = False
        first = None if cycle is None else cycle + 1
        if address == MODE:
            if (value >> 1) & 1:
                raise NotImplementedError("MODE.adc_stop is not modelled")
            if value & 1 != self.half_rate:
                first = self.switch_mode(value & 1, cycle, switch, restart_word)
            restart = True
        elif address == EST_CTRL:
            restart = self.run_bit != value & 1
            self.run_bit = value & 1
            self.freeze = (value >> 8) & 0xFF
        elif address == VISIT:
            log2_len = value & 0xF
            if not 8 <= log2_len <= 12:
                return BAD_VALUE
            self.log2_len = log2_len
            self.settle = (value >> 8) & 0xFF
            self.duty = (value >> 16) & 0x7
            restart = True
        elif address == STEP:
            self.mu_skew = value & 0x1F
            self.mu_gain = (value >> 8) & 0x1F
            self.mu_off = (value >> 16) & 0x1F
        elif address == TRIM_CTRL:
            self.lo = value & 0xFF
            self.hi = (value >> 8) & 0xFF
            self.back = (value >> 16) & 0xFF
            self.trim_latency = (value >> 24) & 0xF
        elif address == STATUS_CLEAR:
            self.trim_limit &= ~(value >> 8) & 0xFF
        elif 0x010 <= address < 0x030:
            channel, field = divmod(address - 0x010, 4)
            if self.estimating(channel):
                return REFUSED
            if field == 0:
                self.delay[channel] = value & 0xFFFF
            elif field == 1:
                self.gain[channel] = signed(value, 16)
            elif field == 2:
                self.offset[channel] = signed(value, 16)
            else:
                self.trim[channel] = value & 0x3F
            self.apply(channel, BEFORE if cycle is None else cycle + K)
        else:
            return BAD_ADDR

        if restart:
            self.origin = None
            if self.run_bit:
                self.origin = self.stimulus.valid_before(0 if first is None else first)
                self.slot = 0
        return OK

    def switch_mode(self, half_rate, cycle, switch, restart_word):
        # every lane reloads with the new mode's index; mode and taps switch on one word
        self.half_rate = half_rate
        if cycle is None:
            switch = BEFORE
            restart_word = None
        elif switch is None or restart_word is None:
            raise ValueError("a half_rate change at cycle %d needs its switch and restart words" % cycle)
        elif not cycle < switch <= restart_word:
            raise ValueError("MODE write at cycle %d: switch %d and restart %d out of order"
                             % (cycle, switch, restart_word))
        else:
            # the write waits for the loader, so every earlier change is in effect by the switch
            for schedule in self.lane_taps + self.lane_offset:
                if schedule.times[-1] >= switch:
                    raise ValueError("a lane change at word %d is not in effect by the switch at word %d"
                                     % (schedule.times[-1], switch))

        self.mode_words.set(switch, half_rate)
        for channel in range(CHANNELS):
            self.lane_taps[channel].set(switch, self.scaled_taps(channel))
        return restart_word

    def setup(self, writes):
        for address, value in writes:
            status = self.write(address, value)
            assert status == OK, "setup write 0x%03x refused (%d)" % (address, status)

    def entry_index(self, delay):
        # DELAY is a time in 1/256 of the full-rate sample period; an entry is in tap spacings
        if self.half_rate:
            return (delay + 32768) >> 9
        return delay >> 8

    def scaled_taps(self, channel):
        entry = self.table[self.entry_index(self.delay[channel]), 3 - self.half:4 + self.half]
        return tuple(scale_taps(entry, self.gain[channel]))

    def apply(self, channel, word):
        self.lane_taps[channel].set(word, self.scaled_taps(channel))
        self.lane_offset[channel].set(word, self.offset[channel])
        self.trim_pins[channel].set(word - self.trim_latency, self.trim[channel])

    # sample path

    def corrected(self, first, end, lanes=range(CHANNELS)):
        words = np.arange(first - 1, end + 1)
        inside = (words >= 0) & (words < self.cycles)
        rows = words % self.stimulus.period
        valid = self.stimulus.valid[rows] & inside
        half_rate = self.mode_words.lookup(words)
        enabled = np.ones((len(words), CHANNELS), dtype=bool)
        enabled[:, 1::2] = half_rate[:, None] == 0

        primed = np.empty((len(words), CHANNELS), dtype=np.int64)
        for channel in range(CHANNELS):
            samples = self.stimulus.samples[rows, channel] << self.fraction
            offsets = rnd_array(self.lane_offset[channel].lookup(words), 7 - self.fraction)
            primed[:, channel] = samples - offsets
        primed = np.where(valid[:, None] & enabled, primed, 0)
        stream = primed.reshape(-1)

        inner = np.arange(1, len(words) - 1)
        step = np.where(half_rate[inner] == 1, 2, 1)
        result = np.zeros((len(inner), CHANNELS), dtype=np.int64)
        for lane in lanes:
            taps = np.array(self.lane_taps[lane].lookup(words[inner]), dtype=np.int64).reshape(len(inner), self.taps)
            total = np.zeros(len(inner), dtype=np.int64)
            for j in range(self.taps):
                total += taps[:, j] * stream[CHANNELS * inner + lane + step * (j - self.half)]
            result[:, lane] = sat_array(rnd_array(total, 14 + self.fraction), 14)
        keep = valid[inner][:, None] & enabled[inner]
        return np.where(keep, result, 0)

    # estimator

    def channel_order(self):
        return [0, 2, 4, 6] if self.half_rate else list(range(CHANNELS))

    def next_visit(self):
        if self.origin is None or len(self.stimulus.valid_rows) == 0:
            return None
        order = self.channel_order()
        slot_length = (self.settle + (1 << self.log2_len)) * (1 + self.duty)
        start = self.origin + self.slot * slot_length + self.settle
        ordinals = np.arange(start, start + (1 << self.log2_len))
        words = self.stimulus.valid_word(ordinals)
        return order[self.slot % len(order)], words

    def visit_end(self, channel, words):
        step = 2 if self.half_rate else 1
        first = int(words[0]) - 1
        rows = words - first
        upper = channel + step
        lower = channel - step
        lanes = (channel, upper % CHANNELS, lower % CHANNELS)
        y = self.corrected(first, int(words[-1]) + 2, lanes)

        own = y[rows, channel]
        above = y[rows, upper] if upper < CHANNELS else y[rows + 1, upper - CHANNELS]
        below = y[rows, lower] if lower >= 0 else y[rows - 1, lower + CHANNELS]
        reference = self.stimulus.refs[words % self.stimulus.period, channel]

        difference = own - 4 * reference
        slope = above - below
        sum_skew = int(np.sum(difference * slope))
        sum_gain = int(np.sum(difference * reference))
        sum_off = int(np.sum(difference))

        v = self.log2_len
        word = np.array([sat(rnd(sum_skew, v), 24), sat(rnd(sum_gain, v), 24), sat(rnd(sum_off, v - 4), 16)])
        memory = channel >> 1
        row = (channel & 1) << 7 | self.visit_count[channel]
        self.rsum[channel] += word - self.history[memory, row]
        self.history[memory, row] = word
        assert np.abs(self.rsum[channel]).max() < 1 << 31
        self.visit_count[channel] = (self.visit_count[channel] + 1) % WINDOW
        if self.visit_count[channel] == 0:
            self.window_full |= 1 << channel
        self.visit_total += 1

        if not (self.freeze >> channel) & 1:
            self.update(channel)
            self.apply(channel, int(words[-1]) + K)

        self.visits.append((channel, int(words[0]), int(words[-1])))
        self.trace.append((channel, int(words[-1]), self.delay[channel], self.gain[channel],
                           self.offset[channel], self.trim[channel]))

    @staticmethod
    def lms_step(rsum, mu):
        return rnd(rsum, mu)

    def update(self, channel):
        r_skew, r_gain, r_off = (int(value) for value in self.rsum[channel])
        self.delay[channel] = min(max(self.delay[channel] + self.lms_step(r_skew, self.mu_skew), 0), 65535)
        self.gain[channel] = sat(self.gain[channel] - self.lms_step(r_gain, self.mu_gain), 16)
        self.offset[channel] = sat(self.offset[channel] + self.lms_step(r_off, self.mu_off), 16)

        code = self.delay[channel] >> 8
        if code > self.hi:
            if self.trim[channel] > 0:
                self.trim[channel] -= 1
                self.delay[channel] = max(self.delay[channel] - self.back * 256, 0)
            else:
                self.trim_limit |= 1 << channel
        elif code < self.lo:
            if self.trim[channel] < 63:
                self.trim[channel] += 1
                self.delay[channel] = min(self.delay[channel] + self.back * 256, 65535)
            else:
                self.trim_limit |= 1 << channel

    def run(self):
        pending = list(self.events)
        while True:
            visit = self.next_visit()
            end = self.cycles if visit is None else int(visit[1][-1])
            if pending and pending[0][0] < end:
                cycle, address, value, *words = pending.pop(0)
                self.write(address, value, cycle, *words)
                continue
            if visit is None or end >= self.cycles:
                break
            self.visit_end(*visit)
            self.slot += 1
        return self

    # outputs

    def outputs(self, lines=None, chunk=1 << 15):
        lines = self.cycles + 64 if lines is None else lines
        valid = np.zeros(lines, dtype=np.int64)
        samples = np.zeros((lines, CHANNELS), dtype=np.int64)
        for first in range(0, self.cycles, chunk):
            end = min(first + chunk, self.cycles)
            y = self.corrected(first, end)
            rows = np.arange(first, end) + self.latency
            keep = rows < lines
            samples[rows[keep]] = y[keep]
            valid[rows[keep]] = self.stimulus.valid[np.arange(first, end)[keep] % self.stimulus.period]
        trims = np.stack([self.trim_pins[channel].lookup(np.arange(lines)) for channel in range(CHANNELS)], axis=1)
        return valid, samples, trims


class FloorStepModel(Model):
    # release 1.0's update, R >> mu, which rounds toward minus infinity

    @staticmethod
    def lms_step(rsum, mu):
        return rsum >> mu
