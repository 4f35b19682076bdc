import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
import ddmp_model as model  # noqa: E402
from ring import Configuration, Ring, SIB_ORDER  # noqa: E402


def test_prn1_first_chips():
    assert model.first_chips_octal(model.prn_chips(1)) == model.PRN1_FIRST_CHIPS == 0o1440


def test_ca_code_is_balanced_gold_code():
    chips = model.prn_chips(1)
    assert len(chips) == 1023
    assert int(chips.sum()) == 512


def test_cordic_angles():
    exact = {0: 0, 90: 16384, 180: 32768, -90: 49152}
    for degrees in (0, 10, 30, 45, 90, 135, 180, -90, -170):
        radians = math.radians(degrees)
        angle = model.cordic_angle(int(1e9 * math.cos(radians)), int(1e9 * math.sin(radians)))
        ideal = (degrees % 360) / 360 * 65536
        assert abs(angle - ideal) <= 4, (degrees, angle)
        if degrees in exact:
            assert angle == exact[degrees]


def test_admission_lanes_32():
    lanes = 32
    assert model.passes_per_reflection(lanes) == 8
    assert model.interval_overhead(lanes) == 768
    assert model.admit(640, [0, 1, 2, 3], lanes) == [0, 1, 2]
    assert model.admit(4092, [0, 1, 2, 3], lanes) == [0, 1, 2]
    assert model.admit(639, [0], lanes) == []
    assert 3 * 8 * (4092 + 30) == 98928
    assert 98928 + 768 <= 31 * 4092 == 126852
    assert model.admit(640, [1, 3], lanes) == [1, 3]


def test_admission_lanes_28():
    # R P (N + 30) + T <= 31 N with P = 10 and T = 688 gives N >= 1,588 for three reflections
    lanes = 28
    assert model.passes_per_reflection(lanes) == 10
    assert model.interval_overhead(lanes) == 688
    assert 30 * (1588 + 30) + 688 == 31 * 1588
    assert model.admit(1588, [0, 1, 2, 3], lanes) == [0, 1, 2]
    assert model.admit(1587, [0, 1, 2, 3], lanes) == [0, 1]
    assert model.admit(560, [0, 1, 2, 3], lanes) == [0, 1]
    assert model.admit(559, [0], lanes) == []


def _single_cell(gain, phase_b):
    # four samples at zero Doppler: carrier index 0 (4, 1), replica -1 -1 +1 +1
    a = [(1, 3), (-3, 1), (1, -1), (3, 3)]
    b = [(-1, -3), (3, 3), (-3, 1), (1, -1)]
    samples = tuple(np.array(values, dtype=np.int64) for values in
                    ([x[0] for x in a], [x[1] for x in a], [x[0] for x in b], [x[1] for x in b]))
    sums = model.correlate(samples, 6, model.ca_replica(2, 6), 0, 0, phase_b)
    return sums[2, 0], model.products(sums[2:3, 0:1], gain)


def test_single_cell_correlation():
    cell, (power_a, power_b, real, imag) = _single_cell(16384, 0)
    assert list(cell) == [22, -14, -16, 4]
    assert (power_a[0, 0], power_b[0, 0], real[0, 0], imag[0, 0]) == (680, 272, -408, 136)

    cell, (power_a, power_b, real, imag) = _single_cell(20000, 0)
    assert (power_a[0, 0], power_b[0, 0], real[0, 0], imag[0, 0]) == (680, 416, -496, 192)

    # channel B phase offset 0x1000 moves B to carrier index 1 (3, 2)
    cell, _ = _single_cell(16384, 0x1000)
    assert list(cell) == [22, -14, -12, 8]


def test_lane_sums_match_direct_evaluation():
    random = np.random.RandomState(7)
    count = 100
    codes = random.randint(0, 256, size=count)
    samples = model.decode_samples(codes)
    phi, freq, spacing, phase_b = 4000, 0x9ABCDE, 0xF123, 0xBEEF
    replica = model.ca_replica(*model.G2_TAPS[12])
    sums = model.correlate(samples, phi, replica, freq, spacing, phase_b)
    for global_bin, delay in ((0, 0), (5, 17), (11, 63), (15, 40)):
        f = (freq + (global_bin - 8) * (spacing - 65536)) % 2**24
        expected = [0, 0, 0, 0]
        for n in range(count):
            theta = (n * f) % 2**24
            k_a = theta >> 20
            k_b = ((theta + 256 * phase_b) % 2**24) >> 20
            code = int(replica[(phi + n - delay) % 4092])
            a_i, a_q, b_i, b_q = (int(channel[n]) for channel in samples)
            for index, (i, q, k) in enumerate(((a_i, a_q, k_a), (b_i, b_q, k_b))):
                cos, sin = int(model.COSINE[k]), int(model.SINE[k])
                expected[2 * index] += (i * cos + q * sin) * code
                expected[2 * index + 1] += (q * cos - i * sin) * code
        cell = 64 * (global_bin % 4) + delay
        assert list(sums[global_bin // 4, cell]) == expected


def test_saturation():
    words = np.array([[5_000_000_000, -3, 3_000_000_000, -3_000_000_000]], dtype=np.int64)
    assert list(model.saturate(words)[0]) == [2**32 - 1, 0, 2**31 - 1, -2**31]


def test_gain_error_truncates_toward_zero():
    assert model.gain_error(3, 1) == 8192
    assert model.gain_error(1, 2) == -5461
    assert model.gain_error(2, 1) == 5461


def test_imbalance_sums_are_exactly_two_to_one():
    replica = model.ca_replica(*model.G2_TAPS[12])
    codes = cases.imbalance_epoch(replica, 700, 21, 576, 508)
    sums = model.correlate(model.decode_samples(codes), 700, replica, 0, 29127, 0)
    a_i, a_q, b_i, b_q = (int(value) for value in sums[2, 21])
    assert (a_i, a_q) == (2 * b_i, 2 * b_q) == (2 * 2744, 2 * 1184)


def test_ring_closed_length_and_config_reset():
    ring = Ring()
    assert ring.length() == len(SIB_ORDER) == 8
    config = Configuration.from_int(Configuration().to_int())
    assert config.period_length == 1 and config.initial_gain == 16384
    ring.shift([0] * 7 + [1])  # sib_config is the cell farthest from ring_so
    ring.update()
    assert ring.is_open('config') and ring.length() == 8 + 414



def test_bist_done_only_after_march():
    core = model.Core(28)
    core.power_on(Configuration())
    timing = (cases.BIST_MARCH, cases.BIST_PASS, cases.BIST_WAIT)
    core.bist(1000, 1010, 1, timing, Configuration(), 1010, 1200)
    log = core.log
    assert log.value('bist_done_part', 1100, 1000 + cases.BIST_MARCH - 1) == 0
    assert log.value('bist_done_part', 1010 + cases.BIST_PASS + 1, 8000) == 1
    assert log.value('bist_done_top', 1010 + cases.BIST_PASS + 1, 8000) is None
    assert log.value('bist_first_failure0', 1100, 8000) is None
    assert all(log.value(field, 1100, 8000) == 0 for field in model.BIST_FAIL_FIELDS)
    core.bist(9000, 9010, 0, timing, Configuration(), 9010, 9200)
    settled = 9010 + model.STATUS_AGE + 1
    for field in ('bist_done_part', 'bist_done_top') + model.BIST_FAIL_FIELDS:
        assert log.value(field, settled, settled + 100) == 0
    assert log.value('bist_first_failure3', settled, settled + 100) == (0, 0)


def test_bist_fault_reports_its_sram_and_word():
    core = model.Core(28)
    core.power_on(Configuration())
    timing = (cases.BIST_MARCH, cases.BIST_PASS, cases.BIST_WAIT)
    faults = [model.SramFault(4 + 4 * 2 + 3, 300, 63, 1), model.SramFault(0, 5, 0, 0)]
    core.bist(1000, 1010, 1, timing, Configuration(), 1010, 1200, faults)
    log = core.log
    part_done = 1010 + cases.BIST_PASS + 1
    assert log.value('bist_fail_part2', 1100, 1200) is None
    assert log.value('bist_fail_part2', part_done, part_done + 100) == 0b1000
    assert log.value('bist_fail_part1', part_done, part_done + 100) == 0
    assert log.value('bist_fail_top', part_done, part_done + 100) is None
    assert log.value('bist_fail_top', 1010 + cases.BIST_WAIT + 1, 30000) == 0b0001
    assert log.value('bist_first_failure2', part_done, part_done + 100) == (300, 3)
    assert log.value('bist_first_failure1', part_done, 30000) is None
    fail, mask = cases.bist_fail_field(log, 1010 + cases.BIST_WAIT + 1, 30000)
    assert (fail, mask) == (1 | (0b1000 << 12), (1 << 20) - 1)


def test_bist_fault_limits():
    for sram, address, bit in ((20, 0, 0), (2, 256, 0), (3, 0, 32), (4, 512, 0)):
        try:
            model.SramFault(sram, address, bit, 1)
        except model.ModelError:
            continue
        raise AssertionError((sram, address, bit))
    try:
        model.bist_failures([model.SramFault(4, 1, 0, 1), model.SramFault(5, 2, 0, 1)])
    except model.ModelError:
        pass
    else:
        raise AssertionError('two faulty SRAMs in one partition')

if __name__ == '__main__':
    tests = [value for name, value in sorted(globals().items()) if name.startswith('test_')]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print('FAIL %s %s' % (test.__name__, error))
    print('%d passed, %d failed' % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)


def test_test_mode_keeps_to_ring_operations():
    def expect_refusal(build, text):
        try:
            build()
        except cases.BuildError:
            return
        raise AssertionError(text)

    def bist_in_test_mode():
        run = cases.Run('test_mode_bist', 28)
        run.empty_slots(1)
        run.wait_ring(16)
        run.start()
        run.set_sibs('bist')
        run.test_pins(1, 0)
        run.set_bist(1)

    def sample_in_test_mode():
        run = cases.Run('test_mode_sample', 28)
        run.empty_slots(1)
        run.wait_ring(16)
        run.start()
        run.test_pins(1, 1)
        run.epoch([0] * 4)
        run.end()
        run.simulate()

    def stagger_alone():
        run = cases.Run('stagger_alone', 28)
        run.test_pins(0, 1)

    expect_refusal(bist_in_test_mode, 'BIST accepted in test mode')
    expect_refusal(sample_in_test_mode, 'sample accepted in test mode')
    expect_refusal(stagger_alone, 'scan_stagger accepted outside test mode')
    ring = cases.build_ring(28)
    assert [start for start, _ in ring.test_windows] and all(end for _, end in ring.test_windows)
