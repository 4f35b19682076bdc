#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import ROUND_HALF_EVEN, Decimal, localcontext

import numpy as np

from ddmp_model import (
    ABANDONED, BIST_FAIL_FIELDS, CODE_LENGTH, G2_TAPS, MASK24, RING_RATIO, STATUS_AGE, Core,
    ModelError, SramFault, admit, bin_frequency, ca_replica, e1_replica, pass_deadline,
)
from ring import (
    BIST_FIELDS, PART_FIELDS, SEGMENT_LENGTH, SIB_ORDER, STATUS_FIELDS, Capture,
    Configuration, Ring, e1_word,
)

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(MODEL_DIR)
COMMAND = 'python3 model/cases.py --out tests/cases'

SLOT = 31
PRESTART = -1e8
BIST_WAIT = 20000         # clk cycles allowed for the March C- run of every SRAM
BIST_PASS = 6000          # clk cycles in which the partitions' 512-word SRAMs finish March C-
BIST_MARCH = 10 * 512     # March C- accesses of a 512-word SRAM, one per cycle, before any done
DRAIN = 400               # cycles for the FIFO to empty once rdo_ready is high
TRANSFER_GUARD = 64       # cycles kept between a configuration takeover and a strobe
STALL_DELIVERY = (1, 32)  # records one partition gets through a long rdo_ready stall
CORE_RESET_CYCLES = 8     # shortest core reset
E1_TEST_MODE_WORDS = 20   # words of the ring run loaded with the ring on clk

OP_START, OP_WAIT_SLOT, OP_WAIT_CYCLES, OP_WAIT_RING, OP_RING_PERIOD = 0x01, 0x02, 0x03, 0x04, 0x05
OP_CAPTURE, OP_SHIFT, OP_UPDATE, OP_CHECK = 0x10, 0x11, 0x12, 0x13
OP_READY, OP_DROPS, OP_ORDER = 0x20, 0x21, 0x22
OP_RESET, OP_RESET_ASYNC, OP_RESET_TIMED = 0x30, 0x31, 0x32
OP_FIGURE, OP_FAULT, OP_TEST_PINS, OP_END = 0x40, 0x50, 0x60, 0x7F
CLK_NS = 7.883


class BuildError(Exception):
    pass


def default_lanes():
    path = os.path.join(REPO_DIR, 'rtl', 'part', 'ddmp_part.v')
    if os.path.exists(path):
        with open(path) as handle:
            match = re.search(r'parameter\s+(?:integer\s+)?LANES\s*=\s*(\d+)', handle.read())
        if match:
            return int(match.group(1))
    return 32


# SIGNALS

PI = Decimal('3.14159265358979323846264338327950288419716939937510')


def sine_table(size=4096, scale=1 << 14):
    """Integer sine table, computed in decimal so that every machine gets the same values."""
    quarter = size // 4
    values = []
    with localcontext() as context:
        context.prec = 40
        for index in range(quarter + 1):
            x = 2 * PI * index / size
            term = total = x
            order = 1
            while abs(term) > Decimal('1e-32'):
                term = -term * x * x / ((2 * order) * (2 * order + 1))
                total += term
                order += 1
            values.append(int((total * scale).to_integral_value(rounding=ROUND_HALF_EVEN)))
    table = np.empty(size, dtype=np.int64)
    for index in range(size):
        half = index % (2 * quarter)
        value = values[half] if half <= quarter else values[2 * quarter - half]
        table[index] = value if index < 2 * quarter else -value
    return table


SINE_TABLE = sine_table()


class Component:
    def __init__(self, reflection, replica, delay, freq, amplitude, b_gain, b_phase):
        self.reflection = reflection
        self.replica = replica
        self.delay = delay
        self.freq = freq
        self.amplitude = amplitude
        self.b_gain = b_gain
        self.b_phase = b_phase


class Scene:
    """Reflections seen by both channels, with channel B scaled and rotated, plus noise.

    Everything is integer arithmetic on fixed seeds, so the samples are the same on
    every machine.
    """

    def __init__(self, seed, noise=866, threshold=1000):
        self.random = np.random.RandomState(seed)
        self.noise = noise
        self.threshold = threshold
        self.components = []

    def add(self, reflection, replica, delay, freq, amplitude, b_gain=(1, 1), b_phase=0):
        self.components.append(Component(reflection, replica, delay, freq, amplitude,
                                          b_gain, b_phase))

    def epoch(self, count, phases):
        n = np.arange(count, dtype=np.int64)
        channels = np.zeros((4, count), dtype=np.int64)
        for item in self.components:
            if item.reflection not in phases:
                continue
            code = item.replica[(phases[item.reflection] + n - item.delay) % len(item.replica)]
            start = int(self.random.randint(0, 1 << 24))
            phase_a = (start + n * item.freq) & MASK24
            phase_b = (phase_a + item.b_phase) & MASK24
            amplitude_a = item.amplitude * code
            amplitude_b = item.amplitude * item.b_gain[0] // item.b_gain[1] * code
            for channel, amplitude, phase in ((0, amplitude_a, phase_a), (2, amplitude_b, phase_b)):
                index = phase >> 12
                channels[channel] += (amplitude * SINE_TABLE[(index + 1024) & 4095]) >> 14
                channels[channel + 1] += (amplitude * SINE_TABLE[index]) >> 14
        noise = sum(self.random.randint(-self.noise, self.noise + 1, size=(4, count))
                    for _ in range(4))
        values = channels + noise
        sign = (values < 0).astype(np.int64)
        magnitude = (np.abs(values) >= self.threshold).astype(np.int64)
        bits = 2 * sign + magnitude
        return (bits[0] << 6) | (bits[1] << 4) | (bits[2] << 2) | bits[3]


# CONFIGURATION HELPERS

def ca_reflection(prn, start, step, freq, spacing):
    tap_a, tap_b = G2_TAPS[prn]
    return dict(enable=1, code_type=0, g2_tap_a=tap_a, g2_tap_b=tap_b, e1_code=0,
                start_phase=start, phase_step=step, load_phase=1, freq=freq & MASK24,
                spacing=spacing & 0xFFFF)


def e1_reflection(code, start, step, freq, spacing):
    return dict(enable=1, code_type=1, g2_tap_a=0, g2_tap_b=0, e1_code=code,
                start_phase=start, phase_step=step, load_phase=1, freq=freq & MASK24,
                spacing=spacing & 0xFFFF)


def replica_of(fields, e1_codes):
    if fields['code_type'] == 0:
        return ca_replica(fields['g2_tap_a'], fields['g2_tap_b'])
    return e1_replica(e1_codes[fields['e1_code']])


def phase_at(fields, interval):
    """Code phase of a reflection in interval `interval` (1 is the first after the load)."""
    length = CODE_LENGTH[fields['code_type']]
    return (fields['start_phase'] + (interval - 1) * fields['phase_step']) % length


def epoch_length(lanes, reflections, shortest=640, margin=16, step=16):
    """Shortest epoch, a multiple of `step` from `shortest` up, that admits `reflections`.

    The admission must hold `margin` samples short of the result, so that a sample
    more or less at the strobe cannot change it.
    """
    samples = max(shortest, 20 * lanes)
    samples += -samples % step
    while samples <= 4096 - step:
        if len(admit(samples - margin, list(range(reflections)), lanes)) >= reflections:
            return samples
        samples += step
    raise BuildError('no epoch admits %d reflections at %d lanes' % (reflections, lanes))


def fitting(lanes, samples, margin=16):
    """Reflections that fit an epoch of `samples`, the same `margin` samples either side."""
    low = len(admit(samples - margin, list(range(4)), lanes))
    high = len(admit(samples + margin, list(range(4)), lanes))
    if low != high:
        raise BuildError('admission at %d samples is too close to its limit' % samples)
    return low


def e1_code_bits(seed):
    return np.random.RandomState(seed).randint(0, 2, size=4096).astype(np.int64)


def e1_words_used(fields, intervals, samples):
    """Words of the E1 code that the replica reads in the given intervals, with a word either side."""
    words = set()
    for interval in intervals:
        phi = phase_at(fields, interval)
        quarters = (phi + np.arange(-63, samples)) % CODE_LENGTH[1]
        for word in set((quarters >> 2) // 64):
            for neighbour in (word - 1, word, word + 1):
                words.add(int(neighbour) % 64)
    return sorted(words)


def code_word(bits, word):
    return sum(int(bits[64 * word + index]) << index for index in range(64))


def range_field(low, high, width):
    """Expected value and mask that accept every value from low to high (and a few more)."""
    full = (1 << width) - 1
    if low < 0 or high > full or low > high:
        return 0, 0
    span = (low ^ high).bit_length()
    mask = full & ~((1 << span) - 1)
    return low & mask, mask


# RUN BUILDER

class Run:
    def __init__(self, name, lanes):
        self.name = name
        self.lanes = lanes
        self.slots = []
        self.entries = []
        self.ring = Ring()
        self.events = []
        self.sequence = 0
        self.t_lo = self.t_hi = PRESTART
        self.started = False
        self.captures = []
        self.checks = []
        self.requirements = []
        self.drops_log = []
        self.ready_log = []
        self.transfers = []
        self.core_resets = []
        self.ring_reset_pending = False
        self.intent = {'config': Configuration(), 'e1': 0, 'bist': 0}
        self.bist_state = 0
        self.bist_started = False
        self.faults = []
        self.last_scan = []
        self.core = None
        self.other_core = None
        self.claims = []
        self.drops_level = 0
        self.ordered = False      # the run checks the partition order of records
        self.order_on = False
        self.test_mode = False
        self.test_windows = []    # [start, end] of each stretch in test mode, end None while open
        self.ring_ratio = RING_RATIO  # clk cycles per ring_clk cycle from now on

    # samples

    def epoch(self, codes):
        first = len(self.slots)
        for index, code in enumerate(codes):
            self.slots.append([int(code), index == 0, False])
        return first

    def empty_slots(self, count):
        for _ in range(count):
            self.slots.append([0, False, True])

    def strobe_at(self, slot):
        self.slots[slot][1] = True

    # control timeline

    def _advance(self, low, high):
        self.t_lo += low
        self.t_hi += high

    def _command(self, opcode, argument=0, data=()):
        # Only waits and timed core resets are modelled at a ring_clk period other than 50 ns.
        if self.ring_ratio != RING_RATIO and opcode not in (OP_WAIT_CYCLES, OP_WAIT_RING, OP_RING_PERIOD,
                                                            OP_RESET_TIMED, OP_DROPS, OP_END):
            raise BuildError('%s: command %02X at a ring_clk period other than 50 ns' % (self.name, opcode))
        self.entries.append((opcode << 56) | argument)
        self.entries.extend(data)

    def _event(self, t_lo, t_hi, kind, *payload):
        self.events.append((t_lo, self.sequence, t_hi, kind, payload))
        self.sequence += 1

    def start(self):
        if self.t_hi >= 0:
            raise BuildError('set-up runs past the start')
        self._command(OP_START)
        self.started = True
        self.t_lo = self.t_hi = 0.0

    def wait_slot(self, slot):
        target = SLOT * slot
        if not self.started or self.t_hi > target - 2:
            raise BuildError('%s: control thread late for slot %d (%.0f > %d)'
                             % (self.name, slot, self.t_hi, target))
        self._command(OP_WAIT_SLOT, slot)
        self.t_lo = self.t_hi = float(target)

    def next_slot(self, slot):
        """`slot`, or the first slot that the control thread can still wait for."""
        return max(slot, int(self.t_hi + 2) // SLOT + 1)

    def wait_cycles(self, cycles):
        self._command(OP_WAIT_CYCLES, cycles)
        self._advance(cycles, cycles + 1)

    def wait_until(self, cycle):
        """Wait until the earliest time of the control thread is past `cycle`."""
        self.wait_cycles(max(0, int(cycle - self.t_lo) + 1))

    def wait_ring(self, cycles):
        self._command(OP_WAIT_RING, cycles)
        self._advance(cycles * self.ring_ratio, (cycles + 1) * self.ring_ratio)

    def ring_period(self, period_ns):
        """Run ring_clk at `period_ns` from its next falling edge on."""
        if self.test_mode or not 50 <= period_ns <= 1000 or period_ns != int(period_ns):
            raise BuildError('%s: a ring_clk period of %s ns' % (self.name, period_ns))
        self._command(OP_RING_PERIOD, int(period_ns) * 1000)
        self._advance(0, self.ring_ratio + 1)
        self.ring_ratio = period_ns / CLK_NS

    def ready(self, mode, percent=0):
        self._command(OP_READY, mode | (percent << 8))
        self.ready_log.append((self.t_lo, self.t_hi, mode))
        self._advance(0, 1)

    def drops(self, level):
        if level:
            self.order(0)
        self._command(OP_DROPS, level)
        self.drops_log.append((self.t_lo, self.t_hi, level))
        self.drops_level = level
        self._advance(0, 1)
        if not level and self.ordered:
            self.order(1)

    def order(self, on):
        """Round-robin order of records across partitions checked (1) or not (0)."""
        if bool(on) == self.order_on:
            return
        self._command(OP_ORDER, int(on))
        self.order_on = bool(on)
        self._advance(0, 1)

    def fault(self, sram, address, bit, value):
        """Bit `bit` of word `address` of SRAM `sram` reads as `value` from now on."""
        if self.bist_started:
            raise BuildError('a fault must be in place before the first BIST run')
        self.faults.append(SramFault(sram, address, bit, value))
        self._command(OP_FAULT, sram | (bit << 8) | (value << 16) | (address << 32))

    def test_pins(self, test_mode, stagger):
        """test_mode and scan_stagger from now on.

        The testbench changes them at a falling edge of clk while ring_clk is low. In test mode
        the ring runs on clk; the testbench keeps each ring operation in the ring_clk cycle that
        it takes in functional use and holds the ring controls high for one clk cycle of it, so
        the control timeline is unchanged. Only ring operations are modelled in test mode: no
        sample or BIST may fall there, and a core reset only as placed by an update.
        """
        if self.bist_state:
            raise BuildError('%s: test pins changed while bist_run is set' % self.name)
        if stagger and not test_mode:
            raise BuildError('%s: scan_stagger is used only in test mode' % self.name)
        self._command(OP_TEST_PINS, int(test_mode) | (int(stagger) << 1))
        if test_mode and not self.test_mode:
            self.test_windows.append([self.t_lo, None])
        elif self.test_mode and not test_mode:
            self.test_windows[-1][1] = self.t_hi + RING_RATIO + 2
        self.test_mode = bool(test_mode)
        self._advance(0, RING_RATIO + 2)

    def figure(self, reflections):
        self._command(OP_FIGURE, reflections)

    def end(self):
        self._command(OP_END)

    def reset(self, which, length, delay_ns=None):
        """Reset `which` for `length` cycles of its clock.

        With `delay_ns` the reset is asserted that many ns after the command, at no clock edge.
        The testbench takes the delay from the low four bits of the length.
        """
        if self.test_mode:
            raise BuildError('%s: a reset in test mode is not modelled' % self.name)
        if which & 1:
            self.order(0)
        if delay_ns is None:
            self._command(OP_RESET, which | (length << 8))
        else:
            if length & 15 != delay_ns:
                raise BuildError('an asynchronous reset of %d cycles is asserted %d ns late, not %d'
                                 % (length, length & 15, delay_ns))
            self._command(OP_RESET_ASYNC, which | (length << 8))
        if which == 1:
            assert_lo, assert_hi = self.t_lo - 0.5, self.t_hi + 1.5
            release_lo, release_hi = assert_lo + length, assert_hi + length
        elif delay_ns is None:
            assert_lo, assert_hi = self.t_lo, self.t_hi + RING_RATIO
            release_lo = assert_lo + length * RING_RATIO
            release_hi = assert_hi + length * RING_RATIO
        else:
            assert_lo = self.t_lo + delay_ns / CLK_NS
            assert_hi = self.t_hi + (delay_ns + 1) / CLK_NS
            release_lo = assert_lo + (length - 1) * RING_RATIO
            release_hi = assert_hi + length * RING_RATIO
        if which == 2:
            for transfer in self.transfers:
                if transfer[1] + 12 * RING_RATIO + 40 > assert_lo and transfer[3] is None:
                    transfer[3] = 'ring reset'
        if which & 2:
            if self.bist_state:
                raise BuildError('a ring reset during BIST is not modelled')
            self.ring.reset()
            self.ring_reset_pending = True
        if which & 1:
            self._core_reset(assert_lo, assert_hi, release_lo, release_hi)
        self.t_lo, self.t_hi = release_lo, release_hi + 1
        if which & 1 and self.ordered and not self.drops_level:
            self.order(1)

    def core_reset_timed(self, length, delay_ps):
        """Core reset low for exactly `length` clk periods, asserted `delay_ps` after the command.

        Both edges fall at no clock edge in general, so the release can come at any point of a
        clk cycle.
        """
        if self.test_mode:
            raise BuildError('%s: a reset in test mode is not modelled' % self.name)
        if not 0 <= delay_ps < 1 << 24:
            raise BuildError('%s: a timed reset %d ps after its command' % (self.name, delay_ps))
        self.order(0)
        self._command(OP_RESET_TIMED, 1 | (length << 8) | (delay_ps << 32))
        delay = delay_ps / 1000.0 / CLK_NS
        assert_lo, assert_hi = self.t_lo + delay, self.t_hi + delay
        release_lo, release_hi = assert_lo + length, assert_hi + length
        self._core_reset(assert_lo, assert_hi, release_lo, release_hi)
        self.t_lo, self.t_hi = release_lo, release_hi + 1
        if self.ordered and not self.drops_level:
            self.order(1)

    def _core_reset(self, assert_lo, assert_hi, release_lo, release_hi):
        reload = self.ring.configuration()
        reload_lo = release_lo
        reload_hi = release_hi + 30 * self.ring_ratio
        self._event(assert_lo, assert_hi, 'hold')
        self._event(release_lo, release_hi, 'release', reload, reload_lo, reload_hi)
        self.core_resets.append((assert_lo, assert_hi, release_lo, release_hi))

    # ring operations

    def capture(self):
        self._command(OP_CAPTURE)
        self.ring.capture(len(self.captures))
        self.captures.append((self.t_lo, self.t_hi + 1.5 * RING_RATIO))
        self.ring_reset_pending = False
        self._advance(RING_RATIO, 2 * RING_RATIO + 1)

    def shift(self, bits):
        words = [0] * (-(-len(bits) // 64))
        for index, bit in enumerate(bits):
            words[index // 64] |= int(bit) << (index % 64)
        self._command(OP_SHIFT, len(bits), words)
        self.last_scan = self.ring.shift(bits)
        self.ring_reset_pending = False
        self._advance(len(bits) * RING_RATIO, (len(bits) + 1) * RING_RATIO + 1)

    def ignored_shift(self):
        """A one-bit shift of a 1 right after a ring reset, which the ring must ignore.

        It lands on the first or second ring_clk edge after the release, depending on how
        the testbench lines up its ring operations, and both edges ignore ring operations.
        """
        if not self.ring_reset_pending:
            raise BuildError('an ignored shift must be the first ring operation after a ring reset')
        self._command(OP_SHIFT, 1, [1])
        self.ring_reset_pending = False
        self._advance(RING_RATIO, 2 * RING_RATIO + 1)

    def check(self, require=None):
        self.entries.append(('check', len(self.checks)))
        self.checks.append(list(self.last_scan))
        if require:
            self.requirements.append((len(self.checks) - 1, len(self.captures) - 1, require))

    def update(self, reset_edge=0):
        """One update cycle.

        With `reset_edge`, a minimum core reset also starts at that falling edge of clk after
        the update edge, which is a rising edge of ring_clk, or of clk in test mode.
        """
        if reset_edge:
            self.order(0)
            argument = reset_edge | (CORE_RESET_CYCLES << 8)
        else:
            argument = 0
        self._command(OP_UPDATE, argument)
        t_lo, t_hi = self.t_lo, self.t_hi + 1.5 * RING_RATIO
        self.last_update = (t_lo, t_hi)
        written = self.ring.update()
        self.ring_reset_pending = False
        if 'config' in written:
            config = self.ring.configuration()
            entry = [t_lo, t_hi, config, None, self.sequence]
            self.transfers.append(entry)
            self._event(t_lo, t_hi + 12 * RING_RATIO + 40, 'transfer', config)
        if 'e1' in written:
            value = self.ring.update_value('e1')
            self._event(t_lo, t_hi, 'e1', (value >> 6) & 3, value & 63, value >> 8)
        if 'bist' in written:
            run = self.ring.update_reg['bist'][0]
            if run != self.bist_state:
                self.bist_state = run
                self.bist_started = True
                reload = self.ring.configuration()
                self._event(t_lo, t_hi, 'bist', run, reload, t_hi, t_hi + 30 * RING_RATIO)
        self._advance(RING_RATIO, 2 * RING_RATIO + 1)
        if reset_edge:
            if self.bist_state:
                raise BuildError('a core reset during BIST is not modelled')
            assert_lo = t_lo + reset_edge - 1
            assert_hi = t_hi + reset_edge + 2
            release_lo = assert_lo + CORE_RESET_CYCLES
            release_hi = assert_hi + CORE_RESET_CYCLES
            self._core_reset(assert_lo, assert_hi, release_lo, release_hi)
            self.t_lo = max(self.t_lo, release_lo)
            self.t_hi = max(self.t_hi, release_hi + 2)
            if self.ordered and not self.drops_level:
                self.order(1)

    def segments(self, **override):
        values = {'config': self.intent['config'].to_int(), 'e1': self.intent['e1'],
                  'bist': self.intent['bist']}
        values.update(override)
        return values

    def set_sibs(self, *names):
        wanted = {name: int(name in names) for name in SIB_ORDER}
        self.shift(self.ring.vector(wanted, self.segments()))
        self.update()

    def write_config(self, config):
        if not self.ring.is_open('config'):
            raise BuildError('configuration SIB closed')
        self.shift(self.ring.vector({}, self.segments(config=config.to_int())))
        self.update()
        self.intent['config'] = config.without_loads()

    def write_e1(self, index, word, data, reset_edge=0):
        if not self.ring.is_open('e1'):
            raise BuildError('E1 SIB closed')
        self.intent['e1'] = e1_word(index, word, data)
        self.shift(self.ring.vector({}, self.segments()))
        self.update(reset_edge)

    def write_e1_behind(self, index, word, data):
        """Load an E1 word with an update that follows another one within a few ring cycles.

        The first update writes the word moved up by one bit, and a one-bit shift brings it
        into place for the second, while the transfer of the first is still under way. Bit 0
        of the first word keeps the E1 SIB open, and the SIB of the status segment opens.
        """
        if not self.ring.is_open('e1'):
            raise BuildError('E1 SIB closed')
        value = e1_word(index, word, data)
        self.intent['e1'] = ((value << 1) | 1) & ((1 << SEGMENT_LENGTH['e1']) - 1)
        self.shift(self.ring.vector({}, self.segments()))
        self.update()
        if self.ring.sib_shift['config'] != value >> (SEGMENT_LENGTH['e1'] - 1):
            raise BuildError('E1 word %d of code %d cannot follow in one shift' % (word, index))
        self.intent['e1'] = value
        self.shift([0])
        self.update()

    def set_bist(self, run):
        if not self.ring.is_open('bist'):
            raise BuildError('BIST SIB closed')
        if self.test_mode:
            raise BuildError('%s: the test pins must be 0 during memory BIST' % self.name)
        self.intent['bist'] = run
        self.shift(self.ring.vector({}, self.segments()))
        self.update()

    def read(self, require=None):
        self.capture()
        self.shift(self.ring.vector({}, self.segments()))
        self.check(require)

    def claim(self, text, test):
        """A condition on the simulated core that the run needs to keep its point."""
        self.claims.append((text, test))

    # model

    def _run_core(self, skipped=()):
        core = Core(self.lanes)
        core.power_on(Configuration())
        events = [event for event in self.events if event[1] not in skipped]
        for slot, (code, strobe, empty) in enumerate(self.slots):
            if not empty:
                events.append((float(SLOT * slot), -1, None, 'sample', (code, strobe)))
        events.sort(key=lambda item: (item[0], item[1]))
        for t_lo, _, t_hi, kind, payload in events:
            if kind == 'sample':
                core.sample(t_lo, *payload)
            elif kind == 'transfer':
                core.transfer(t_lo, t_hi, *payload)
            elif kind == 'e1':
                core.e1_write(*payload)
            elif kind == 'hold':
                core.hold(t_lo, t_hi)
            elif kind == 'release':
                core.release(t_lo, t_hi, *payload)
            elif kind == 'bist':
                run, reload, reload_lo, reload_hi = payload
                core.bist(t_lo, t_hi, run, (BIST_MARCH, BIST_PASS, BIST_WAIT), reload,
                          reload_lo, reload_hi, self.faults)
        core.finish(SLOT * len(self.slots))
        return core

    def simulate(self):
        for slot, (_, _, empty) in enumerate(self.slots):
            for start, end in self.test_windows:
                if not empty and SLOT * slot >= start - 2 and (end is None or SLOT * slot <= end + 2):
                    raise BuildError('%s: sample slot %d falls in test mode' % (self.name, slot))
        self.core = self._run_core()
        for text, test in self.claims:
            if not test(self.core):
                raise BuildError('%s: %s' % (self.name, text))
        open_transfers = self._check_transfers()
        if open_transfers:
            # a transfer cut by a ring reset and never repeated: the core takes all of it or
            # none, and the run must expect the same records either way
            self.other_core = self._run_core(skipped=open_transfers)
            ours = [(record.header, record.words) for record in self.core.records]
            theirs = [(record.header, record.words) for record in self.other_core.records]
            if ours != theirs:
                raise BuildError('%s: the records depend on whether a cut transfer was taken'
                                 % self.name)
        self._mark_records()
        if self.other_core is not None:
            for ours, theirs in zip(self.core.records, self.other_core.records):
                theirs.maybe = ours.maybe
        self._resolve_checks()

    def _check_transfers(self):
        """Sequence numbers of the transfers that a ring reset cut and no later transfer repeats."""
        strobes = self.core.strobes
        open_transfers = set()
        for index, (t_lo, t_hi, config, note, sequence) in enumerate(self.transfers):
            end = t_hi + 12 * RING_RATIO + 40
            for strobe in strobes:
                if t_lo - TRANSFER_GUARD <= strobe <= end + TRANSFER_GUARD:
                    raise BuildError('%s: configuration transfer at %.0f meets the strobe at %.0f'
                                     % (self.name, t_lo, strobe))
            if note == 'ring reset':
                following = self.transfers[index + 1:]
                later = [s for s in strobes if s > t_lo]
                deadline = later[0] if later else float('inf')
                settled = any(item[0] < deadline and item[3] is None
                              and item[2].without_loads() == config.without_loads()
                              and _loads(item[2]) >= _loads(config) for item in following)
                if not settled:
                    open_transfers.add(sequence)
        return open_transfers

    def lossy_windows(self):
        windows = []
        opened = None
        for t_lo, t_hi, level in self.drops_log:
            if level and opened is None:
                opened = (t_lo, level)
            elif level and opened is not None:
                opened = (opened[0], max(opened[1], level))
            elif not level and opened is not None:
                windows.append((opened[0], t_hi, opened[1]))
                opened = None
        if opened is not None:
            windows.append((opened[0], float('inf'), opened[1]))
        return windows

    def stall_windows(self):
        stalls = []
        low = None
        for t_lo, t_hi, mode in self.ready_log:
            if mode == 2 and low is None:
                low = t_lo
            elif mode != 2 and low is not None:
                stalls.append((low, t_hi + DRAIN))
                low = None
        if low is not None:
            stalls.append((low, float('inf')))
        return stalls

    def _mark_records(self):
        windows = self.lossy_windows()
        for record in self.core.records:
            record.maybe = any(record.t_first <= high and record.t_last >= low
                               for low, high, _ in windows)
        for low, high in self.stall_windows():
            if not any(w_low <= low and high <= w_high for w_low, w_high, _ in windows):
                raise BuildError('%s: rdo_ready stall outside a DROPS window' % self.name)
        for assert_lo, assert_hi, release_lo, release_hi in self.core_resets:
            touched = any(record.t_first <= assert_hi and record.t_last >= assert_lo - 2000
                          for record in self.core.records)
            covered = any(level == 2 and low <= assert_lo - 300 and high >= release_hi
                          for low, high, level in windows)
            if touched and not covered:
                raise BuildError('%s: core reset amid records outside DROPS 2' % self.name)
            for record in self.core.records:
                if record.t_first <= release_hi and record.t_last >= assert_lo - 300 and not record.maybe:
                    raise BuildError('%s: record cut by a core reset is not marked' % self.name)

    # expected scan results

    def _partition_fields(self, partition, low, high, core):
        values = {'product_overruns': (0, 0xFF), 'zero': (0, 0xFF)}
        log = core.log
        values['bist_done'] = log.value('bist_done_part', low, high)
        values['bist_fail'] = log.value(BIST_FAIL_FIELDS[1 + partition], low, high)
        first = log.value('bist_first_failure%d' % partition, low, high)
        values['fail_address'], values['fail_sram'] = (None, None) if first is None else first

        cleared = max(hold[1] for hold in core.holds if hold[0] <= high)
        if any(hold[0] <= high and hold[1] >= low for hold in core.holds):
            values['record_drops'] = values['records_sent'] = None
            return values
        records = [record for record in core.records
                   if record.partition == partition and record.t_first > cleared]
        if any(record.t_first <= high and record.t_last >= low for record in records):
            values['record_drops'] = values['records_sent'] = None
            return values
        settled = [record for record in records if record.t_last < low]
        definite = sum(1 for record in settled if not record.maybe)
        stalls = self.stall_windows()
        sent_low, sent_high = definite, definite
        drops_low = drops_high = 0
        for w_low, w_high, _ in self.lossy_windows():
            count = sum(1 for record in settled
                        if record.maybe and record.t_first <= w_high and record.t_last >= w_low)
            if not count:
                continue
            stalled = any(w_low <= s_low and s_high <= w_high for s_low, s_high in stalls)
            if stalled and count > STALL_DELIVERY[1]:
                delivered = STALL_DELIVERY
            else:
                delivered = (0, count)
            sent_low += delivered[0]
            sent_high += delivered[1]
            drops_low += count - delivered[1]
            drops_high += count - delivered[0]
        if sent_low >> 16 != sent_high >> 16:
            values['records_sent'] = None
        else:
            values['records_sent'] = range_field(sent_low & 0xFFFF, sent_high & 0xFFFF, 16)
        values['record_drops'] = range_field(min(drops_low, 0xFFFF), min(drops_high, 0xFFFF), 16)
        return values

    def segment_image(self, capture, segment):
        """Expected value and mask of a read-only capture, over every outcome of a cut transfer."""
        word, mask = self._segment_image(capture, segment, self.core)
        if self.other_core is not None:
            other, other_mask = self._segment_image(capture, segment, self.other_core)
            mask &= other_mask & ~(word ^ other)
            word &= mask
        return word, mask

    def _segment_image(self, capture, segment, core):
        c_lo, c_hi = self.captures[capture]
        low, high = c_lo - STATUS_AGE, c_hi
        log = core.log
        if segment == 'status':
            layout = STATUS_FIELDS
            values = log.snapshot([name for name, _, _ in STATUS_FIELDS], low, high)
        elif segment == 'bist':
            layout = BIST_FIELDS
            values = {'bist_run': None, 'bist_done': bist_done_field(log, low, high),
                      'bist_fail': bist_fail_field(log, low, high)}
        else:
            layout = PART_FIELDS
            values = self._partition_fields(int(segment[4:]), low, high, core)
        word = mask = 0
        for name, lsb, width in layout:
            item = values.get(name)
            if item is None:
                continue
            if isinstance(item, tuple):
                value, field_mask = item
            else:
                value, field_mask = item, (1 << width) - 1
            word |= (value & field_mask) << lsb
            mask |= field_mask << lsb
        return word, mask

    def _resolve_checks(self):
        images = {}
        self.resolved = []
        for scan in self.checks:
            expected = mask = 0
            for index, bit in enumerate(scan):
                if isinstance(bit, Capture):
                    key = (bit.capture, bit.segment)
                    if key not in images:
                        images[key] = self.segment_image(bit.capture, bit.segment)
                    word, word_mask = images[key]
                    if (word_mask >> bit.bit) & 1:
                        expected |= ((word >> bit.bit) & 1) << index
                        mask |= 1 << index
                elif bit is not None:
                    expected |= int(bit) << index
                    mask |= 1 << index
            self.resolved.append((len(scan), expected, mask))
        for check, capture, require in self.requirements:
            for segment, fields in require.items():
                word, word_mask = images.get((capture, segment)) or self.segment_image(capture, segment)
                layout = {'status': STATUS_FIELDS, 'bist': BIST_FIELDS}.get(segment, PART_FIELDS)
                for name, lsb, width in layout:
                    if name in fields and (word_mask >> lsb) & ((1 << width) - 1) == 0:
                        raise BuildError('%s: %s.%s is not checked at capture %d'
                                         % (self.name, segment, name, capture))

    # output

    def control_words(self):
        words = []
        for entry in self.entries:
            if isinstance(entry, tuple):
                length, expected, mask = self.resolved[entry[1]]
                count = -(-length // 64)
                words.append((OP_CHECK << 56) | length)
                words.extend((expected >> (64 * index)) & ((1 << 64) - 1) for index in range(count))
                words.extend((mask >> (64 * index)) & ((1 << 64) - 1) for index in range(count))
            else:
                words.append(entry)
        return words

    def cycles(self):
        return int(max(SLOT * len(self.slots), self.t_hi)) + 2000

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, 'samples.hex'), 'w') as handle:
            for index, (code, strobe, empty) in enumerate(self.slots):
                last = index == len(self.slots) - 1
                handle.write('%03x\n' % (code | (strobe << 8) | (empty << 9) | (last << 10)))
        with open(os.path.join(folder, 'control.hex'), 'w') as handle:
            for word in self.control_words():
                handle.write('%016x\n' % word)
        with open(os.path.join(folder, 'records.hex'), 'w') as handle:
            for record in self.core.records:
                handle.write('%042x\n' % record.value())
        with open(os.path.join(folder, 'limits.hex'), 'w') as handle:
            handle.write('%08x\n' % self.watchdog())

    def watchdog(self):
        return int(self.cycles() * 1.5) + 100000

    def summary(self):
        records = self.core.records
        maybe = sum(1 for record in records if record.maybe)
        return dict(slots=len(self.slots), cycles=self.cycles(), intervals=len(self.core.intervals),
                    records=len(records), checked=len(records) - maybe, scans=len(self.checks),
                    watchdog=self.watchdog())


def bist_done_field(log, low, high):
    """bist_done of the BIST segment: the top in bit 0, the four partitions above it."""
    top = log.value('bist_done_top', low, high)
    part = log.value('bist_done_part', low, high)
    value = mask = 0
    if top is not None:
        value |= top
        mask |= 1
    if part is not None:
        value |= 0b11110 * part
        mask |= 0b11110
    return (value, mask) if mask else None


def bist_fail_field(log, low, high):
    """bist_fail of the BIST segment: four bits for the top, then four for each partition."""
    value = mask = 0
    for group, field in enumerate(BIST_FAIL_FIELDS):
        item = log.value(field, low, high)
        if item is not None:
            value |= item << (4 * group)
            mask |= 15 << (4 * group)
    return (value, mask) if mask else None


def _loads(config):
    loads = {r for r in range(4) if config.reflections[r]['load_phase']}
    if config.load_calibration:
        loads.add('calibration')
    return loads


# COMMON SET-UP

def set_up(run, config, sibs, e1_loads=(), e1_behind=None):
    """Ring set-up before the sample thread starts."""
    run.wait_ring(40)
    if e1_loads:
        run.set_sibs('e1')
        if e1_behind:
            # the status SIB opened behind the E1 word: close it with the first plain load
            run.write_e1_behind(*e1_behind)
            run.intent['e1'] = e1_word(*e1_loads[0])
            run.set_sibs('e1')
        for index, word, data in e1_loads:
            run.write_e1(index, word, data)
    run.set_sibs('config')
    run.write_config(config)
    if tuple(sibs) != ('config',):
        run.set_sibs(*sibs)
    run.wait_ring(20)
    run.ready(0)
    run.ordered = True
    run.drops(0)


def scene_samples(run, scene, config, intervals, samples, lengths=None, silent=(), scenes=None):
    """One epoch per interval, each made for the phases of its interval, and a trailing part.

    The trailing part lasts until every record of the last interval has left. Returns the
    slot of each strobe: entry k starts interval k (entry 0 starts the first epoch).
    Intervals in `silent` get noise alone, and `scenes` maps an interval to a scene of its own.
    """
    enabled = sum(fields['enable'] for fields in config.reflections)
    lengths = lengths or [samples] * intervals
    admitted = len(admit(lengths[-1], list(range(enabled)), run.lanes)) or 1
    trailing = quiet_slot(run.lanes, admitted, lengths[-1]) + 2
    starts = []
    for interval in range(1, intervals + 2):
        count = lengths[interval - 1] if interval <= intervals else trailing
        phases = {r: phase_at(config.reflections[r], interval)
                  for r in range(4) if config.reflections[r]['enable'] and interval not in silent}
        source = (scenes or {}).get(interval, scene)
        starts.append(run.epoch(source.epoch(count, phases)))
    return starts


def add_components(scene, config, e1_codes, layout):
    """layout: (reflection, delay, global bin, amplitude[, b_gain, b_phase]) per reflection."""
    for item in layout:
        reflection, delay, global_bin, amplitude = item[:4]
        fields = config.reflections[reflection]
        freq = bin_frequency(fields['freq'], fields['spacing'], global_bin)
        extra = dict(zip(('b_gain', 'b_phase'), item[4:]))
        scene.add(reflection, replica_of(fields, e1_codes), delay, freq, amplitude, **extra)


# RUNS

def build_workload(lanes):
    run = Run('workload', lanes)
    samples = epoch_length(lanes, 3, shortest=20 * lanes)
    intervals = 3
    config = Configuration().set(period_length=2, shift=3, peak_threshold=0, load_calibration=1)
    config.set_reflection(0, **ca_reflection(1, 120, 1000, 0x012345, 20000))
    config.set_reflection(1, **ca_reflection(12, 2000, 996, -0x00A000, 18000))
    config.set_reflection(2, **ca_reflection(24, 3000, 4, 0x004000, -21000))
    scene = Scene(101)
    add_components(scene, config, None, [(0, 17, 9, 900), (1, 40, 3, 700), (2, 5, 14, 800)])
    scene_samples(run, scene, config, intervals, samples)

    # The first period is read out while the third interval runs. Once every record has left,
    # the status of partition 0 is read and a BIST pass runs, for the partition's own bench.
    set_up(run, config, ['bist', 'part0'])
    run.figure(3)
    run.start()
    run.wait_slot(len(run.slots) - 1)
    run.read(require={'part0': ['record_drops', 'records_sent']})

    # The pass is read before March C- can have ended, once the partition engines must have
    # ended, and after bist_run is cleared, which clears the results and the record counters.
    run.set_bist(1)
    bist_hi = run.last_update[1]
    run.wait_cycles(BIST_MARCH - 1000)
    run.read(require={'bist': ['bist_done'], 'part0': ['bist_done', 'records_sent']})
    run.wait_until(bist_hi + BIST_PASS + STATUS_AGE)
    run.read(require={'bist': ['bist_done', 'bist_fail'], 'part0': ['bist_done', 'bist_fail']})
    run.set_bist(0)
    run.wait_ring(60)
    run.read(require={'bist': ['bist_done', 'bist_fail'],
                      'part0': ['bist_done', 'bist_fail', 'fail_address', 'fail_sram',
                                'record_drops', 'records_sent']})
    run.end()
    return run


def build_mixed(lanes):
    run = Run('mixed', lanes)
    # the shortest epoch at which Re still saturates within a period of two
    samples = epoch_length(lanes, 2, shortest=1296)
    intervals = 3
    code_index = 2
    e1_codes = {code_index: e1_code_bits(202)}
    config = Configuration().set(period_length=2, shift=0, peak_threshold=0, initial_gain=65535,
                                 load_calibration=1)
    config.set_reflection(0, **ca_reflection(5, 100, 2000, 0x020000, -16000))
    config.set_reflection(1, **e1_reflection(code_index, 5000, 4092, -0x013000, 24000))
    scene = Scene(102, noise=300, threshold=700)
    add_components(scene, config, e1_codes, [(0, 30, 8, 2000, (1, 1), 0x800000), (1, 12, 6, 900)])
    starts = scene_samples(run, scene, config, intervals, samples)

    words = e1_words_used(config.reflections[1], range(1, intervals + 2), samples)
    loads = [(code_index, word, code_word(e1_codes[code_index], word)) for word in words]

    # One word read in the first period arrives by an update right behind another, which
    # must wait for the transfer of the first. It is a word whose last chip is 0, the value
    # that the one-bit shift moves into that position.
    read_first = set(e1_words_used(config.reflections[1], (1, 2), samples))
    inner = [load for load in loads if load[1] in read_first and load[1] - 1 in read_first
             and load[1] + 1 in read_first and not load[2] >> 63]
    if not inner:
        raise BuildError('mixed: no E1 word to load behind another')
    behind = inner[len(inner) // 2]
    loads.remove(behind)
    set_up(run, config, ['config'], e1_loads=loads, e1_behind=behind)
    run.start()

    # Interval 2 takes a transfer that changes the bin spacing of reflection 0 and holds another
    # start phase for the E1 reflection 1 with its load bit clear, so its phase keeps stepping.
    doppler = config.without_loads().set_reflection(0, spacing=-12000 & 0xFFFF)
    doppler.set_reflection(1, start_phase=9000)
    run.wait_slot(starts[1] + 100)
    run.write_config(doppler)
    run.end()
    return run


def calibration_scene(seed, config, layout):
    scene = Scene(seed)
    add_components(scene, config, None, layout)
    return scene


def build_calibration(lanes):
    run = Run('calibration', lanes)
    samples = epoch_length(lanes, 1, shortest=576)
    intervals = 6
    config = Configuration().set(period_length=1, shift=4, peak_threshold=100000, k_phase=1,
                                 k_gain=1, phase_loop=1, gain_loop=1, initial_gain=16384,
                                 initial_phase=0, load_calibration=1)
    config.set_reflection(0, **ca_reflection(1, 300, 1000, 0x00C000, 20000))
    scene = calibration_scene(103, config, [(0, 24, 9, 1200, (7, 10), 0x2AAAAA)])

    # From interval 4 channel B is the stronger one and the peak sits in cell 255 of
    # partition 2, the last cell that its peak search visits. Intervals 2 and 5 see noise
    # alone: no peak, the loops hold and count a skip. Interval 6 starts 40 cycles after the
    # last pass of interval 5, before its peak messages are compared, and its short epoch
    # admits nothing.
    late_scene = calibration_scene(109, config, [(0, 63, 11, 1200, (13, 10), 0x2AAAAA)])
    last_pass = pass_deadline(run_passes(lanes) - 1, samples)
    lengths = [samples] * (intervals - 1) + [-(-(last_pass + 40) // SLOT)]
    starts = scene_samples(run, scene, config, intervals, samples, lengths=lengths, silent=(2, 5),
                           scenes={4: late_scene, 5: late_scene, 6: late_scene})
    peak = lambda core, interval: core.intervals[interval - 1].peak
    run.claim('channel B is not the stronger one at the peak of interval 4',
              lambda core: peak(core, 4) is not None and peak(core, 4)[2] > peak(core, 4)[1])
    run.claim('the peak of interval 4 is not the last cell searched in partition 2',
              lambda core: peak(core, 4) is not None and peak(core, 4)[6:8] == (255, 2))
    run.claim('noise in interval 5 comes near the peak of interval 4',
              lambda core: max(best[0] for best in core.intervals[4].best)
              < min(peak(core, 4)[0], 64 * config.peak_threshold))

    set_up(run, config, ['status'])
    run.start()
    for interval in range(2, intervals + 1):
        # the skip of interval 5 shows once its compare has ended
        run.wait_slot(starts[interval] + (60 if interval == intervals else 40))
        run.read(require={'status': ['gain', 'phase', 'calibration_skips', 'interval_count']})

        # the skip of interval 2 is not counted before interval 3 starts
        if interval == 2:
            run.wait_slot(starts[2] + (last_pass + 1500) // SLOT)
            run.read(require={'status': ['calibration_skips', 'interval_count']})
    run.end()
    return run


def build_readout_random(lanes):
    run = Run('readout_random', lanes)
    samples = epoch_length(lanes, 2, shortest=1024)
    intervals = 2
    config = Configuration().set(period_length=1, shift=6, peak_threshold=0, load_calibration=1)
    config.set_reflection(0, **ca_reflection(19, 777, 1000, 0x003000, 20000))
    config.set_reflection(1, **ca_reflection(5, 1500, 1004, -0x002000, 22000))
    scene = Scene(104)
    add_components(scene, config, None, [(0, 33, 7, 800), (1, 8, 10, 800)])
    scene_samples(run, scene, config, intervals, samples)

    set_up(run, config, ['config'])
    run.ready(1, 70)
    run.start()
    run.end()
    return run


def build_readout_stall(lanes):
    run = Run('readout_stall', lanes)
    samples = epoch_length(lanes, 1, shortest=576)
    intervals = 4
    config = Configuration().set(period_length=1, shift=5, peak_threshold=100000, k_phase=2,
                                 k_gain=2, phase_loop=1, gain_loop=1, initial_gain=14000,
                                 initial_phase=0x1000, load_calibration=1)
    config.set_reflection(0, **ca_reflection(1, 500, 1000, 0x008000, 20000))
    scene = calibration_scene(105, config, [(0, 40, 6, 1200, (8, 10), 0x400000)])
    starts = scene_samples(run, scene, config, intervals, samples)
    tail = quiet_slot(lanes, 1, samples)

    set_up(run, config, ['status', 'part0', 'part1', 'part2', 'part3'])
    run.start()
    calibration = {'status': ['gain', 'phase', 'interval_count']}

    # stall from the quiet end of interval 2 to the quiet end of interval 3
    run.wait_slot(starts[2] + tail)
    run.drops(1)
    run.ready(2)
    run.wait_slot(starts[3] + 40)
    run.read(require=calibration)
    run.wait_slot(starts[3] + tail)
    run.ready(0)
    run.wait_cycles(DRAIN + 200)
    run.drops(0)
    run.wait_slot(starts[4] + 40)
    run.read(require=calibration)
    run.wait_slot(starts[4] + tail)
    run.read(require={'part%d' % p: ['record_drops', 'records_sent'] for p in range(4)})
    run.end()
    return run


def run_passes(lanes):
    return -(-256 // lanes)


def passes_done(lanes, reflections, samples):
    """Cycles after a strobe by which every pass of the interval and its products are done."""
    return pass_deadline(reflections * run_passes(lanes) - 1, samples) + 20 * lanes + 400


def quiet_slot(lanes, reflections, samples):
    """First slot after a strobe by which every record of the interval has left."""
    last = pass_deadline(reflections * run_passes(lanes) - 1, samples)
    return (last + 20 * lanes + 1500) // SLOT + 1


def admission_limit(lanes, reflections):
    """Smallest epoch at which `reflections` enabled reflections are all admitted."""
    for samples in range(20 * lanes, 4097):
        if len(admit(samples, list(range(reflections)), lanes)) >= reflections:
            return samples
    raise BuildError('no epoch admits %d reflections at %d lanes' % (reflections, lanes))


def build_admission(lanes):
    run = Run('admission', lanes)
    samples = epoch_length(lanes, 2, shortest=640)
    long_epoch = epoch_length(lanes, 2, shortest=1024)
    if fitting(lanes, samples) >= 4 or fitting(lanes, long_epoch) >= 4:
        raise BuildError('admission: every enabled reflection fits, none is left out')
    config = Configuration().set(period_length=2, shift=4, peak_threshold=0, k_phase=3, k_gain=3,
                                 phase_loop=1, gain_loop=1, load_calibration=1)
    config.set_reflection(0, **ca_reflection(1, 200, 1000, 0x010000, 20000))
    config.set_reflection(1, **ca_reflection(5, 900, 1000, -0x004000, 20000))
    config.set_reflection(2, **ca_reflection(12, 1600, 1000, 0x006000, 20000))
    config.set_reflection(3, **ca_reflection(19, 2300, 1000, 0x002000, 20000))
    scene = Scene(106)
    # the peak of reflection 0 lies in its last pass, in cell 253 of partition 2
    add_components(scene, config, None, [(0, 61, 11, 800, (9, 10), 0x100000), (1, 20, 5, 700),
                                         (2, 30, 12, 700), (3, 45, 2, 700)])
    # interval 3 takes a long epoch and is cut short by the next strobe. Intervals 6 and 7
    # sit on the admission limit of three reflections, one sample either side of it: the
    # first admits three, the second, one sample shorter, two. They are meant to be that
    # close, so the 16-sample margin of the other epochs is not applied to them.
    limit = admission_limit(lanes, 3)
    if len(admit(limit, list(range(4)), lanes)) != 3:
        raise BuildError('admission: the fourth reflection fits at %d samples' % limit)
    lengths = [samples, samples, long_epoch, samples, samples, limit, limit - 1]
    starts = scene_samples(run, scene, config, 7, samples, lengths=lengths)
    run.claim('the peak of interval 4 is not in the last pass of reflection 0',
              lambda core: core.intervals[3].peak and core.intervals[3].peak[5] == 0
              and core.intervals[3].peak[6] >= (run_passes(lanes) - 1) * lanes)

    set_up(run, config, ['config', 'status'])
    run.start()
    run.wait_slot(starts[1] + 40)
    run.read(require={'status': ['admitted', 'left_out_count2', 'left_out_count3',
                                 'interval_count']})

    # reflection 1 off from interval 2, so reflection 2 is admitted after one left-out interval,
    # and period length 3 from interval 2, where every counter steps from 0 to 1
    changed = config.without_loads().set(period_length=3).set_reflection(1, enable=0)
    run.wait_slot(starts[1] + 200)
    run.write_config(changed)
    run.wait_slot(starts[2] + 40)
    run.read(require={'status': ['admitted', 'left_out_count2', 'left_out_count3']})

    # reflection 2 off from interval 3, so reflection 3 is admitted in the last interval of
    # its period, after two left-out intervals, and its records carry LEFT_OUT
    run.wait_slot(starts[2] + 200)
    run.write_config(changed.copy().set_reflection(2, enable=0))
    run.wait_slot(starts[4] + 40)
    run.read(require={'status': ['abandoned_intervals', 'calibration_skips', 'admitted', 'gain',
                                 'phase']})

    # The cut interval started an odd number of passes, so the replica generators that
    # alternate passes swap roles in interval 4, where the peak is measured.
    run.wait_slot(starts[5] + 40)
    run.read(require={'status': ['calibration_skips', 'gain', 'phase', 'peak_found',
                                 'peak_reflection', 'peak_bin', 'peak_delay']})

    # every reflection on again from interval 6, at the limit of three and one sample short.
    # The loops are off there: at the limit the peak compare of a full interval can end after
    # the next strobe, where the model does not predict the loop update.
    admitted = lambda core, interval: core.intervals[interval - 1].admitted
    run.claim('interval 6 does not admit reflections 0 to 2 at the limit of three',
              lambda core: admitted(core, 6) == [0, 1, 2])
    run.claim('interval 7 does not admit reflections 0 and 1 alone one sample short of it',
              lambda core: admitted(core, 7) == [0, 1])
    run.wait_slot(starts[5] + 200)
    run.write_config(config.without_loads().set(period_length=3, phase_loop=0, gain_loop=0))
    for interval in (6, 7):
        run.wait_slot(starts[interval] + 40)
        run.read(require={'status': ['epoch_samples', 'admitted', 'left_out_count2',
                                     'left_out_count3', 'interval_count']})
    run.end()
    return run


def build_resets(lanes):
    run = Run('resets', lanes)
    samples = epoch_length(lanes, 2, shortest=576)
    intervals = 8
    config = Configuration().set(period_length=1, shift=3, peak_threshold=0, load_calibration=1)
    config.set_reflection(0, **ca_reflection(1, 400, 1000, 0x00A000, 20000))
    config.set_reflection(1, **ca_reflection(5, 1200, 1000, -0x003000, 20000))
    scene = Scene(107)
    add_components(scene, config, None, [(0, 22, 9, 800), (1, 11, 4, 800)])
    starts = scene_samples(run, scene, config, intervals, samples)
    quiet_tail = quiet_slot(lanes, 2, samples)

    set_up(run, config, ['config'])
    run.start()

    # ring reset alone while a new configuration is being shifted in
    config_a = config.without_loads().set(shift=2).set_reflection(1, start_phase=2222, load_phase=1)
    run.wait_slot(starts[1] + 60)
    bits = run.ring.vector({}, run.segments(config=config_a.to_int()))
    run.shift(bits[:200])
    run.reset(2, 4)
    run.ignored_shift()
    run.shift([0] * 8)
    run.check()
    run.set_sibs('config')
    run.write_config(config_a)

    # Ring resets alone while a transfer is under way, at three points of its handshake, and
    # never repeated. The transfer holds what the core will use from the next interval start
    # anyway, so taking all of it or none gives the same records, while a mix with the reset
    # values of the update registers does not.
    config_b = config_a.without_loads().set(load_calibration=1)
    config_b.set_reflection(0, start_phase=phase_at(config.reflections[0], 2), load_phase=1)
    config_b.set_reflection(1, load_phase=1)
    for delay_ns, cycles in ((None, 0), (4, 0), (13, 3)):
        run.write_config(config_b)
        if cycles:
            run.wait_cycles(cycles)
        run.reset(2, 4 if delay_ns is None else delay_ns, delay_ns)
        run.ignored_shift()
        run.shift([0] * 8)
        run.check()
        run.set_sibs('config')

    # core reset alone during a transfer, released just before a strobe that it must ignore
    config_c = config_b.without_loads().set(shift=4).set_reflection(1, freq=0x00B000)
    run.wait_slot(starts[2] + 190)
    run.drops(2)
    run.shift(run.ring.vector({}, run.segments(config=config_c.to_int())))
    update_slot = int(run.t_hi + 2) // SLOT + 2
    run.wait_slot(update_slot)
    run.update()
    run.intent['config'] = config_c.without_loads()
    run.wait_slot(update_slot + 1)
    run.wait_cycles(SLOT - 9)
    run.reset(1, 8)
    run.strobe_at(update_slot + 2)
    run.wait_slot(update_slot + 12)
    run.drops(0)

    # both resets together, just after a transfer has completed
    config_d = config_c.without_loads().set(shift=5)
    config_e = config_c.copy().set(shift=3, load_calibration=1)
    for reflection in range(2):
        config_e.set_reflection(reflection, load_phase=1)
    run.wait_slot(starts[5] + quiet_tail)
    run.drops(2)
    run.write_config(config_d)
    run.wait_ring(30)
    run.reset(3, 4)
    run.ignored_shift()
    run.shift([0] * 8)
    run.check()
    run.set_sibs('config')
    run.write_config(config_e)
    run.wait_slot(run.next_slot(starts[6] + 30))
    run.drops(0)

    # Core resets of the minimum length across the status handshakes, which repeat on their own,
    # once the samples have ended and the last records are out. Each falls 0 to 7.5 ns after a
    # ring_clk edge, in steps of 0.5 ns, and lasts exactly 8 clk periods, so that its release
    # comes at any point of a clk cycle; the gaps of 40 to 55 ring_clk cycles before them move
    # it across the ring_clk cycles of the handshake. The bench checks that no holding register
    # loads between the ring's sampling of its acknowledge and one clk period after its copy.
    run.wait_slot(len(run.slots) - 1)
    run.wait_cycles(DRAIN + 2000)
    run.drops(2)
    for gap in range(40, 56):
        for step in range(16):
            run.wait_ring(gap)
            run.core_reset_timed(CORE_RESET_CYCLES, 500 * step)
    run.wait_ring(40)

    # The same with ring_clk at 100 and 200 ns, the slower clocks that the ring may run on, where
    # a ring_clk cycle outlasts a minimum reset and the core's synchronizers. Each reset falls at
    # one of 20 points of a ring_clk cycle, after a gap of 16 to 21 ring_clk cycles, which steps
    # it through the six ring_clk cycles of one status handshake.
    for period_ns in (100, 200):
        run.ring_period(period_ns)
        run.wait_ring(40)
        for gap in range(16, 22):
            for point in range(20):
                run.wait_ring(gap)
                run.core_reset_timed(CORE_RESET_CYCLES, point * period_ns * 50)
        run.wait_ring(40)
    run.ring_period(50)
    run.wait_ring(40)
    run.end()
    return run


def build_period_cut(lanes):
    run = Run('period_cut', lanes)
    samples = epoch_length(lanes, 2, shortest=576)
    passes = run_passes(lanes)
    config = Configuration().set(period_length=10, shift=4, peak_threshold=0, load_calibration=1)
    config.set_reflection(0, **ca_reflection(31, 600, 1000, 0x00E000, 20000))
    config.set_reflection(1, **ca_reflection(24, 1800, 1000, -0x005000, 20000))
    scene = Scene(110)
    add_components(scene, config, None, [(0, 36, 10, 800), (1, 14, 5, 800)])

    # Period 1 is intervals 1 to 10 and period 2 intervals 11 to 20. Epochs too short to admit
    # anything fill both periods around three pairs of full epochs (intervals 10, 20 and 21).
    # The epoch during interval 11 ends after its first `kept` passes, so the first interval of
    # period 2 abandons the rest while the maps still hold period 1, and its short epoch leaves
    # both reflections out of interval 12. The abandoned cells first complete in interval 20.
    tiny = 16
    kept = passes // 2
    cut = (pass_deadline(kept - 1, samples) + pass_deadline(kept, samples)) // (2 * SLOT)
    lengths = [tiny] * 9 + [samples] * 2 + [cut] + [tiny] * 7 + [samples] * 2
    scene_samples(run, scene, config, len(lengths), samples, lengths=lengths)

    run.claim('interval 11 does not abandon the passes after the first %d' % kept,
              lambda core: core.intervals[10].completed == kept and core.intervals[10].abandoned)
    run.claim('no record of period 2 is flagged ABANDONED with one interval integrated',
              lambda core: any(record.interval == 21 and record.flags & ABANDONED
                               and record.count == 1 for record in core.records))

    set_up(run, config, ['config'])
    run.start()
    run.end()
    return run


def imbalance_epoch(replica, phase, delay, count, same):
    """Samples whose channel A sums are exactly twice those of channel B in one cell.

    The cell is `delay` in a bin of zero Doppler. With c the code at that delay, channel B is
    (c, c) for the first `same` samples and (c, -c) after, and channel A is channel B times 3
    and times 1 in turn. `same` and `count` must be even.
    """
    n = np.arange(count, dtype=np.int64)
    code = replica[(phase + n - delay) % len(replica)]
    b_i = code
    b_q = np.where(n < same, code, -code)
    scale = np.where(n % 2 == 0, 3, 1)

    def encode(values):
        return 2 * (values < 0).astype(np.int64) + (np.abs(values) == 3).astype(np.int64)

    return (encode(scale * b_i) << 6) | (encode(scale * b_q) << 4) | (encode(b_i) << 2) | encode(b_q)


def build_imbalance(lanes):
    run = Run('imbalance', lanes)
    samples = epoch_length(lanes, 1, shortest=576)
    intervals = 13

    # Channel A is exactly twice channel B in cell 21 of global bin 8, whose carrier word is 0.
    # From a gain of 1.0 the gain loop with k_gain 0 halves its error in every interval and
    # reaches 32,768 (2.0) in interval 12, where it must stay. The run ends once the passes of
    # interval 13 are done, and its periods of five intervals leave no record to read then.
    config = Configuration().set(period_length=5, shift=6, peak_threshold=1000, k_gain=0,
                                 gain_loop=1, initial_gain=16384, load_calibration=1)
    config.set_reflection(0, **ca_reflection(12, 700, 1000, 0, 29127))
    delay, same = 21, 508
    lengths = [samples] * intervals + [passes_done(lanes, 1, samples) // SLOT + 2]
    replica = replica_of(config.reflections[0], None)
    starts = []
    for interval, count in enumerate(lengths, start=1):
        phase = phase_at(config.reflections[0], interval)
        starts.append(run.epoch(imbalance_epoch(replica, phase, delay, count, same)))

    gain = lambda core, interval: core.intervals[interval - 1].gain
    run.claim('the gain does not reach 32,768 in interval 12 and stay there',
              lambda core: gain(core, 11) != 32768 and gain(core, 12) == gain(core, 13) == 32768)
    run.claim('the peak is not in cell 21 of bin 8',
              lambda core: all(interval.peak is not None and interval.peak[5:] == (0, 21, 2)
                               for interval in core.intervals))

    set_up(run, config, ['status'])
    run.start()
    for interval in (2, 12, 13):
        run.wait_slot(starts[interval] + 40)
        run.read(require={'status': ['gain', 'interval_count']})
    run.end()
    return run


def build_ring(lanes):
    run = Run('ring', lanes)
    random = np.random.RandomState(108)
    run.empty_slots(1)
    run.wait_ring(16)
    run.start()
    pattern = [int(bit) for bit in random.randint(0, 2, size=16)]

    def random_config():
        value = 0
        for index in range(SEGMENT_LENGTH['config']):
            value |= int(random.randint(0, 2)) << index
        return Configuration.from_int(value)

    def random_e1():
        return e1_word(int(random.randint(0, 4)), int(random.randint(0, 64)),
                       int(random.randint(0, 1 << 32)) | (int(random.randint(0, 1 << 32)) << 32))

    def junk(segment):
        value = 0
        for index in range(SEGMENT_LENGTH[segment]):
            value |= int(random.randint(0, 2)) << index
        return value

    # closed ring: eight SIB cells
    run.capture()
    run.shift(pattern)
    run.check()

    # configuration segment: reset values, then two random values
    run.set_sibs('config')
    run.read()
    for _ in range(2):
        value = random_config()
        run.capture()
        run.shift(run.ring.vector({}, run.segments(config=value.to_int())))
        run.check()
        run.update()
        run.intent['config'] = value
    run.read()

    # E1 code loading segment
    run.set_sibs('e1')
    for _ in range(2):
        run.intent['e1'] = random_e1()
        run.capture()
        run.shift(run.ring.vector({}, run.segments()))
        run.check()
        run.update()
    run.read()

    # status segment: updates must not change what it captures
    run.set_sibs('status')
    run.read(require={'status': ['interval_count', 'config_pending', 'config_wait', 'zero']})
    run.shift(run.ring.vector({}, run.segments(status=junk('status'))))
    run.update()
    run.read(require={'status': ['interval_count', 'config_pending']})

    # BIST segment: bist_run written and read back
    run.set_sibs('bist')
    run.read()
    run.set_bist(1)
    run.read()
    run.set_bist(0)
    run.wait_ring(150)
    run.read(require={'bist': ['bist_done', 'bist_fail']})

    # partition status segments
    run.set_sibs('part0', 'part1', 'part2', 'part3')
    run.read(require={'part%d' % p: ['record_drops', 'records_sent', 'zero'] for p in range(4)})
    run.shift(run.ring.vector({}, run.segments(part0=junk('part0'), part1=junk('part1'),
                                               part2=junk('part2'), part3=junk('part3'))))
    run.update()
    run.read(require={'part%d' % p: ['record_drops', 'records_sent'] for p in range(4)})

    # every SIB open, then all closed again
    run.set_sibs(*SIB_ORDER)
    run.read(require={'status': ['interval_count']})
    run.set_sibs()
    run.capture()
    run.shift(pattern[::-1])
    run.check()

    # test mode: the ring runs on clk and passes every stagger group, first on the plain
    # group clocks, then on the staggered ones
    parts = ['part%d' % p for p in range(4)]
    for stagger in (0, 1):
        run.test_pins(1, stagger)
        run.capture()
        run.shift(pattern)
        run.check()
        run.set_sibs(*parts)
        run.read(require={part: ['record_drops', 'records_sent', 'zero'] for part in parts})
        run.set_sibs()
    run.test_pins(0, 0)
    run.capture()
    run.shift(pattern[::-1])
    run.check()

    # E1 transfers cut by core resets. Code 0 is loaded whole, each word with a minimum core
    # reset one clk cycle later in its transfer than the word before: words 0 to 19 with the
    # ring on clk, the others in functional use. Three E1 reflections read every word in
    # intervals 1 to 3, whose records come out in the interval after.
    code = e1_code_bits(112)
    run.test_pins(1, 0)
    run.set_sibs('e1')
    for word in range(64):
        if word == E1_TEST_MODE_WORDS:
            run.test_pins(0, 0)
        edge = word + 1 if word < E1_TEST_MODE_WORDS else word + 1 - E1_TEST_MODE_WORDS
        run.write_e1(0, word, code_word(code, word), reset_edge=edge)

    samples = epoch_length(lanes, 3, shortest=20 * lanes)
    step = CODE_LENGTH[1] // 3
    config = Configuration().set(period_length=1, shift=0, peak_threshold=0, load_calibration=1)
    for reflection in range(3):
        # seven words apart, each reading from the first quarter chip of a word
        start = 256 * 7 * reflection + 63
        config.set_reflection(reflection, **e1_reflection(0, start, step, 0x004000 * reflection, 20000))
    read = set()
    for reflection in range(3):
        for interval in range(1, 4):
            quarters = phase_at(config.reflections[reflection], interval) + np.arange(-63, samples)
            read |= set(int(word) for word in (quarters % CODE_LENGTH[1]) >> 8)
    if read != set(range(64)):
        raise BuildError('ring: E1 words %s are not read' % sorted(set(range(64)) - read))
    run.empty_slots(int(run.t_hi) // SLOT + 3 - len(run.slots))
    run.wait_slot(len(run.slots) - 1)
    run.set_sibs('config')
    run.write_config(config)
    run.wait_ring(20)
    run.ready(0)
    run.ordered = True
    run.drops(0)
    run.empty_slots(int(run.t_hi) // SLOT + 3 - len(run.slots))
    scene_samples(run, Scene(111), config, 4, samples)
    run.end()
    return run


def build_mbist(lanes):
    run = Run('mbist', lanes)
    run.empty_slots(1)
    run.wait_ring(16)
    run.start()
    parts = ['part%d' % p for p in range(4)]
    run.set_sibs('bist', *parts)
    run.set_bist(1)
    run.wait_cycles(BIST_WAIT + 1000)
    run.read(require=dict({'bist': ['bist_done', 'bist_fail']},
                          **{part: ['bist_done', 'bist_fail'] for part in parts}))
    run.set_bist(0)
    run.wait_ring(150)
    run.read(require=dict({'bist': ['bist_done', 'bist_fail']},
                          **{part: ['bist_done', 'bist_fail'] for part in parts}))
    run.end()
    return run


def build_bist_fault(lanes):
    run = Run('bist_fault', lanes)
    run.empty_slots(1)
    run.wait_ring(16)
    run.start()

    # Stuck bits in map SRAM 2 of partition 0, map SRAM 1 of partition 1 and sample buffer 1.
    # The addresses set the high and low bits of the first-failure field in turn.
    run.fault(4 + 4 * 0 + 2, 0x14A, 45, 0)
    run.fault(4 + 4 * 1 + 1, 0x0B5, 12, 1)
    run.fault(1, 0x04D, 3, 1)
    parts = ['part0', 'part1']
    results = ['bist_done', 'bist_fail', 'fail_address', 'fail_sram']
    run.set_sibs('bist', *parts)

    # first pass, read once every engine must be done
    run.set_bist(1)
    run.wait_cycles(BIST_WAIT + 1000)
    run.read(require=dict({'bist': ['bist_done', 'bist_fail']}, **{part: results for part in parts}))
    run.set_bist(0)
    run.wait_ring(80)
    run.read(require=dict({'bist': ['bist_done', 'bist_fail']}, **{part: results for part in parts}))

    # second pass, read once the partition engines must be done
    run.set_bist(1)
    bist_hi = run.last_update[1]
    run.wait_until(bist_hi + BIST_PASS + STATUS_AGE)
    run.read(require=dict({'bist': ['bist_done', 'bist_fail']}, **{part: results for part in parts}))
    run.set_bist(0)
    run.wait_ring(80)
    run.read(require=dict({'bist': ['bist_done', 'bist_fail']}, **{part: results for part in parts}))
    run.end()
    return run


RUNS = [
    ('workload', build_workload),
    ('mixed', build_mixed),
    ('calibration', build_calibration),
    ('readout_random', build_readout_random),
    ('readout_stall', build_readout_stall),
    ('admission', build_admission),
    ('resets', build_resets),
    ('period_cut', build_period_cut),
    ('imbalance', build_imbalance),
    ('ring', build_ring),
    ('mbist', build_mbist),
    ('bist_fault', build_bist_fault),
]


def write_manifest(folder, lanes, summaries):
    lines = [
        'Generated by model/cases.py from the reference model in model/. Do not edit.',
        'Regenerate every run with: %s' % COMMAND,
        'LANES %d' % lanes,
        '',
        '%-16s %7s %9s %9s %8s %8s %6s %10s' % ('run', 'slots', 'cycles', 'intervals', 'records',
                                                'checked', 'scans', 'watchdog'),
    ]
    for name, item in summaries:
        lines.append('%-16s %7d %9d %9d %8d %8d %6d %10d' % (
            name, item['slots'], item['cycles'], item['intervals'], item['records'],
            item['checked'], item['scans'], item['watchdog']))
    with open(os.path.join(folder, 'MANIFEST'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main(argv=None):
    parser = argparse.ArgumentParser(description='Generate the testbench cases from the reference model.')
    parser.add_argument('--out', default=os.path.join(REPO_DIR, 'tests', 'cases'))
    parser.add_argument('--lanes', type=int, default=None)
    parser.add_argument('--run', action='append', help='generate only this run (repeatable)')
    args = parser.parse_args(argv)
    lanes = args.lanes or default_lanes()
    selected = [(name, build) for name, build in RUNS if not args.run or name in args.run]
    if args.run and len(selected) != len(args.run):
        parser.error('unknown run in %s' % args.run)

    summaries = []
    for name, build in selected:
        try:
            run = build(lanes)
            run.simulate()
        except (BuildError, ModelError) as error:
            print('%s: %s' % (name, error), file=sys.stderr)
            return 1
        run.write(os.path.join(args.out, name))
        summary = run.summary()
        summaries.append((name, summary))
        print('%-16s %6d records (%d checked), %d scans, %d cycles'
              % (name, summary['records'], summary['checked'], summary['scans'], summary['cycles']))
    if not args.run:
        write_manifest(args.out, lanes, summaries)
    return 0


if __name__ == '__main__':
    sys.exit(main())
