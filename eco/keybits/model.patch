--- a/model/mrtf_model.py
+++ b/model/mrtf_model.py
@@ -108,12 +108,18 @@
 
 # key settings
 
+def bits_per_key(field):
+    """k of the bits_per_key field of KEYS: 1 to 8 as they are, 0 as 4 and above 8 as 8."""
+    if field == 0:
+        return 4
+    return min(field, 8)
+
+
 class Keys:
     def __init__(self, word=KEYS_RESET):
         self.word = word & 0xFFFFFFFF
         self.count = (word & 3) + 1
-        k = (word >> 2) & 0xF
-        self.k = min(max(k, 4), 8)
+        self.k = bits_per_key((word >> 2) & 0xF)
         self.null_aware = (word >> 6) & 1
         self.types = [(word >> (8 + 4 * j)) & 0xF for j in range(4)]
         self.map = [(word >> (24 + 2 * j)) & 3 for j in range(4)]
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -130,6 +130,64 @@
         self.assertEqual(len(set(m.bit_positions(0xFE770000, 8))), 8)
 
 
+class BitsPerKey(unittest.TestCase):
+    FIELD_K = [4, 1, 2, 3, 4, 5, 6, 7, 8, 8, 8, 8, 8, 8, 8, 8]
+
+    def test_every_field(self):
+        for field, k in enumerate(self.FIELD_K):
+            word = m.Keys.encode(3, field, 1, [7, 2, 14, 0], [1, 0, 3, 0])
+            keys = m.Keys(word)
+            self.assertEqual((keys.k, m.bits_per_key(field)), (k, k), "field %d" % field)
+            self.assertEqual((word >> 2) & 0xF, field)
+            # the field reaches no other setting
+            self.assertEqual((keys.count, keys.null_aware, keys.types, keys.map),
+                             (3, 1, [7, 2, 14, 0], [1, 0, 3, 0]))
+
+    def test_positions(self):
+        self.assertEqual(m.bit_positions(0x12340000, 1), [0x34])
+        self.assertEqual(m.bit_positions(0x12340000, 3), [0x34, 0x47, 0x5A])
+
+    def test_probe(self):
+        # a block that holds only the first n positions of the key passes it for k up to n
+        row = ([0, 0x0123456789ABCDEF, 0, 0], [0] * 4)
+        h = m.key_hash(0x0123456789ABCDEF, 0, 0, 0)
+        for n in range(9):
+            block = sum(1 << p for p in m.bit_positions(h, n))
+            for field, k in enumerate(self.FIELD_K):
+                state = m.Filter()
+                keys = m.Keys.encode(1, field, 0, [7, 0, 0, 0], [1, 0, 0, 0])
+                state.apply(m.config_packet(keys, [(0, m.MASK64, 1, 0)]))
+                state.apply(m.load_packet(m.block_index(h), [block]))
+                state.apply(m.enable_packet())
+                self.assertEqual(state.row_pass(*row), int(n >= k), "%d positions, field %d" % (n, field))
+
+    def test_build(self):
+        rows = [([0, v, 0, 0], [0] * 4) for v in range(1, 40)]
+        for field, k in enumerate(self.FIELD_K):
+            keys = m.Keys.encode(1, field, 0, [7, 0, 0, 0], [1, 0, 0, 0])
+            blocks = m.build_filter(keys, rows)
+            state = m.Filter()
+            state.apply(m.config_packet(keys, [(0, m.MASK64, 1, 0)]))
+            state.apply(m.load_packet(0, [blocks.get(i, 0) for i in range(m.BLOCKS)]))
+            state.apply(m.enable_packet())
+            self.assertEqual([state.row_pass(*row) for row in rows], [1] * len(rows))
+            for values, nulls in rows:
+                _, mask = state.build_bits(values, nulls)
+                self.assertEqual(bin(mask).count("1"), k)
+
+    def test_pages(self):
+        # page pruning does not read k
+        decisions = set()
+        for field in range(16):
+            state = m.Filter()
+            keys = m.Keys.encode(1, field, 0, [2, 0, 0, 0], [0, 0, 0, 0])
+            state.apply(m.config_packet(keys, [(-10, 10, 1, 0)]))
+            state.apply(m.enable_packet())
+            decisions.add(tuple(state.apply(m.stats_packet([page])) for page in
+                                [(-3, 3, 5, 0), (11, 20, 5, 0), (-20, -11, 5, 0), (-3, 3, 5, 5)]))
+        self.assertEqual(decisions, {(0, 1, 1, 1)})
+
+
 class Packets(unittest.TestCase):
     def test_keys_reset(self):
         keys = m.Keys()
@@ -138,7 +196,7 @@
         self.assertEqual(keys.types, [14, 14, 14, 14])
         self.assertEqual(keys.map, [0, 1, 2, 3])
         self.assertEqual(m.Keys.encode(4, 8, 0, [14] * 4, [0, 1, 2, 3]), m.KEYS_RESET)
-        self.assertEqual(m.Keys(m.Keys.encode(1, 2, 0, [0] * 4, [0] * 4)).k, 4)
+        self.assertEqual(m.Keys(m.Keys.encode(1, 2, 0, [0] * 4, [0] * 4)).k, 2)
         self.assertEqual(m.Keys(m.Keys.encode(1, 15, 0, [0] * 4, [0] * 4)).k, 8)
 
     def test_filter(self):
