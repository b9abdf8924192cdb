--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1280,6 +1280,99 @@
     return case
 
 
+# bits per key below 4 (release 1.4)
+
+def run_low_bits(seed):
+    """Filters that the builder makes at k = 1, 2 and 3, and with the field at 0 and above 8.
+
+    The blocks hold nothing but the bits of the build rows, so a copy of a build row fails where the
+    probe tests more positions than the builder set.
+    """
+    case = Case("low_bits", seed)
+    rng = case.rng
+    plans = [
+        (1, 1, 0, [7, 0, 0, 0], [1, 0, 0, 0], 0.0),
+        (2, 2, 0, [2, 13, 0, 0], [0, 3, 0, 0], 0.0),
+        (3, 3, 1, [6, 12, 14, 0], [2, 1, 0, 0], 0.1),
+        (4, 2, 0, [3, 8, 15, 11], [0, 1, 2, 3], 0.0),
+        (2, 1, 1, [1, 14, 0, 0], [3, 3, 0, 0], 0.2),
+        (1, 3, 0, [10, 0, 0, 0], [2, 0, 0, 0], 0.0),
+        (2, 0, 0, [4, 9, 0, 0], [1, 2, 0, 0], 0.0),
+        (3, 12, 0, [5, 13, 7, 0], [0, 1, 3, 0], 0.0),
+    ]
+    for n, (count, field, null_aware, types, port_map, null_rate) in enumerate(plans):
+        design = Design(rng, count, field, null_aware, types, port_map, first=64 * n, nblocks=64, nbuild=320,
+                        null_rate=null_rate, full=0.0, half=0.0, clip=0.2)
+        case.segment(setup=design.packets())
+        case.segment(conc=stats_run(case, design, case.state, 6),
+                     traffic=lambda c, s: lanes_of(c, s, design, [90], density=0.7, kinds=(0.5, 0.2, 0.3)))
+
+    # The last filter again with k from 1 to 3 and back to 8, with no new load. The builder set 8 bits a
+    # key, so every copy of a build row still passes, and the other rows pass or fail on how many of
+    # their first positions the blocks hold.
+    for field in (1, 2, 3, 8):
+        keys_word = m.Keys.encode(3, field, 0, [5, 13, 7, 0], [0, 1, 3, 0])
+        case.segment(setup=[m.config_packet(keys_word, design.summaries), m.enable_packet()])
+        case.segment(traffic=lambda c, s: lanes_of(c, s, design, [60], density=0.7, kinds=(0.3, 0.3, 0.4)))
+    return case
+
+
+def run_bits_sweep(seed):
+    """Every value of the bits_per_key field against keys whose blocks hold only their first n positions.
+
+    Each key has a block of its own, which holds positions 0 to n-1 of the key and no other bit, so the
+    key passes exactly when k is at most n. The first field is 2, where a key with two positions set
+    passes, and the next is 0, where a key needs four.
+    """
+    case = Case("bits_sweep", seed)
+    rng = case.rng
+    first = 320
+    probe = m.Filter()
+    probe.keys = m.Keys(m.Keys.encode(1, 8, 0, [7, 0, 0, 0], [1, 0, 0, 0]))
+
+    # find keys with blocks of their own in the 64 blocks loaded
+    keys_of = {0: 4, 1: 8, 2: 8, 3: 8, 4: 8, 5: 4, 6: 4, 7: 4, 8: 4}
+    blocks, rows, held = {}, [], []
+    for n, number in keys_of.items():
+        while number:
+            values = [rng.getrandbits(64) for _ in range(4)]
+            words, _ = probe.key_words(values, [0] * 4)
+            h = m.key_hash(*words)
+            index = m.block_index(h)
+            if (index - first) % m.BLOCKS >= 64 or index in blocks:
+                continue
+            blocks[index] = sum(1 << p for p in m.bit_positions(h, n))
+            rows.append((values, [0] * 4))
+            held.append(n)
+            number -= 1
+    load = m.load_packet(first, [blocks.get((first + i) % m.BLOCKS, 0) for i in range(64)])
+
+    # k of each field value, written out here rather than taken from the model
+    field_k = [4, 1, 2, 3, 4, 5, 6, 7, 8, 8, 8, 8, 8, 8, 8, 8]
+    fields = [2, 0, 3, 1]
+    fields += rng.sample([f for f in range(16) if f not in fields], 12)
+
+    def traffic(case, states):
+        lanes = []
+        for lane in range(LANES):
+            order = rows[:]
+            rng.shuffle(order)
+            source = iter(order)
+            mode = ("dense", "compact", "mixed")[lane % 3]
+            lanes.append(make_lane(rng, [len(order)], lambda: next(source), 1 << 1, mode, full_mask=True))
+        return lanes
+
+    for field in fields:
+        keys_word = m.Keys.encode(1, field, 0, [7, 0, 0, 0], [1, 0, 0, 0])
+        config = m.config_packet(keys_word, [(0, m.MASK64, 1, 0)])
+        case.segment(setup=[config, load, m.enable_packet()] if field == fields[0] else [config, m.enable_packet()])
+        k = field_k[field]
+        assert case.state.keys.k == k, "field %d: the model takes k = %d" % (field, case.state.keys.k)
+        assert [case.state.row_pass(*row) for row in rows] == [int(n >= k) for n in held]
+        case.segment(traffic=traffic)
+    return case
+
+
 RUNS = {
     "workload": (run_workload, 1),
     "stall": (run_backpressure, 2),
@@ -1295,6 +1388,8 @@
     "random": (run_random, 12),
     "strings": (run_strings, 13),
     "string_pages": (run_string_pages, 14),
+    "low_bits": (run_low_bits, 15),
+    "bits_sweep": (run_bits_sweep, 16),
 }
 
 
