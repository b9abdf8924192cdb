--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -2,6 +2,7 @@
 """Marialite-RTF testbench case generator"""
 
 import argparse
+import itertools
 import os
 import random
 import struct
@@ -759,7 +760,7 @@
         case.segment(traffic=lanes)
 
 
-def cut_configs(case, first):
+def cut_configs(case, first, code=14):
     """Configurations cut after the flags of position 1 and of position 2, each straight before an
     enable packet.
 
@@ -769,7 +770,7 @@
     flags beat writes its three registers.
     """
     rng = case.rng
-    keys_word = m.Keys.encode(4, 8, 0, [14] * 4, [0, 1, 2, 3])
+    keys_word = m.Keys.encode(4, 8, 0, [code] * 4, [0, 1, 2, 3])
     low, high = 1 << 62, 3 << 62
     before = m.config_packet(keys_word, [(low, m.MASK64, 1, 0)] * 4)
     after = m.config_packet(keys_word, [(high, m.MASK64, 1, 0)] * 4)
@@ -850,7 +851,7 @@
     return case
 
 
-def cut_summaries(case, first, offsets):
+def cut_summaries(case, first, offsets, keys_word=m.KEYS_RESET):
     """Resets that fall while a configuration packet writes the summary registers of the lanes.
 
     The packet sends the summaries that the lanes already hold, so every position keeps them
@@ -860,9 +861,10 @@
     """
     rng = case.rng
     low, high = 1 << 62, 3 << 62
-    config = m.config_packet(m.KEYS_RESET, [(low, high, 1, 0)] * 4)
+    config = m.config_packet(keys_word, [(low, high, 1, 0)] * 4)
     case.segment(setup=[config, m.load_packet(first, [(1 << 256) - 1] * 64), m.enable_packet()])
     probe = m.Filter()
+    probe.keys = m.Keys(keys_word)
 
     def row():
         while True:
@@ -974,6 +976,310 @@
     return case
 
 
+# STRING8 keys
+
+LETTERS = b"abcdefghijklmnopqrstuvwxyz"
+HIGH_BYTES = bytes([0x01, 0x20, 0x7E, 0x7F, 0x80, 0x81, 0xC3, 0xFE, 0xFF])
+WORDS = [b"", b"a", b"ab", b"abc", b"apple", b"apples", b"applesauce", b"b", b"ba", b"banana", b"z",
+         b"zebra", b"\xc3\xa9t\xc3\xa9", b"\x80", b"\xff" * 8, b"\x7f\xff\xff", b"abcdefgh", b"abcdefghij"]
+COUNT_VALUES = [0, 1, 2, 5, 0xFF, 0x100, 0x200, 0x10000, 0x1000000, 0x1000001, 0x7FFFFFFF, 0xFFFFFFFF]
+
+
+def random_text(rng, alphabet, longest=11):
+    return bytes(rng.choice(alphabet) for _ in range(rng.randrange(longest + 1)))
+
+
+def near_texts(text):
+    """Strings beside a bound in byte order: its prefixes, longer strings and each byte moved by one."""
+    text = text[:8]
+    near = {text[:n] for n in range(len(text))}
+    near |= {text + b"\x01", text + b"\xff", text + b"\x00\x01"}
+    for i, byte in enumerate(text):
+        for step in (-1, 1):
+            if 0 < byte + step < 256:
+                moved = text[:i] + bytes([byte + step])
+                near |= {moved, moved + text[i + 1:]}
+    return sorted(near)
+
+
+def build_summaries(keys, build):
+    """Summaries of a build side: port values of the minimum and maximum of each position, and flags."""
+    summaries = []
+    for j in range(keys.count):
+        port, code = keys.map[j], keys.types[j]
+        seen = sorted((m.normalize(code, values[port]), values[port]) for values, nulls in build if not nulls[port])
+        has_null = int(any(nulls[port] for _, nulls in build))
+        if seen:
+            summaries.append((seen[0][1], seen[-1][1], 1, has_null))
+        else:
+            summaries.append((0, 0, 0, has_null))
+    return summaries
+
+
+class Setting:
+    """Key settings, the build rows whose bits the filter holds, and the summaries sent for them."""
+
+    def __init__(self, count, k, null_aware, types, port_map, build, summaries=None, rows=None):
+        self.keys_word = m.Keys.encode(count, k, null_aware, types, port_map)
+        self.keys = m.Keys(self.keys_word)
+        self.build = build
+        self.summaries = summaries or build_summaries(self.keys, build)
+        self.rows = rows or build
+
+    def config(self):
+        return m.config_packet(self.keys_word, self.summaries)
+
+
+def shared_blocks(settings):
+    """All 512 blocks of one filter that holds the bits of every setting's build rows."""
+    bits = {}
+    for setting in settings:
+        for index, mask in m.build_filter(setting.keys_word, setting.build).items():
+            bits[index] = bits.get(index, 0) | mask
+    return [bits.get(index, 0) for index in range(m.BLOCKS)]
+
+
+def text_row(port_texts):
+    values = [0, 0, 0, 0]
+    for port, text in port_texts.items():
+        values[port] = m.string8(text)
+    return values, [0, 0, 0, 0]
+
+
+def text_range(rng, port, low, high, extra):
+    """One STRING8 position on a port with the summary low to high, and rows on both sides of each bound.
+
+    Every row but a few random strings is on the build side, so the range check alone decides it.
+    """
+    texts = sorted(set(near_texts(low) + near_texts(high) + [low, high] + extra))
+    build = [text_row({port: text}) for text in texts]
+    strangers = [text_row({port: random_text(rng, LETTERS + HIGH_BYTES)}) for _ in range(8)]
+    return Setting(1, 8, 0, [14, 0, 0, 0], [port, 0, 0, 0], build,
+                   summaries=[(m.string8(low), m.string8(high), 1, 0)], rows=build + strangers)
+
+
+def typed_value(rng, code, texts):
+    if code == 14:
+        return m.string8(rng.choice(texts)) if rng.random() < 0.85 else rng.getrandbits(64)
+    return rand_value(rng, code)
+
+
+def typed_setting(rng, count, k, null_aware, types, port_map, texts, nbuild=40, build_nulls=(0,) * 4,
+                  row_nulls=(0,) * 4, nrows=120):
+    """Build rows drawn by type, with their summaries, and rows that copy, change or miss them."""
+    keys = m.Keys(m.Keys.encode(count, k, null_aware, types, port_map))
+    port_type = {}
+    for j in range(keys.count):
+        port_type.setdefault(keys.map[j], keys.types[j])
+
+    def draw(null_rates):
+        values, nulls = [0, 0, 0, 0], [0, 0, 0, 0]
+        for port, code in port_type.items():
+            values[port] = typed_value(rng, code, texts)
+            if rng.random() < null_rates[port]:
+                nulls[port] = 1
+                values[port] |= 1 << rng.randrange(64)
+        return values, nulls
+
+    def junk(row):
+        values, nulls = row
+        return [with_junk(rng, values[p], port_type.get(p, 14)) for p in range(4)], list(nulls)
+
+    build = [draw(build_nulls) for _ in range(nbuild)]
+    rows = []
+    for _ in range(nrows):
+        pick = rng.random()
+        if pick < 0.5:
+            rows.append(junk(rng.choice(build)))
+        elif pick < 0.8:
+            values, nulls = junk(rng.choice(build))
+            port = rng.choice(sorted(port_type))
+            other, other_nulls = draw(row_nulls)
+            values[port], nulls[port] = other[port], other_nulls[port]
+            rows.append((values, nulls))
+        else:
+            rows.append(draw(row_nulls))
+    return Setting(count, k, null_aware, types, port_map, build, rows=rows)
+
+
+def page_bounds(rng, setting, texts):
+    """Page minimum and maximum candidates of each used position, as port values."""
+    bounds = []
+    for j in range(setting.keys.count):
+        code = setting.keys.types[j]
+        port = setting.keys.map[j]
+        low, high = setting.summaries[j][:2]
+        pool = [low, high] + [values[port] for values, nulls in setting.build if not nulls[port]]
+        if code == 14:
+            for bound in (low, high):
+                text = bound.to_bytes(8, "little").rstrip(b"\0")
+                pool += [m.string8(t) for t in near_texts(text)]
+            pool += [m.string8(t) for t in texts] + [0, m.MASK64]
+        else:
+            pool += [rand_value(rng, code) for _ in range(8)] + [0, m.MASK64, low - 1, high + 1]
+        bounds.append([v & m.MASK64 for v in pool])
+    return bounds
+
+
+def ordinary_counts(rng):
+    rows = rng.choice([0, 1, 10, 64, 1000]) if rng.random() < 0.1 else rng.choice([1, 10, 64, 1000])
+    pick = rng.random()
+    return rows, 0 if pick < 0.6 else (rows if pick < 0.8 else rng.randrange(rows + 1))
+
+
+def hazard_counts(rng):
+    rows = rng.choice(COUNT_VALUES)
+    nulls = rng.choice([v for v in COUNT_VALUES if v <= rows]) if rng.random() < 0.85 else rng.choice(COUNT_VALUES)
+    return rows, nulls
+
+
+def string_stats(rng, setting, bounds, count, counts=ordinary_counts):
+    packets = []
+    for _ in range(count):
+        body = []
+        for j in range(setting.keys.count):
+            code = setting.keys.types[j]
+            a, b = rng.choice(bounds[j]), rng.choice(bounds[j])
+            if m.normalize(code, a) > m.normalize(code, b):
+                a, b = b, a
+            body.append((a, b) + counts(rng))
+        packets.append(m.stats_packet(body))
+    return packets
+
+
+def reversed_counts(packet):
+    """The packet as a top would read it that reversed the bytes of its counts beats."""
+    beats = list(packet)
+    for n in range(3, len(beats), 3):
+        beats[n] = m.normalize(14, beats[n])
+    return beats
+
+
+def text_lanes(case, states, rows, length=40, mode="mixed", density=0.7, full_mask=False):
+    """Lanes that take the rows in turn from a shuffled list, so each row is seen in some lane."""
+    order = rows[:]
+    case.rng.shuffle(order)
+    source = itertools.cycle(order)
+    pick = case.picker(states, lambda: next(source))
+    used = states[0].keys.used_ports()
+    return [make_lane(case.rng, [length], pick, used, mode, density, full_mask=full_mask) for _ in range(LANES)]
+
+
+def run_strings(seed):
+    case = Case("strings", seed)
+    rng = case.rng
+    texts = WORDS + [random_text(rng, LETTERS) for _ in range(30)] + [random_text(rng, HIGH_BYTES) for _ in range(20)]
+    settings = [
+        text_range(rng, 0, b"ab", b"b", [b"", b"aa", b"abc", b"az", b"a\xff\xff", b"ba", b"c", b"\xff"]),
+        text_range(rng, 2, b"\x7f\xff", b"\x80\x01", [b"\x7f", b"\x80", b"\x81", b"\xff" * 8, b"\x01", b"\xfe\x80"]),
+        text_range(rng, 1, b"abcdefghXYZ", b"abcdefgiABC",
+                   [b"abcdefghAAAAAA", b"abcdefghZZ", b"abcdefgiZZZZ", b"abcdefgi\x01", b"abcdefgj"]),
+        text_range(rng, 3, b"", b"a", [b"\x00\x01", b"`\xff\xff", b"a\x00\x01", b"\x01"]),
+    ]
+
+    # two positions whose minimum equals their maximum, one of them eight bytes long
+    exact = {1: b"hello", 3: bytes(range(1, 9))}
+    rows = [text_row({1: text, 3: exact[3]}) for text in near_texts(exact[1]) + [exact[1]]]
+    rows += [text_row({1: exact[1], 3: text}) for text in near_texts(exact[3]) + [exact[3]]]
+    settings.append(Setting(2, 8, 0, [14, 14, 0, 0], [1, 3, 0, 0], rows,
+                            summaries=[(m.string8(exact[p]), m.string8(exact[p]), 1, 0) for p in (1, 3)]))
+
+    # composite keys of strings beside integers, dates and floats
+    settings.append(typed_setting(rng, 4, 8, 0, [14, 2, 8, 13], [2, 0, 1, 3], texts))
+    settings.append(typed_setting(rng, 4, 6, 0, [12, 14, 7, 14], [0, 1, 2, 3], texts))
+    settings.append(typed_setting(rng, 3, 5, 0, [14, 3, 14, 0], [0, 1, 0, 0], texts))
+
+    # null string keys with and without a null-aware join, and a string position without nulls
+    nulls = typed_setting(rng, 2, 8, 1, [14, 3, 0, 0], [1, 0, 0, 0], texts, build_nulls=(0.1, 0.3, 0, 0),
+                          row_nulls=(0.2, 0.5, 0, 0))
+    settings.append(nulls)
+    settings.append(Setting(2, 8, 0, [14, 3, 0, 0], [1, 0, 0, 0], nulls.build, rows=nulls.rows))
+    settings.append(typed_setting(rng, 2, 7, 1, [14, 3, 0, 0], [2, 0, 0, 0], texts, build_nulls=(0.3, 0, 0, 0),
+                                  row_nulls=(0.3, 0, 0.4, 0)))
+
+    blocks = shared_blocks(settings)
+    for n, setting in enumerate(settings):
+        setup = [setting.config(), m.load_packet(0, blocks), m.enable_packet()] if n == 0 else \
+            [setting.config(), m.enable_packet()]
+        case.segment(setup=setup)
+        stats = string_stats(rng, setting, page_bounds(rng, setting, texts), 10)
+        case.segment(conc=stats, traffic=lambda c, s: text_lanes(c, s, setting.rows))
+
+    # The cut configurations of the keys run chose their bounds and keys as raw values for code 14,
+    # which now reads them as strings. Repeat them on code 15.
+    cut_configs(case, 96, code=15)
+    return case
+
+
+def run_string_pages(seed):
+    case = Case("string_pages", seed)
+    rng = case.rng
+    texts = WORDS + [random_text(rng, LETTERS + HIGH_BYTES) for _ in range(30)]
+
+    # page pruning on two string positions, one of them without nulls on the build side
+    pages = typed_setting(rng, 2, 8, 1, [14, 14, 0, 0], [0, 2, 0, 0], texts, build_nulls=(0.2, 0, 0, 0),
+                          row_nulls=(0.2, 0.2, 0, 0), nrows=60)
+    plain = Setting(2, 8, 0, [14, 14, 0, 0], [0, 2, 0, 0], pages.build, rows=pages.rows)
+
+    # RAW64 beside STRING8 on one port, with raw bounds whose byte order matters
+    bounds = [b"a", b"b", b"az", b"ba", b"c", b"a\x01", b"\x01a", b"ab", b"bb"]
+    both = [text_row({1: text}) for text in sorted(set(bounds + near_texts(b"a") + near_texts(b"ba")))]
+    raw_string = Setting(2, 8, 0, [15, 14, 0, 0], [1, 1, 0, 0], both,
+                         summaries=[(m.string8(b"a"), m.string8(b"ba"), 1, 0)] * 2)
+    low, high = 0x1000, 0x10FF
+    values = [low - 1, low, low + 1, high - 1, high, high + 1, 0x1080, 0x0010 << 48, 0x10FF << 48,
+              m.normalize(14, low), m.normalize(14, high), m.MASK64, 0]
+    raw = Setting(1, 8, 0, [15, 0, 0, 0], [2, 0, 0, 0], [([0, 0, v, 0], [0] * 4) for v in values],
+                  summaries=[(low, high, 1, 0)])
+
+    # one column as STRING8 and then as RAW64, with the same raw summaries
+    column = [text_row({3: text}) for text in sorted(set(bounds + near_texts(b"a") + near_texts(b"ba")))]
+    column += [text_row({3: random_text(rng, LETTERS)}) for _ in range(10)]
+    string_column = Setting(1, 8, 0, [14, 0, 0, 0], [3, 0, 0, 0], column[:-10],
+                            summaries=[(m.string8(b"a"), m.string8(b"ba"), 1, 0)], rows=column)
+    raw_column = Setting(1, 8, 0, [15, 0, 0, 0], [3, 0, 0, 0], column[:-10],
+                         summaries=[(m.string8(b"a"), m.string8(b"ba"), 1, 0)], rows=column)
+
+    blocks = shared_blocks([pages, plain, raw_string, raw, string_column, raw_column])
+
+    # Counts whose bytes, reversed, flip the decision. The runs check that enough pages do, so that
+    # a top that normalized the counts beat as a STRING8 value fails the run.
+    for n, (setting, count) in enumerate(((pages, 60), (plain, 30))):
+        setup = [setting.config(), m.load_packet(0, blocks), m.enable_packet()] if n == 0 else \
+            [setting.config(), m.enable_packet()]
+        case.segment(setup=setup)
+        stats = string_stats(rng, setting, page_bounds(rng, setting, texts), count, hazard_counts)
+        flips = sum(case.state.apply(p) != case.state.apply(reversed_counts(p)) for p in stats)
+        assert flips >= count // 6, "only %d of %d pages change with reversed counts" % (flips, count)
+        case.segment(conc=stats, traffic=lambda c, s: text_lanes(c, s, setting.rows, length=24))
+
+    for setting in (raw_string, raw, string_column):
+        case.segment(setup=[setting.config(), m.enable_packet()])
+        stats = string_stats(rng, setting, page_bounds(rng, setting, texts), 8)
+        case.segment(conc=stats, traffic=lambda c, s: text_lanes(c, s, setting.rows))
+
+    # Configurations from code 14 to 15 and back while every lane takes a row a cycle. Rows up to the
+    # configuration header are decided by the old filter, and every later row passes until the enable.
+    # Most rows pass the old filter, so that a row in flight that took the new type while the old
+    # filter was still valid fails where it should pass.
+    for delay, (old, new) in zip((40, 41, 43, 46), [(string_column, raw_column), (raw_column, string_column)] * 2):
+        passing = [row for row in column if case.state.row_pass(*row)]
+        rows = passing * 3 + column
+        before = string_stats(rng, old, page_bounds(rng, old, texts), 3)
+        after = string_stats(rng, new, page_bounds(rng, new, texts), 3)
+        case.segment(conc=before + [new.config()] + after, conc_delay=delay,
+                     traffic=lambda c, s: text_lanes(c, s, rows, length=100, mode="dense", full_mask=True))
+        enabled = string_stats(rng, new, page_bounds(rng, new, texts), 4)
+        case.segment(conc=[m.enable_packet()] + enabled, conc_delay=delay,
+                     traffic=lambda c, s: text_lanes(c, s, column, length=100, mode="dense", full_mask=True))
+
+    # The resets into a configuration packet of the reset run use the reset key settings, whose code
+    # 14 now reads their raw bounds as strings, so that every row fails whatever the reset cut off.
+    # Repeat them on code 15.
+    cut_summaries(case, 256, range(3, 25), m.Keys.encode(4, 8, 0, [15] * 4, [0, 1, 2, 3]))
+    return case
+
+
 RUNS = {
     "workload": (run_workload, 1),
     "stall": (run_backpressure, 2),
@@ -987,6 +1293,8 @@
     "valid": (run_valid, 10),
     "empty": (run_empty, 11),
     "random": (run_random, 12),
+    "strings": (run_strings, 13),
+    "string_pages": (run_string_pages, 14),
 }
 
 
