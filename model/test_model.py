"""Reference model self-test"""

import struct
import unittest

import mrtf_model as m


def f64(x):
    return struct.unpack("<Q", struct.pack("<d", x))[0]


def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


class Normalize(unittest.TestCase):
    def test_signed(self):
        self.assertEqual(m.normalize(2, -5), 0x7FFFFFFFFFFFFFFB)
        self.assertEqual(m.normalize(2, 0xDEADBEEF_FFFFFFFB), 0x7FFFFFFFFFFFFFFB)
        self.assertEqual(m.normalize(0, 0x80), 0x7FFFFFFFFFFFFF80)
        self.assertEqual(m.normalize(0, 0x7F), 0x800000000000007F)
        self.assertEqual(m.normalize(3, 0), 0x8000000000000000)
        self.assertEqual(m.normalize(8, -1), m.normalize(2, -1))
        self.assertEqual(m.normalize(10, 1 << 63), 0)

    def test_unsigned(self):
        self.assertEqual(m.normalize(4, 0x1234), 0x34)
        self.assertEqual(m.normalize(6, 0xFFFFFFFF_80000000), 0x80000000)
        self.assertEqual(m.normalize(7, m.MASK64), m.MASK64)
        self.assertEqual(m.normalize(14, 0x55), 0x55)

    def test_float64(self):
        self.assertEqual(m.normalize(13, f64(-0.0)), 0x8000000000000000)
        self.assertEqual(m.normalize(13, f64(0.0)), 0x8000000000000000)
        self.assertEqual(m.normalize(13, f64(1.0)), 0xBFF0000000000000)
        self.assertEqual(m.normalize(13, f64(-1.0)), 0x400FFFFFFFFFFFFF)
        nan = m.normalize(13, 0xFFF0000000000001)
        self.assertEqual(nan, 0xFFF8000000000000)
        self.assertGreater(nan, m.normalize(13, f64(float("inf"))))
        self.assertLess(m.normalize(13, f64(float("-inf"))), m.normalize(13, f64(-1e300)))

    def test_float32(self):
        self.assertEqual(m.normalize(12, f32(-0.0)), 0x80000000)
        self.assertEqual(m.normalize(12, 0xFFFF_FFFF_0000_0000 | f32(0.0)), 0x80000000)
        self.assertEqual(m.normalize(12, 0xFF800001), 0xFFC00000)
        self.assertGreater(m.normalize(12, 0x7FC00000), m.normalize(12, f32(float("inf"))))
        self.assertLess(m.normalize(12, f32(-2.0)), m.normalize(12, f32(-1.0)))

    def test_order(self):
        values = [-3.5, -1e-30, 0.0, 1e-30, 2.0, 1e30]
        words = [m.normalize(13, f64(x)) for x in values]
        self.assertEqual(words, sorted(words))


class Hash(unittest.TestCase):
    def test_reference(self):
        # check values from a second, independent coding of the half rounds
        self.assertEqual(m.key_hash(0, 0, 0, 0), 0xCCDC54B312C5948F)
        self.assertEqual(m.key_hash(1, 0, 0, 0), 0x8835A0DB1ADB752E)
        self.assertEqual(m.key_hash(0x7FFFFFFFFFFFFFFB, 2, 3, m.MASK64), 0x0BCF6EBA05773800)

    def test_positions(self):
        self.assertEqual(m.bit_positions(0x12340000, 4), [0x34, 0x47, 0x5A, 0x6D])
        self.assertEqual(len(set(m.bit_positions(0xFE770000, 8))), 8)


class Packets(unittest.TestCase):
    def test_keys_reset(self):
        keys = m.Keys()
        self.assertEqual(keys.count, 4)
        self.assertEqual(keys.k, 8)
        self.assertEqual(keys.types, [14, 14, 14, 14])
        self.assertEqual(keys.map, [0, 1, 2, 3])
        self.assertEqual(m.Keys.encode(4, 8, 0, [14] * 4, [0, 1, 2, 3]), m.KEYS_RESET)
        self.assertEqual(m.Keys(m.Keys.encode(1, 2, 0, [0] * 4, [0] * 4)).k, 4)
        self.assertEqual(m.Keys(m.Keys.encode(1, 15, 0, [0] * 4, [0] * 4)).k, 8)

    def test_filter(self):
        state = m.Filter()
        keys = m.Keys.encode(1, 4, 0, [2, 0, 0, 0], [1, 0, 0, 0])
        row = ([0, -5 & m.MASK64, 0, 0], [0, 0, 0, 0])
        blocks = m.build_filter(keys, [row])
        state.apply(m.config_packet(keys, [(-10, 10, 1, 0)]))
        state.apply(m.load_packet(0, [blocks.get(i, 0) for i in range(m.BLOCKS)]))
        self.assertEqual(state.row_pass(*row), 1)
        self.assertEqual(state.apply(m.stats_packet([(-3, 3, 5, 0)])), 1 - 1)
        state.apply(m.enable_packet())
        self.assertEqual(state.row_pass(*row), 1)
        self.assertEqual(state.row_pass([0, 11, 0, 0], [0] * 4), 0)
        self.assertEqual(state.apply(m.stats_packet([(-3, 3, 5, 0)])), 0)
        self.assertEqual(state.apply(m.stats_packet([(11, 20, 5, 0)])), 1)
        self.assertEqual(state.apply(m.stats_packet([(-3, 3, 0, 0)])), 1)
        self.assertEqual(state.apply(m.stats_packet([(-3, 3, 5, 5)])), 1)
        self.assertEqual(state.apply(m.stats_packet([])), 0)

    def test_partial_packets(self):
        state = m.Filter()
        keys = m.Keys.encode(2, 8, 0, [2, 4, 0, 0], [0, 1, 0, 0])
        state.apply(m.config_packet(keys, [(1, 5, 1, 0), (2, 9, 1, 0)]))
        state.apply(m.config_packet(keys, [(-7, 7, 1, 1), (0, 0, 0, 0)])[:6])
        self.assertEqual((state.sum_min[0], state.has_null[0]), (m.normalize(2, -7), 1))
        self.assertEqual((state.sum_min[1], state.sum_max[1]), (2, 9))
        state.apply(m.load_packet(510, [1, 2, 3]) + [5, 6])
        self.assertEqual((state.blocks[510], state.blocks[511], state.blocks[0]), (1, 2, 3))
        self.assertIsNone(state.blocks[1])
        state.apply(m.enable_packet() + [7])
        self.assertEqual(state.valid, 1)
        # positions whose beats are missing count as possible
        self.assertEqual(state.apply(m.stats_packet([(-3, 3, 5, 0), (20, 30, 5, 0)])[:4]), 0)
        self.assertEqual(state.apply(m.stats_packet([(-3, 3, 5, 0), (20, 30, 5, 0)])), 1)

    def test_offsets(self):
        groups = [(1, 3, 0b101), (0, 2, 0b11), (1, 0, 1 << 63), (0, 1, 0b11)]
        self.assertEqual(m.page_offsets(groups), [0, 2, 3, 4, 63, 64])
        self.assertEqual(m.owed_beats(2, 0b111, 0), 2)
        self.assertEqual(m.owed_beats(0, 0, 1), 64)


if __name__ == "__main__":
    unittest.main()
