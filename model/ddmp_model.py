import functools
import math
from collections import defaultdict

import numpy as np

from ring import Configuration, signed

# CONSTANTS

CELLS = 256
DELAYS = 64
BINS = 16
PARTITIONS = 4
REFLECTIONS = 4
MAX_EPOCH = 4096
CODE_LENGTH = {0: 4092, 1: 16368}   # quarter chips, C/A and E1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1

ABANDONED = 4
LEFT_OUT = 2
SHORT = 1

# Strobes closer than this to a pass deadline or an ignore boundary are refused.
STROBE_GUARD = 24

RING_RATIO = 50.0 / 7.883           # clk cycles per ring_clk cycle
STATUS_AGE = 16 * RING_RATIO + 40   # oldest core state a status capture can show
STATUS_SETTLE = 600                  # cycles after an interval start for its status changes

# SRAMs in the order of the BIST segment: sample buffers 0 and 1, E1 code store, readout FIFO,
# then the four map SRAMs of each partition (words, bits)
SRAM_SHAPES = ((512, 64), (512, 64), (256, 64), (256, 32)) + ((512, 64),) * 16
BIST_FAIL_FIELDS = ('bist_fail_top', 'bist_fail_part0', 'bist_fail_part1', 'bist_fail_part2',
                    'bist_fail_part3')


class ModelError(Exception):
    pass


# SAMPLES

SAMPLE_VALUE = (1, 3, -1, -3)


def decode_samples(codes):
    codes = np.asarray(codes, dtype=np.int64)
    table = np.array(SAMPLE_VALUE, dtype=np.int64)
    return (table[(codes >> 6) & 3], table[(codes >> 4) & 3],
            table[(codes >> 2) & 3], table[codes & 3])


def encode_component(value):
    return (2 if value < 0 else 0) | (1 if abs(value) == 3 else 0)


# C/A CODE

G1_FEEDBACK = (3, 10)
G2_FEEDBACK = (2, 3, 6, 8, 9, 10)

# G2 tap pairs of the PRNs used here, from the Navstar GPS interface
# specification IS-GPS-200, section 3.2.1.3, table 3-Ia (code phase selection)
G2_TAPS = {
    1: (2, 6),
    5: (1, 9),
    12: (5, 6),
    19: (3, 6),
    24: (4, 6),
    31: (3, 8),
}
PRN1_FIRST_CHIPS = 0o1440   # same table, first ten chips of PRN 1 in octal


@functools.lru_cache(maxsize=None)
def ca_chips(tap_a, tap_b):
    if not (1 <= tap_a <= 10 and 1 <= tap_b <= 10):
        raise ModelError('G2 taps (%d, %d) out of range' % (tap_a, tap_b))
    g1 = [1] * 10
    g2 = [1] * 10
    chips = np.empty(1023, dtype=np.int8)
    for index in range(1023):
        chips[index] = g1[9] ^ g2[tap_a - 1] ^ g2[tap_b - 1]
        feedback1 = 0
        for stage in G1_FEEDBACK:
            feedback1 ^= g1[stage - 1]
        feedback2 = 0
        for stage in G2_FEEDBACK:
            feedback2 ^= g2[stage - 1]
        g1 = [feedback1] + g1[:9]
        g2 = [feedback2] + g2[:9]
    chips.setflags(write=False)
    return chips


def first_chips_octal(chips, count=10):
    value = 0
    for chip in chips[:count]:
        value = (value << 1) | int(chip)
    return value


def prn_chips(prn):
    return ca_chips(*G2_TAPS[prn])


@functools.lru_cache(maxsize=None)
def ca_replica(tap_a, tap_b):
    """Replica values (+1/-1) over the 4,092 quarter chips of a C/A code."""
    values = 1 - 2 * np.repeat(ca_chips(tap_a, tap_b).astype(np.int64), 4)
    values.setflags(write=False)
    return values


def e1_replica(code):
    """Replica values over 16,368 quarter chips; 0 marks a chip that was never loaded."""
    code = np.asarray(code[:4092], dtype=np.int64)
    quarters = np.arange(CODE_LENGTH[1])
    chips = code[quarters >> 2]
    values = 1 - 2 * (chips ^ ((quarters >> 1) & 1))
    values[chips < 0] = 0
    return values


# CARRIER

def carrier_table():
    cosine = np.empty(16, dtype=np.int64)
    sine = np.empty(16, dtype=np.int64)
    for index in range(16):
        step = index & 3
        c, s = 4 - step, 1 + step
        cosine[index], sine[index] = [(c, s), (-s, c), (-c, -s), (s, -c)][index >> 2]
    return cosine, sine


COSINE, SINE = carrier_table()


def bin_frequency(freq, spacing, global_bin):
    return (freq + (global_bin - 8) * signed(spacing, 16)) & MASK24


# LANES

def correlate(samples, phi, replica, freq, spacing, phase_b):
    """Lane sums of one reflection over one epoch, as [partition, cell, (AI, AQ, BI, BQ)]."""
    a_i, a_q, b_i, b_q = samples
    count = len(a_i)
    n = np.arange(count, dtype=np.int64)
    index = (phi + n[None, :] - np.arange(DELAYS, dtype=np.int64)[:, None]) % len(replica)
    code = replica[index]
    if np.any(code == 0):
        raise ModelError('replica reads a code chip that was never loaded')

    wiped = np.empty((count, BINS, 4), dtype=np.int64)
    for global_bin in range(BINS):
        f = bin_frequency(freq, spacing, global_bin)
        theta = (n * f) & MASK24
        k_a = theta >> 20
        k_b = ((theta + 256 * phase_b) & MASK24) >> 20
        cos_a, sin_a = COSINE[k_a], SINE[k_a]
        cos_b, sin_b = COSINE[k_b], SINE[k_b]
        wiped[:, global_bin, 0] = a_i * cos_a + a_q * sin_a
        wiped[:, global_bin, 1] = a_q * cos_a - a_i * sin_a
        wiped[:, global_bin, 2] = b_i * cos_b + b_q * sin_b
        wiped[:, global_bin, 3] = b_q * cos_b - b_i * sin_b

    sums = (code @ wiped.reshape(count, BINS * 4)).reshape(DELAYS, BINS, 4)
    # [delay, bin] to [partition, local bin * 64 + delay]
    return sums.transpose(1, 0, 2).reshape(PARTITIONS, CELLS, 4)


# PRODUCTS

def products(sums, gain):
    a_i, a_q, b_i, b_q = (sums[..., index] for index in range(4))
    b_i = (b_i * gain) >> 14
    b_q = (b_q * gain) >> 14
    power_a = a_i * a_i + a_q * a_q
    power_b = b_i * b_i + b_q * b_q
    real = a_i * b_i + a_q * b_q
    imag = a_q * b_i - a_i * b_q
    return power_a, power_b, real, imag


def saturate(words):
    result = words.copy()
    result[..., 0:2] = np.clip(result[..., 0:2], 0, MASK32)
    result[..., 2:4] = np.clip(result[..., 2:4], -(1 << 31), (1 << 31) - 1)
    return result


# CALIBRATION

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)


def _wrap40(value):
    value &= (1 << 40) - 1
    return value - (1 << 40) if value >> 39 else value


def cordic_angle(real, imag):
    """Angle of real + j imag in units of 2 pi / 65,536, as 16 bits."""
    x, y, z = _wrap40(real), _wrap40(imag), 0
    if x < 0:
        x, y, z = _wrap40(-x), _wrap40(-y), 32768
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = _wrap40(x + (y >> step)), _wrap40(y - (x >> step)), z + angle
        else:
            x, y, z = _wrap40(x - (y >> step)), _wrap40(y + (x >> step)), z - angle
    return z & 0xFFFF


def gain_error(power_a, power_b):
    numerator = 16384 * (power_a - power_b)
    denominator = power_a + power_b
    quotient = abs(numerator) // denominator
    return quotient if numerator >= 0 else -quotient


def calibrate(gain, phase, peak, config):
    """New (gain, phase) after a peak, in the order of computation of the loops."""
    _, power_a, power_b, real, imag = peak
    if config.phase_loop:
        error = signed(cordic_angle(real, imag), 16)
        phase = (phase - (error >> config.k_phase)) & 0xFFFF
    if config.gain_loop:
        error = gain_error(power_a, power_b)
        gain = min(max(gain + (error >> config.k_gain), 0), 65535)
    return gain, phase


# ADMISSION

def passes_per_reflection(lanes):
    return -(-CELLS // lanes)


def interval_overhead(lanes):
    return 20 * lanes + 128


def admit(samples, enabled, lanes):
    """Reflections admitted at epoch length `samples`, in index order."""
    if samples < 20 * lanes:
        return []
    passes = passes_per_reflection(lanes)
    admitted = []
    for reflection in enabled:
        if (len(admitted) + 1) * passes * (samples + 30) + interval_overhead(lanes) <= 31 * samples:
            admitted.append(reflection)
        else:
            break
    return admitted


def pass_deadline(index, samples):
    """Cycles after the interval strobe by which pass `index` of the interval is complete."""
    return 256 + index * (samples + 16) + samples


# STATUS HISTORY

class StatusLog:
    """Values of status fields, each change placed in a window of core cycles."""

    def __init__(self):
        self.events = defaultdict(list)
        self.current = {}

    def set(self, t_lo, t_hi, field, value):
        self.events[field].append((t_lo, t_hi, value))
        self.current[field] = value

    def value(self, field, t_lo, t_hi):
        before = None
        candidates = None
        for start, end, value in self.events.get(field, ()):
            if end < t_lo:
                before = value
                candidates = None
            elif start <= t_hi:
                if candidates is None:
                    candidates = {before}
                candidates.add(value)
        if candidates is not None and len(candidates) > 1:
            return None
        return before

    def snapshot(self, fields, t_lo, t_hi):
        return {field: self.value(field, t_lo, t_hi) for field in fields}


# MAP BOOKKEEPING

class PassBook:
    __slots__ = ('valid', 'updated', 'count', 'period_flags', 'data_flags', 'length')

    def __init__(self):
        self.clear()

    def clear(self):
        self.valid = False
        self.updated = False
        self.count = 0
        self.period_flags = 0
        self.data_flags = 0
        self.length = 1

    def new_period(self):
        if self.updated:
            self.data_flags = self.period_flags
        self.period_flags = 0
        self.updated = False


class Record:
    __slots__ = ('partition', 'header', 'words', 't_first', 't_last', 'interval', 'maybe')

    def __init__(self, partition, header, words, t_first, t_last, interval):
        self.partition = partition
        self.header = header
        self.words = words
        self.t_first = t_first
        self.t_last = t_last
        self.interval = interval
        self.maybe = False

    def value(self):
        word = self.header
        for item in self.words:
            word = (word << 32) | (item & MASK32)
        return word | (int(self.maybe) << 160)

    @property
    def reflection(self):
        return self.header >> 30

    @property
    def flags(self):
        return self.header & 7

    @property
    def count(self):
        return (self.header >> 8) & 0xFFF


class Interval:
    def __init__(self, index, t, samples, config, lanes):
        self.index = index
        self.t = t
        self.n = len(samples[0])
        self.samples = samples
        self.config = config
        self.lanes = lanes
        self.phi = None
        self.gain = None
        self.phase_b = None
        self.enabled = []
        self.admitted = []
        self.schedule = []
        self.missed = {}
        self.abandoned = False
        self.completed = 0
        self.best = [None] * PARTITIONS
        self.last_pass_end = t
        self._sums = {}


# CORE

class Core:
    """Processing of ddmp_top, driven by time-ordered events in clk cycles."""

    def __init__(self, lanes=32, e1_store=None):
        self.lanes = lanes
        self.passes = passes_per_reflection(lanes)
        self.log = StatusLog()
        self.records = []
        self.intervals = []
        self.holds = []
        self.strobes = []
        self.e1 = np.full((4, 4096), -1, dtype=np.int64) if e1_store is None else e1_store
        self.held = False
        self.retake = None
        self._clear(-math.inf, -math.inf)

    # reset and hold

    def _clear(self, t_lo, t_hi):
        self.mode = 'wait'
        self.epoch = []
        self.interval = None
        self.ending = None
        self.config = Configuration()
        self.pending = None
        self.phi = [0] * REFLECTIONS
        self.counter = [0] * REFLECTIONS
        self.book = [[PassBook() for _ in range(self.passes)] for _ in range(REFLECTIONS)]
        self.maps = np.zeros((REFLECTIONS, PARTITIONS, CELLS, 4), dtype=np.int64)
        self.gain = None
        self.phase_b = None
        self.interval_count = 0
        self.left_out = [0] * REFLECTIONS
        self.abandoned = 0
        self.skips = 0
        self.overflows = 0
        self.index = 0
        log = self.log
        for field in ('interval_count', 'abandoned_intervals', 'calibration_skips',
                      'epoch_overflows', 'config_pending'):
            log.set(t_lo, t_hi, field, 0)
        for reflection in range(REFLECTIONS):
            log.set(t_lo, t_hi, 'left_out_count%d' % reflection, 0)
        for field in ('gain', 'phase', 'peak_found', 'peak_reflection', 'peak_bin',
                      'peak_delay', 'epoch_samples', 'admitted'):
            log.set(t_lo, t_hi, field, None)
        log.set(t_lo, t_hi, 'config_wait', 1)
        log.set(t_lo, t_hi, 'zero', 0)

    def hold(self, t_lo, t_hi):
        """Core reset asserted, or BIST started, within [t_lo, t_hi]."""
        if self.held:
            return
        if self.interval is not None:
            self._finish_interval(t_lo, cut=True)
        self._clear(t_lo, t_hi)
        self.held = True
        self.holds.append([t_lo, t_hi, None])

    def release(self, t_lo, t_hi, reload, reload_lo, reload_hi):
        """Core reset released within [t_lo, t_hi]; the reload arrives within [reload_lo, reload_hi]."""
        self.held = False
        self.holds[-1][2] = (t_lo, t_hi)
        self._take(reload, every_load=True)
        if self.retake is not None:
            if self.retake != reload:
                raise ModelError('transfer held over a core reset differs from the reload')
            self.retake = None
        self.log.set(reload_lo, reload_hi, 'config_wait', 0)
        self.log.set(reload_lo, reload_hi, 'config_pending', 1)

    def _state(self, t):
        """Whether the sample port takes a sample at t: live, ignored or ambiguous."""
        state = 'live'
        for hold_lo, hold_hi, release in self.holds:
            if t < hold_lo - 2:
                break
            if t <= hold_hi + 1:
                return 'ambiguous'
            if release is None:
                return 'ignored'
            release_lo, release_hi = release
            if t < release_lo + 2:
                state = 'ignored'
            elif t < release_hi + 4:
                return 'ambiguous'
            else:
                state = 'live'
        return state

    def power_on(self, reload, t=-1e12):
        self.hold(t, t)
        self.release(t, t, reload, t, t)

    # configuration

    def _take(self, config, every_load=False):
        loads = set()
        for reflection in range(REFLECTIONS):
            if every_load or config.reflections[reflection]['load_phase']:
                loads.add(reflection)
        if every_load or config.load_calibration:
            loads.add('calibration')
        if self.pending is None:
            self.pending = (config.copy(), loads)
        else:
            self.pending = (config.copy(), self.pending[1] | loads)

    def transfer(self, t_lo, t_hi, config):
        """A configuration transfer taken over within [t_lo, t_hi]."""
        if self.held:
            self.retake = config.copy()
            return
        self._take(config)
        self.log.set(t_lo, t_hi, 'config_pending', 1)

    def e1_write(self, index, word, data):
        for bit in range(64):
            self.e1[index, 64 * word + bit] = (data >> bit) & 1

    # samples

    def sample(self, t, code, strobe):
        state = self._state(t)
        if state == 'ambiguous' and strobe:
            raise ModelError('strobe at %d too close to a core reset edge' % t)
        if state != 'live' or self.held:
            return
        if self.mode == 'wait':
            if not strobe:
                return
            self.mode = 'epoch'
            self.epoch = [code]
            self.strobes.append(t)
            return
        if strobe:
            self.strobes.append(t)
            self._strobe(t)
            self.epoch = [code]
        elif len(self.epoch) < MAX_EPOCH:
            self.epoch.append(code)
        else:
            self.overflows = min(self.overflows + 1, 255)
            self.log.set(t, t + 100, 'epoch_overflows', self.overflows)

    def _strobe(self, t):
        self.log.set(t, t + STATUS_SETTLE, 'epoch_samples', len(self.epoch))
        if self.interval is not None:
            self._finish_interval(t)
        self.mode = 'running'
        self._start_interval(t, decode_samples(self.epoch))

    # intervals

    def _start_interval(self, t, samples):
        log = self.log
        settle = t + STATUS_SETTLE
        ending = self.ending
        self.ending = None

        # misses and periods of the ending interval
        if ending is not None:
            for (reflection, index), flag in ending.missed.items():
                self.book[reflection][index].period_flags |= flag
            length = max(1, ending.config.period_length)
            if self.pending is not None:
                other = max(1, self.pending[0].period_length)
                for reflection in ending.enabled:
                    step = self.counter[reflection] + 1
                    if (step >= length) != (step >= other):
                        raise ModelError('period length changes where old and new lengths disagree')
            for reflection in ending.enabled:
                self.counter[reflection] += 1
                if self.counter[reflection] >= length:
                    self.counter[reflection] = 0
                    for book in self.book[reflection]:
                        book.new_period()

        # configuration
        loaded = set()
        if self.pending is not None:
            config, loads = self.pending
            self.pending = None
            for reflection in range(REFLECTIONS):
                if config.reflections[reflection]['enable'] and not self.config.reflections[reflection]['enable']:
                    self.counter[reflection] = 0
                    for book in self.book[reflection]:
                        book.clear()
            for reflection in range(REFLECTIONS):
                if reflection in loads:
                    self.phi[reflection] = config.reflections[reflection]['start_phase']
                    loaded.add(reflection)
            if 'calibration' in loads:
                self.gain = config.initial_gain
                self.phase_b = config.initial_phase
                loaded.add('calibration')
            self.config = config
            log.set(t, settle, 'config_pending', 0)
        config = self.config

        # code phase stepping
        for reflection in range(REFLECTIONS):
            if reflection not in loaded:
                fields = config.reflections[reflection]
                length = CODE_LENGTH[fields['code_type']]
                self.phi[reflection] = (self.phi[reflection] + fields['phase_step']) % length

        # admission
        self.index += 1
        interval = Interval(self.index, t, samples, config, self.lanes)
        interval.enabled = [r for r in range(REFLECTIONS) if config.reflections[r]['enable']]
        interval.admitted = admit(interval.n, interval.enabled, self.lanes)
        interval.schedule = [(r, p) for r in interval.admitted for p in range(self.passes)]
        for reflection in interval.enabled:
            if reflection not in interval.admitted:
                for index in range(self.passes):
                    interval.missed[(reflection, index)] = LEFT_OUT
                self.left_out[reflection] = min(self.left_out[reflection] + 1, 255)
                log.set(t, settle, 'left_out_count%d' % reflection, self.left_out[reflection])

        # calibration of the ending interval
        if ending is not None:
            outcome = ending.calibration
            if outcome[0] == 'update':
                if self._compared(ending) > t:
                    raise ModelError('update of interval %d compared after the next interval start'
                                     % ending.index)
                if 'calibration' in loaded:
                    raise ModelError('calibration load and loop update at one interval start')
                if interval.schedule:
                    self.gain, self.phase_b = outcome[1], outcome[2]
                else:
                    self.gain = self.phase_b = None
                    self.skips = None
            elif outcome[0] == 'skip':
                self.skips = None if self.skips is None else min(self.skips + 1, 255)
            elif outcome[0] == 'unknown':
                self.skips = None
            log.set(t, max(settle, self._compared(ending) + STATUS_SETTLE), 'calibration_skips', self.skips)

        interval.phi = list(self.phi)
        interval.gain = self.gain
        interval.phase_b = self.phase_b
        self.interval_count = (self.interval_count + 1) & 0xFFFF
        log.set(t, settle, 'interval_count', self.interval_count)
        log.set(t, settle, 'admitted', sum(1 << r for r in interval.admitted))
        log.set(t, settle, 'gain', self.gain)
        log.set(t, settle, 'phase', self.phase_b)
        self.interval = interval
        self.intervals.append(interval)

    def _finish_interval(self, t_next, cut=False):
        """Run the passes of the current interval that complete before t_next (None: all)."""
        interval = self.interval
        self.interval = None
        for index, (reflection, number) in enumerate(interval.schedule):
            deadline = pass_deadline(index, interval.n)
            if t_next is None:
                done = True
            else:
                slack = t_next - interval.t - deadline
                if not cut and abs(slack) <= STROBE_GUARD:
                    raise ModelError('strobe %d cycles from the deadline of pass %d' % (slack, index))
                done = slack >= 0
            if done:
                self._run_pass(interval, index, reflection, number)
                interval.completed += 1
                interval.last_pass_end = interval.t + deadline
            else:
                interval.missed[(reflection, number)] = ABANDONED
                interval.abandoned = True
        if cut:
            return

        log = self.log
        t_end = math.inf if t_next is None else t_next
        if interval.abandoned:
            self.abandoned = min(self.abandoned + 1, 255)
            log.set(t_end, t_end + STATUS_SETTLE, 'abandoned_intervals', self.abandoned)

        # peak of the interval
        top = None
        for partition, candidate in enumerate(interval.best):
            if candidate is not None and (top is None or candidate[0] > top[0]):
                top = candidate + (partition,)
        config = interval.config
        found = top is not None and top[0] > 64 * config.peak_threshold
        window = (interval.last_pass_end, max(t_end, self._compared(interval)) + STATUS_SETTLE)
        if interval.abandoned:
            values = dict(peak_found=None, peak_reflection=None, peak_bin=None, peak_delay=None)
        elif found:
            _, _, _, _, _, reflection, cell, partition = top
            values = dict(peak_found=1, peak_reflection=reflection,
                          peak_bin=4 * partition + cell // DELAYS, peak_delay=cell % DELAYS)
        else:
            values = dict(peak_found=0, peak_reflection=None, peak_bin=None, peak_delay=None)
        for field, value in values.items():
            log.set(window[0], window[1], field, value)
        interval.peak = top if found else None

        loops = config.phase_loop or config.gain_loop
        if interval.abandoned or not found:
            interval.calibration = ('skip',) if loops else ('unknown',)
        elif loops:
            if interval.gain is None or interval.phase_b is None:
                raise ModelError('calibration loop runs from an unknown gain or phase')
            gain, phase = calibrate(interval.gain, interval.phase_b, top[:5], config)
            interval.calibration = ('update', gain, phase)
        else:
            interval.calibration = ('none',)
        self.ending = interval

    def _compared(self, interval):
        """Latest cycle at which the top has compared the peak messages of an interval."""
        return interval.last_pass_end + 20 * self.lanes + 400

    def finish(self, t_end):
        """End of the run: the current interval runs to completion if the run lasts long enough."""
        if self.held or self.interval is None:
            return
        interval = self.interval
        needed = pass_deadline(len(interval.schedule) - 1, interval.n) + 20 * self.lanes + 400
        if interval.schedule and t_end - interval.t < needed:
            raise ModelError('run ends %d cycles after the last strobe, %d needed'
                             % (t_end - interval.t, needed))
        self._finish_interval(None)

    # passes

    def _replica(self, fields):
        if fields['code_type'] == 0:
            return ca_replica(fields['g2_tap_a'], fields['g2_tap_b'])
        return e1_replica(self.e1[fields['e1_code']])

    def _sums(self, interval, reflection):
        if reflection not in interval._sums:
            fields = interval.config.reflections[reflection]
            if interval.phase_b is None:
                raise ModelError('pass runs with an unknown channel-B phase')
            interval._sums[reflection] = correlate(
                interval.samples, interval.phi[reflection], self._replica(fields),
                fields['freq'], fields['spacing'], interval.phase_b)
        return interval._sums[reflection]

    def _run_pass(self, interval, index, reflection, number):
        lanes = self.lanes
        first_cell = number * lanes
        last_cell = min(first_cell + lanes, CELLS)
        if interval.gain is None:
            raise ModelError('pass runs with an unknown channel-B gain')
        sums = self._sums(interval, reflection)[:, first_cell:last_cell, :]
        power_a, power_b, real, imag = products(sums, interval.gain)
        shift = interval.config.shift
        scaled = np.stack([power_a >> shift, power_b >> shift, real >> shift, imag >> shift], axis=-1)

        book = self.book[reflection][number]
        old = self.maps[reflection, :, first_cell:last_cell, :]
        deadline = interval.t + pass_deadline(index, interval.n)
        first = not book.updated

        # readout before a first update
        length = max(1, interval.config.period_length)
        if first and book.valid:
            if (book.count < length) != (book.count < book.length):
                raise ModelError('period length changed between integration and readout')
            flags = book.data_flags | (SHORT if book.count < length else 0)
            t_first = interval.t + index * (interval.n + 16) + interval.n
            t_last = deadline + 20 * lanes + 400
            for partition in range(PARTITIONS):
                for cell in range(first_cell, last_cell):
                    global_bin = 4 * partition + cell // DELAYS
                    header = ((reflection << 30) | (global_bin << 26) | ((cell % DELAYS) << 20)
                              | ((book.count & 0xFFF) << 8) | flags)
                    words = [int(word) for word in old[partition, cell - first_cell]]
                    self.records.append(Record(partition, header, words, t_first, t_last,
                                               interval.index))

        self.maps[reflection, :, first_cell:last_cell, :] = saturate(scaled if first else old + scaled)
        book.valid = True
        book.updated = True
        book.count = 1 if first else min(book.count + 1, 0xFFF)
        if first:
            book.length = length

        # peak search, first found wins a tie
        total = power_a + power_b
        for partition in range(PARTITIONS):
            lane = int(np.argmax(total[partition]))
            value = int(total[partition, lane])
            best = interval.best[partition]
            if best is None or value > best[0]:
                interval.best[partition] = (value, int(power_a[partition, lane]),
                                            int(power_b[partition, lane]), int(real[partition, lane]),
                                            int(imag[partition, lane]), reflection,
                                            first_cell + lane)

    # BIST

    def bist(self, t_lo, t_hi, run, timing, reload, reload_lo, reload_hi, faults=()):
        """bist_run written within [t_lo, t_hi].

        timing gives, in cycles after the write, the earliest end of any engine, and the latest
        ends of the partition engines and of the top engines. A run cleared before its engines
        are done never reports done. faults are the stuck bits that the run has put into SRAMs.
        """
        log = self.log
        if run:
            earliest, part_done, top_done = timing
            self.hold(t_lo, t_hi)
            self.e1[:] = -1
            for field, latest in (('bist_done_part', part_done), ('bist_done_top', top_done)):
                log.set(t_lo, t_hi, field, 0)
                log.set(t_lo + earliest, t_hi + latest, field, 1)
            masks, first = bist_failures(faults)
            for group, mask in enumerate(masks):
                latest = part_done if group else top_done
                log.set(t_lo, t_hi, BIST_FAIL_FIELDS[group], 0)
                if mask:
                    log.set(t_lo, t_hi + latest, BIST_FAIL_FIELDS[group], mask)
            for partition, failure in enumerate(first):
                field = 'bist_first_failure%d' % partition
                if failure is None:
                    log.set(t_lo, t_hi + top_done, field, None)
                else:
                    log.set(t_lo, t_hi + part_done, field, failure)
        else:
            for field in ('bist_done_part', 'bist_done_top') + BIST_FAIL_FIELDS:
                log.set(t_lo, t_hi + STATUS_AGE, field, 0)
            for partition in range(PARTITIONS):
                log.set(t_lo, t_hi + STATUS_AGE, 'bist_first_failure%d' % partition, (0, 0))
            self.release(t_lo, t_hi, reload, reload_lo, reload_hi)


# MEMORY BIST

class SramFault:
    """Bit `bit` of word `address` of SRAM `sram` (BIST segment numbering) reads as `value`."""

    def __init__(self, sram, address, bit, value):
        if not 0 <= sram < len(SRAM_SHAPES):
            raise ModelError('SRAM %d does not exist' % sram)
        words, width = SRAM_SHAPES[sram]
        if not (0 <= address < words and 0 <= bit < width and value in (0, 1)):
            raise ModelError('SRAM %d has no bit %d of word %d to hold at %s' % (sram, bit, address, value))
        self.sram = sram
        self.address = address
        self.bit = bit
        self.value = value


def bist_failures(faults):
    """bist_fail of the top and of each partition, and each partition's first failure.

    March C- reads every word once as written with 0 and once as written with 1 before its
    first descending element, so a stuck bit always fails, and only at its own word. The first
    failure of an engine with one faulty SRAM is therefore that word, in element 1 or 2. With
    two faulty SRAMs in one engine the order would depend on the data background, which the
    specification leaves open.
    """
    masks = [0] * (1 + PARTITIONS)
    first = [None] * PARTITIONS
    for fault in faults:
        group, index = divmod(fault.sram, 4)
        if (masks[group] >> index) & 1:
            raise ModelError('SRAM %d holds two faults' % fault.sram)
        masks[group] |= 1 << index
        if group:
            if first[group - 1] is not None:
                raise ModelError('partition %d has two faulty SRAMs, whose order is open' % (group - 1))
            first[group - 1] = (fault.address, index)
    return masks, first
