import copy

# SEGMENTS

SIB_ORDER = ['config', 'e1', 'status', 'bist', 'part0', 'part1', 'part2', 'part3']
SEGMENT_LENGTH = {
    'config': 414,
    'e1': 72,
    'status': 144,
    'bist': 26,
    'part0': 64,
    'part1': 64,
    'part2': 64,
    'part3': 64,
}

# field layouts: (name, lsb, width)
REFLECTION_WIDTH = 81
REFLECTION_FIELDS = [
    ('enable', 0, 1),
    ('code_type', 1, 1),
    ('g2_tap_a', 2, 4),
    ('g2_tap_b', 6, 4),
    ('e1_code', 10, 2),
    ('start_phase', 12, 14),
    ('phase_step', 26, 14),
    ('load_phase', 40, 1),
    ('freq', 41, 24),
    ('spacing', 65, 16),
]
GLOBAL_FIELDS = [
    ('period_length', 324, 10),
    ('shift', 334, 5),
    ('peak_threshold', 339, 32),
    ('k_phase', 371, 4),
    ('k_gain', 375, 4),
    ('phase_loop', 379, 1),
    ('gain_loop', 380, 1),
    ('initial_gain', 381, 16),
    ('initial_phase', 397, 16),
    ('load_calibration', 413, 1),
]
GLOBAL_RESET = {'period_length': 1, 'initial_gain': 16384}

E1_FIELDS = [('word', 0, 6), ('index', 6, 2), ('data', 8, 64)]

STATUS_FIELDS = [
    ('interval_count', 0, 16),
    ('left_out_count0', 16, 8),
    ('left_out_count1', 24, 8),
    ('left_out_count2', 32, 8),
    ('left_out_count3', 40, 8),
    ('abandoned_intervals', 48, 8),
    ('calibration_skips', 56, 8),
    ('gain', 64, 16),
    ('phase', 80, 16),
    ('peak_found', 96, 1),
    ('peak_reflection', 97, 2),
    ('peak_bin', 99, 4),
    ('peak_delay', 103, 6),
    ('epoch_samples', 109, 13),
    ('epoch_overflows', 122, 8),
    ('config_pending', 130, 1),
    ('config_wait', 131, 1),
    ('admitted', 132, 4),
    ('zero', 136, 8),
]

BIST_FIELDS = [('bist_run', 0, 1), ('bist_done', 1, 5), ('bist_fail', 6, 20)]

PART_FIELDS = [
    ('record_drops', 0, 16),
    ('records_sent', 16, 16),
    ('product_overruns', 32, 8),
    ('bist_done', 40, 1),
    ('bist_fail', 41, 4),
    ('fail_address', 45, 9),
    ('fail_sram', 54, 2),
    ('zero', 56, 8),
]

READ_ONLY = {
    'config': [],
    'e1': [],
    'status': [(0, 144)],
    'bist': [(1, 25)],
    'part0': [(0, 64)],
    'part1': [(0, 64)],
    'part2': [(0, 64)],
    'part3': [(0, 64)],
}


def field_bits(value, width):
    return [(value >> i) & 1 for i in range(width)]


def pack_fields(layout, values):
    word = 0
    mask = 0
    for name, lsb, width in layout:
        value = values.get(name)
        if value is None:
            continue
        word |= (value & ((1 << width) - 1)) << lsb
        mask |= ((1 << width) - 1) << lsb
    return word, mask


def unpack_fields(layout, word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in layout}


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# CONFIGURATION

class Configuration:
    """Decoded configuration segment."""

    def __init__(self):
        self.reflections = [{name: 0 for name, _, _ in REFLECTION_FIELDS} for _ in range(4)]
        self.globals = {name: GLOBAL_RESET.get(name, 0) for name, _, _ in GLOBAL_FIELDS}

    def __getattr__(self, name):
        if name in ('reflections', 'globals'):
            raise AttributeError(name)
        try:
            return self.globals[name]
        except KeyError:
            raise AttributeError(name) from None

    def copy(self):
        return copy.deepcopy(self)

    def set(self, **values):
        for name, value in values.items():
            if name not in self.globals:
                raise KeyError(name)
            self.globals[name] = value
        return self

    def set_reflection(self, index, **values):
        for name, value in values.items():
            if name not in self.reflections[index]:
                raise KeyError(name)
            self.reflections[index][name] = value
        return self

    def without_loads(self):
        result = self.copy()
        for reflection in result.reflections:
            reflection['load_phase'] = 0
        result.globals['load_calibration'] = 0
        return result

    def to_int(self):
        word = 0
        for index, reflection in enumerate(self.reflections):
            base = REFLECTION_WIDTH * index
            for name, lsb, width in REFLECTION_FIELDS:
                word |= (reflection[name] & ((1 << width) - 1)) << (base + lsb)
        for name, lsb, width in GLOBAL_FIELDS:
            word |= (self.globals[name] & ((1 << width) - 1)) << lsb
        return word

    @classmethod
    def from_int(cls, word):
        result = cls()
        for index in range(4):
            base = REFLECTION_WIDTH * index
            for name, lsb, width in REFLECTION_FIELDS:
                result.reflections[index][name] = (word >> (base + lsb)) & ((1 << width) - 1)
        for name, lsb, width in GLOBAL_FIELDS:
            result.globals[name] = (word >> lsb) & ((1 << width) - 1)
        return result

    def __eq__(self, other):
        return isinstance(other, Configuration) and self.to_int() == other.to_int()


def e1_word(index, word, data):
    return pack_fields(E1_FIELDS, {'word': word, 'index': index, 'data': data})[0]


# RING

class Capture:
    """Placeholder for a read-only bit taken at a capture."""

    __slots__ = ('capture', 'segment', 'bit')

    def __init__(self, capture, segment, bit):
        self.capture = capture
        self.segment = segment
        self.bit = bit


def _read_only(segment, bit):
    for lsb, width in READ_ONLY[segment]:
        if lsb <= bit < lsb + width:
            return True
    return False


class Ring:
    """Bit-level image of the ring: shift and update registers of every SIB and segment.

    Cell values are 0, 1, None (unknown) or a Capture placeholder.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.sib_update = {name: 0 for name in SIB_ORDER}
        self.sib_shift = {name: 0 for name in SIB_ORDER}
        self.shift_reg = {name: [None] * length for name, length in SEGMENT_LENGTH.items()}
        self.update_reg = {
            'config': field_bits(Configuration().to_int(), SEGMENT_LENGTH['config']),
            'e1': [None] * SEGMENT_LENGTH['e1'],
            'bist': [0],
        }

    def is_open(self, name):
        return bool(self.sib_update[name])

    def path(self):
        cells = []
        for name in reversed(SIB_ORDER):
            cells.append(('sib', name, 0))
            if self.sib_update[name]:
                cells.extend(('seg', name, bit) for bit in range(SEGMENT_LENGTH[name]))
        return cells

    def length(self):
        return len(self.path())

    def _get(self, cell):
        kind, name, bit = cell
        if kind == 'sib':
            return self.sib_shift[name]
        return self.shift_reg[name][bit]

    def _put(self, cell, value):
        kind, name, bit = cell
        if kind == 'sib':
            self.sib_shift[name] = value
        else:
            self.shift_reg[name][bit] = value

    def capture(self, capture_id):
        for cell in self.path():
            kind, name, bit = cell
            if kind == 'sib':
                self.sib_shift[name] = self.sib_update[name]
            elif _read_only(name, bit):
                self.shift_reg[name][bit] = Capture(capture_id, name, bit)
            elif name == 'bist':
                self.shift_reg[name][bit] = self.update_reg['bist'][0]
            else:
                self.shift_reg[name][bit] = self.update_reg[name][bit]

    def shift(self, bits):
        cells = self.path()
        current = [self._get(cell) for cell in cells]
        combined = current + list(bits)
        count = len(bits)
        shifted_out = combined[:count]
        for cell, value in zip(cells, combined[count:count + len(cells)]):
            self._put(cell, value)
        return shifted_out

    def update(self):
        """Load the update registers of the active path and return the segments written."""
        cells = self.path()
        written = {}
        for cell in cells:
            kind, name, bit = cell
            if kind == 'sib':
                continue
            if _read_only(name, bit):
                continue
            value = self.shift_reg[name][bit]
            if isinstance(value, Capture):
                raise ValueError('read-only capture in writable %s bit %d' % (name, bit))
            if name == 'bist':
                self.update_reg['bist'][0] = value
            else:
                self.update_reg[name][bit] = value
            written[name] = True
        for name in SIB_ORDER:
            value = self.sib_shift[name]
            if value is None or isinstance(value, Capture):
                raise ValueError('unknown SIB shift cell %s at update' % name)
            self.sib_update[name] = value
        return sorted(written)

    def update_value(self, name):
        bits = self.update_reg[name]
        if any(bit is None for bit in bits):
            return None
        return sum(bit << index for index, bit in enumerate(bits))

    def configuration(self):
        return Configuration.from_int(self.update_value('config'))

    def vector(self, sibs, segments):
        """Bits to shift in so that the active path holds the given SIB and segment values.

        sibs maps SIB name to its new value (missing names keep their state).
        segments maps segment name to an integer; read-only and missing segments get 0.
        """
        bits = []
        for kind, name, bit in self.path():
            if kind == 'sib':
                bits.append(int(sibs.get(name, self.sib_update[name])))
            else:
                bits.append((segments.get(name, 0) >> bit) & 1)
        return bits
