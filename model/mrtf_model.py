"""Marialite-RTF reference model"""

import copy

MASK64 = (1 << 64) - 1

TYPE_NAMES = [
    "INT8", "INT16", "INT32", "INT64", "UINT8", "UINT16", "UINT32", "UINT64",
    "DATE32", "DECIMAL32", "DECIMAL64", "TIMESTAMP64", "FLOAT32", "FLOAT64",
    "RAW64", "RAW64",
]

KEYS_RESET = 0xE4EEEE23

PKT_STATS = 1
PKT_CONFIG = 2
PKT_LOAD = 3
PKT_ENABLE = 4

BLOCKS = 512


# key normalization

def _signed(v, bits):
    v &= (1 << bits) - 1
    if v >> (bits - 1):
        v -= 1 << bits
    return (v & MASK64) ^ (1 << 63)


def _float(f, bits):
    top = 1 << (bits - 1)
    ones = (1 << bits) - 1
    exp_bits = 8 if bits == 32 else 11
    frac_bits = bits - 1 - exp_bits
    exp = (f >> frac_bits) & ((1 << exp_bits) - 1)
    frac = f & ((1 << frac_bits) - 1)
    if f & (top - 1) == 0:
        f = 0
    elif exp == (1 << exp_bits) - 1 and frac != 0:
        f = 0x7FC00000 if bits == 32 else 0x7FF8000000000000
    if f & top:
        return ~f & ones
    return f ^ top


def normalize(code, v):
    v &= MASK64
    if code in (0, 1, 2, 3):
        return _signed(v, 8 << code)
    if code in (4, 5, 6, 7):
        return v & ((1 << (8 << (code - 4))) - 1)
    if code in (8, 9):
        return _signed(v, 32)
    if code in (10, 11):
        return _signed(v, 64)
    if code == 12:
        return _float(v & 0xFFFFFFFF, 32)
    if code == 13:
        return _float(v, 64)
    return v


# hash and Bloom positions

def _rotl(x, n):
    return ((x << n) | (x >> (64 - n))) & MASK64


def key_hash(w0, w1, w2, w3):
    v0 = w0 ^ 0x736F6D6570736575
    v1 = w1 ^ 0x646F72616E646F6D
    v2 = w2 ^ 0x6C7967656E657261
    v3 = w3 ^ 0x7465646279746573
    for _ in range(3):
        v0 = (v0 + v1) & MASK64
        v2 = (v2 + v3) & MASK64
        v1 = _rotl(v1, 13) ^ v0
        v3 = _rotl(v3, 16) ^ v2
        v0 = _rotl(v0, 32)
        v2 = (v2 + v1) & MASK64
        v0 = (v0 + v3) & MASK64
        v1 = _rotl(v1, 17) ^ v2
        v3 = _rotl(v3, 21) ^ v0
        v2 = _rotl(v2, 32)
    return v0 ^ v1 ^ v2 ^ v3


def bit_positions(h, k):
    a = (h >> 16) & 0xFF
    b = ((h >> 24) & 0xFF) | 1
    return [(a + i * b) & 0xFF for i in range(k)]


def block_index(h):
    return h & 0x1FF


# key settings

class Keys:
    def __init__(self, word=KEYS_RESET):
        self.word = word & 0xFFFFFFFF
        self.count = (word & 3) + 1
        k = (word >> 2) & 0xF
        self.k = min(max(k, 4), 8)
        self.null_aware = (word >> 6) & 1
        self.types = [(word >> (8 + 4 * j)) & 0xF for j in range(4)]
        self.map = [(word >> (24 + 2 * j)) & 3 for j in range(4)]

    @staticmethod
    def encode(count, k, null_aware, types, port_map):
        word = (count - 1) & 3
        word |= (k & 0xF) << 2
        word |= (null_aware & 1) << 6
        for j in range(4):
            word |= (types[j] & 0xF) << (8 + 4 * j)
            word |= (port_map[j] & 3) << (24 + 2 * j)
        return word

    def used_ports(self):
        mask = 0
        for j in range(self.count):
            mask |= 1 << self.map[j]
        return mask


# packet encoding

def config_packet(keys_word, summaries):
    """summaries: list per used position of (raw_min, raw_max, has_value, has_null)"""
    beats = [(PKT_CONFIG << 60) | (keys_word & 0xFFFFFFFF)]
    for raw_min, raw_max, has_value, has_null in summaries:
        beats += [raw_min & MASK64, raw_max & MASK64, (has_value & 1) | ((has_null & 1) << 1)]
    return beats


def load_packet(first, blocks):
    beats = [(PKT_LOAD << 60) | (first & 0x1FF)]
    for block in blocks:
        for s in range(4):
            beats.append((block >> (64 * s)) & MASK64)
    return beats


def enable_packet():
    return [PKT_ENABLE << 60]


def stats_packet(positions):
    """positions: list of (raw_min, raw_max, row_count, null_count)"""
    beats = [PKT_STATS << 60]
    for raw_min, raw_max, rows, nulls in positions:
        beats += [raw_min & MASK64, raw_max & MASK64, ((rows & 0xFFFFFFFF) << 32) | (nulls & 0xFFFFFFFF)]
    return beats


def packet_type(beats):
    return (beats[0] >> 60) & 0xF


def changes_state(beats):
    return packet_type(beats) in (PKT_CONFIG, PKT_LOAD, PKT_ENABLE)


# filter state

UNKNOWN = None


class Filter:
    def __init__(self):
        self.keys = Keys()
        self.valid = 0
        self.sum_min = [UNKNOWN] * 4
        self.sum_max = [UNKNOWN] * 4
        self.has_value = [UNKNOWN] * 4
        self.has_null = [UNKNOWN] * 4
        self.blocks = [UNKNOWN] * BLOCKS

    def copy(self):
        return copy.deepcopy(self)

    def reset(self):
        self.keys = Keys()
        self.valid = 0

    def forget(self, beats):
        """Mark what a packet cut short by a reset may have changed as unknown."""
        kind = packet_type(beats)
        if kind == PKT_CONFIG:
            for j in range(4):
                self.sum_min[j] = self.sum_max[j] = UNKNOWN
                self.has_value[j] = self.has_null[j] = UNKNOWN
        elif kind == PKT_LOAD:
            first = beats[0] & 0x1FF
            for n in range((len(beats) - 1) // 4):
                self.blocks[(first + n) % BLOCKS] = UNKNOWN

    def apply(self, beats):
        """Apply one packet; return the skip decision of a statistics packet, else None."""
        kind = packet_type(beats)
        body = beats[1:]
        if kind == PKT_CONFIG:
            self.valid = 0
            self.keys = Keys(beats[0] & 0xFFFFFFFF)
            for j in range(self.keys.count):
                if len(body) < 3 * j + 3:
                    break
                raw_min, raw_max, flags = body[3 * j:3 * j + 3]
                code = self.keys.types[j]
                self.sum_min[j] = normalize(code, raw_min)
                self.sum_max[j] = normalize(code, raw_max)
                self.has_value[j] = flags & 1
                self.has_null[j] = (flags >> 1) & 1
            return None
        if kind == PKT_LOAD:
            first = beats[0] & 0x1FF
            for n in range(len(body) // 4):
                block = 0
                for s in range(4):
                    block |= body[4 * n + s] << (64 * s)
                self.blocks[(first + n) % BLOCKS] = block
            return None
        if kind == PKT_ENABLE:
            self.valid = 1
            return None
        if kind == PKT_STATS:
            return self.page_skip(body)
        return None

    # page pruning

    def page_skip(self, body):
        if not self.valid:
            return 0
        keys = self.keys
        for j in range(keys.count):
            if len(body) < 3 * j + 3:
                continue
            raw_min, raw_max, counts = body[3 * j:3 * j + 3]
            rows = counts >> 32
            nulls = counts & 0xFFFFFFFF
            code = keys.types[j]
            page_min = normalize(code, raw_min)
            page_max = normalize(code, raw_max)
            self._need_summary(j)
            value_possible = (nulls < rows and self.has_value[j]
                              and page_min <= self.sum_max[j] and page_max >= self.sum_min[j])
            null_possible = nulls > 0 and keys.null_aware and self.has_null[j]
            if not value_possible and not null_possible:
                return 1
        return 0

    def _need_summary(self, j):
        if UNKNOWN in (self.sum_min[j], self.sum_max[j], self.has_value[j], self.has_null[j]):
            raise ValueError("summary of position %d is unknown" % j)

    # rows

    def key_words(self, values, nulls):
        """values, nulls: per column port. Returns the four words and the null flag of each position."""
        keys = self.keys
        words = [0, 0, 0, 0]
        key_nulls = [0, 0, 0, 0]
        for j in range(keys.count):
            port = keys.map[j]
            if nulls[port]:
                key_nulls[j] = 1
            else:
                words[j] = normalize(keys.types[j], values[port])
        return words, key_nulls

    def probe(self, words):
        h = key_hash(*words)
        index = block_index(h)
        block = self.blocks[index]
        if block is UNKNOWN:
            raise ValueError("block %d is unknown" % index)
        return all((block >> p) & 1 for p in bit_positions(h, self.keys.k))

    def accepted(self, j, word, is_null):
        self._need_summary(j)
        if is_null:
            return bool(self.keys.null_aware and self.has_null[j])
        return bool(self.has_value[j] and self.sum_min[j] <= word <= self.sum_max[j])

    def row_pass(self, values, nulls):
        if not self.valid:
            return 1
        words, key_nulls = self.key_words(values, nulls)
        ok = self.probe(words)
        for j in range(self.keys.count):
            if not self.accepted(j, words[j], key_nulls[j]):
                ok = False
        return int(ok)

    # filter build

    def build_bits(self, values, nulls, k=None):
        """Block index and bit mask that a build-side key sets under the current key settings."""
        words, _ = self.key_words(values, nulls)
        h = key_hash(*words)
        mask = 0
        for p in bit_positions(h, k or self.keys.k):
            mask |= 1 << p
        return block_index(h), mask


def build_filter(keys_word, build_rows):
    """Blocks of a filter built from rows of (values, nulls) under the given key settings."""
    state = Filter()
    state.keys = Keys(keys_word)
    blocks = {}
    for values, nulls in build_rows:
        index, mask = state.build_bits(values, nulls)
        blocks[index] = blocks.get(index, 0) | mask
    return blocks


# alignment

def page_offsets(groups):
    """groups: list of (first, rows, mask). Returns the offset of every selected row in order."""
    offsets = []
    base = 0
    for first, rows, mask in groups:
        count = rows or 64
        if first:
            base = 0
        for i in range(count):
            if (mask >> i) & 1:
                offsets.append((base + i) & 0xFFFF)
        base += count
    return offsets


def owed_beats(rows, mask, dense):
    """Beats that a column port owes for one group."""
    count = rows or 64
    if dense:
        return count
    return bin(mask & ((1 << count) - 1)).count("1")
