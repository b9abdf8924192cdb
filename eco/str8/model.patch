--- a/model/mrtf_model.py
+++ b/model/mrtf_model.py
@@ -7,7 +7,7 @@
 TYPE_NAMES = [
     "INT8", "INT16", "INT32", "INT64", "UINT8", "UINT16", "UINT32", "UINT64",
     "DATE32", "DECIMAL32", "DECIMAL64", "TIMESTAMP64", "FLOAT32", "FLOAT64",
-    "RAW64", "RAW64",
+    "STRING8", "RAW64",
 ]
 
 KEYS_RESET = 0xE4EEEE23
@@ -59,9 +59,18 @@
         return _float(v & 0xFFFFFFFF, 32)
     if code == 13:
         return _float(v, 64)
+    if code == 14:
+        return int.from_bytes(v.to_bytes(8, "little"), "big")
     return v
 
 
+def string8(text):
+    """Port value of a STRING8 column: the first eight bytes, byte 0 in bits 7:0, zero padded."""
+    if isinstance(text, str):
+        text = text.encode("latin-1")
+    return int.from_bytes(text[:8].ljust(8, b"\0"), "little")
+
+
 # hash and Bloom positions
 
 def _rotl(x, n):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,5 +1,6 @@
 """Reference model self-test"""
 
+import random
 import struct
 import unittest
 
@@ -28,7 +29,8 @@
         self.assertEqual(m.normalize(4, 0x1234), 0x34)
         self.assertEqual(m.normalize(6, 0xFFFFFFFF_80000000), 0x80000000)
         self.assertEqual(m.normalize(7, m.MASK64), m.MASK64)
-        self.assertEqual(m.normalize(14, 0x55), 0x55)
+        self.assertEqual(m.normalize(15, 0x55), 0x55)
+        self.assertEqual(m.normalize(15, 0x0102030405060708), 0x0102030405060708)
 
     def test_float64(self):
         self.assertEqual(m.normalize(13, f64(-0.0)), 0x8000000000000000)
@@ -53,6 +55,69 @@
         self.assertEqual(words, sorted(words))
 
 
+class String8(unittest.TestCase):
+    def test_port_value(self):
+        self.assertEqual(m.string8("ab"), 0x6261)
+        self.assertEqual(m.string8("b"), 0x62)
+        self.assertEqual(m.string8(""), 0)
+        self.assertEqual(m.string8("abcdefghij"), m.string8("abcdefgh"))
+        self.assertEqual(m.string8(b"\x01\x02\x03\x04\x05\x06\x07\x08"), 0x0807060504030201)
+
+    def test_reversal(self):
+        self.assertEqual(m.normalize(14, 0x0807060504030201), 0x0102030405060708)
+        self.assertEqual(m.normalize(14, 0x6261), 0x6162000000000000)
+        self.assertEqual(m.normalize(14, 0xFF), 0xFF00000000000000)
+        self.assertEqual(m.normalize(14, 0), 0)
+        self.assertEqual(m.normalize(14, m.MASK64), m.MASK64)
+        self.assertEqual(m.normalize(14, (1 << 64) | 0x62), m.normalize(14, 0x62))
+
+    def test_order(self):
+        key = lambda text: m.normalize(14, m.string8(text))
+        self.assertLess(key("ab"), key("b"))
+        self.assertLess(key("a"), key("ab"))
+        self.assertLess(key(""), key("\x01"))
+        self.assertLess(key("abcdefg"), key("abcdefgh"))
+        self.assertEqual(key("abcdefghX"), key("abcdefghY"))
+        self.assertLess(key("\x7f\xff\xff"), key("\x80"))
+        self.assertLess(key("\x80"), key("\x80\x01"))
+        self.assertLess(key("z" * 8), key("\xff"))
+        # raw order disagrees on the same pairs
+        self.assertGreater(m.string8("ab"), m.string8("b"))
+        self.assertGreater(m.string8("\x7f\xff"), m.string8("\x80"))
+
+    def test_sorted_prefixes(self):
+        rng = random.Random(3)
+        alphabet = b"\x00\x01abyz\x7f\x80\x81\xfe\xff"
+        texts = [bytes(rng.choice(alphabet) for _ in range(rng.randrange(12))) for _ in range(400)]
+        # zero padding makes a trailing zero byte invisible, so compare padded prefixes
+        by_bytes = sorted(texts, key=lambda t: t[:8].ljust(8, b"\0"))
+        by_key = sorted(texts, key=lambda t: m.normalize(14, m.string8(t)))
+        self.assertEqual([t[:8].ljust(8, b"\0") for t in by_bytes], [t[:8].ljust(8, b"\0") for t in by_key])
+
+    def test_filter(self):
+        state = m.Filter()
+        keys = m.Keys.encode(1, 8, 0, [14, 0, 0, 0], [2, 0, 0, 0])
+        rows = [([0, 0, m.string8(t), 0], [0] * 4) for t in ("ab", "az", "b", "aa", "ba")]
+        blocks = m.build_filter(keys, rows)
+        state.apply(m.config_packet(keys, [(m.string8("ab"), m.string8("b"), 1, 0)]))
+        state.apply(m.load_packet(0, [blocks.get(i, 0) for i in range(m.BLOCKS)]))
+        state.apply(m.enable_packet())
+        self.assertEqual([state.row_pass(*row) for row in rows], [1, 1, 1, 0, 0])
+        self.assertEqual(state.sum_min[0], 0x6162000000000000)
+        # a page from "ba" up misses, one that ends at "ab" touches the minimum
+        self.assertEqual(state.apply(m.stats_packet([(m.string8("ba"), m.string8("c"), 5, 0)])), 1)
+        self.assertEqual(state.apply(m.stats_packet([(m.string8("a"), m.string8("ab"), 5, 0)])), 0)
+        self.assertEqual(state.apply(m.stats_packet([(m.string8("a"), m.string8("aa"), 5, 0)])), 1)
+
+    def test_raw64(self):
+        state = m.Filter()
+        keys = m.Keys.encode(1, 8, 0, [15, 0, 0, 0], [0, 0, 0, 0])
+        state.apply(m.config_packet(keys, [(m.string8("a"), m.string8("ba"), 1, 0)]))
+        self.assertEqual((state.sum_min[0], state.sum_max[0]), (0x61, 0x6162))
+        self.assertEqual(state.accepted(0, m.normalize(15, m.string8("c")), 0), True)
+        self.assertEqual(state.accepted(0, m.normalize(15, m.string8("az")), 0), False)
+
+
 class Hash(unittest.TestCase):
     def test_reference(self):
         # check values from a second, independent coding of the half rounds
