#!/usr/bin/env python3
"""Marialite-RTF testbench case generator"""

import argparse
import os
import random
import struct

import mrtf_model as m

LANES = 8
SEG_WORDS = 32
LSEG_WORDS = 8
SETTLE = 30

# segment table fields, in the order the testbench reads them
F_SETUP_START, F_SETUP_COUNT, F_CONC_START, F_CONC_COUNT, F_CONC_DELAY = range(5)
F_SKIP_START, F_SKIP_COUNT, F_USED, F_RESET_AT, F_RESET_LEN = range(5, 10)
F_COL_GAP, F_SEL_GAP, F_PST_GAP, F_RES_STALL, F_SKIP_STALL = range(10, 15)
F_SEL_DELAY, F_FLAGS, F_WIN_START, F_WIN_LEN, F_LOAD_FIRST, F_LOAD_LAST = range(15, 21)
F_SETTLE, F_RATE_MIN = 21, 22

FLAG_WINDOW = 1
FLAG_LOAD_RATE = 2
FLAG_GROUP0_RATE = 4

NARROW = {0: 8, 1: 16, 2: 32, 4: 8, 5: 16, 6: 32, 8: 32, 9: 32, 12: 32}

F32_SPECIAL = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001,
               0x7F800001, 0x00000001, 0x80000001, 0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF]
F64_SPECIAL = [0x0, 0x8000000000000000, 0x7FF0000000000000, 0xFFF0000000000000,
               0x7FF8000000000000, 0xFFF0000000000001, 0x7FF0000000000001, 0x1, 0x8000000000000001,
               0x3FF0000000000000, 0xBFF0000000000000, 0x7FEFFFFFFFFFFFFF, 0xFFEFFFFFFFFFFFFF]


def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def f64(x):
    return struct.unpack("<Q", struct.pack("<d", x))[0]


def rand_value(rng, code):
    """Raw 64-bit port value of a type, with junk above a narrow type's bits."""
    junk = rng.getrandbits(64)
    width = NARROW.get(code, 64)
    low = (1 << width) - 1
    pick = rng.random()
    if code in (12, 13):
        if pick < 0.25:
            v = rng.choice(F32_SPECIAL if code == 12 else F64_SPECIAL)
        elif pick < 0.7:
            x = rng.uniform(-100.0, 100.0)
            v = f32(x) if code == 12 else f64(x)
        else:
            x = rng.uniform(-1e6, 1e6) * (10.0 ** rng.randint(-30, 30))
            v = f32(x) if code == 12 else f64(x)
    elif code in (14, 15) or pick < 0.3:
        v = rng.getrandbits(width)
    elif pick < 0.8:
        v = rng.randint(-60, 60) & low
    else:
        v = rng.choice([0, 1, low, low >> 1, (low >> 1) + 1, low - 1])
    return ((junk & ~low) | (v & low)) & m.MASK64


def with_junk(rng, value, code):
    width = NARROW.get(code, 64)
    low = (1 << width) - 1
    return ((rng.getrandbits(64) & ~low) | (value & low)) & m.MASK64


class Design:
    """A build side: key settings, build rows, summaries and the blocks of one filter."""

    def __init__(self, rng, count, k, null_aware, types, port_map, first=0, nblocks=32,
                 nbuild=40, null_rate=0.0, full=0.25, half=0.1, clip=0.3, port_nulls=None, pool=None):
        self.rng = rng
        self.pool = pool
        self.keys_word = m.Keys.encode(count, k, null_aware, types, port_map)
        self.keys = m.Keys(self.keys_word)
        self.first = first
        self.nblocks = nblocks
        self.null_rate = null_rate
        self.port_nulls = port_nulls
        self.range = {(first + n) % m.BLOCKS for n in range(nblocks)}
        self.used = [p for p in range(4) if self.keys.used_ports() >> p & 1]
        self.port_type = {}
        for j in range(self.keys.count):
            self.port_type.setdefault(self.keys.map[j], self.keys.types[j])
        probe = m.Filter()
        probe.keys = self.keys
        self.build = []
        while len(self.build) < nbuild:
            row = self.random_row()
            index, _ = probe.build_bits(*row)
            if index in self.range:
                self.build.append(row)
        bits = m.build_filter(self.keys_word, self.build)
        self.blocks = []
        for n in range(nblocks):
            index = (first + n) % m.BLOCKS
            block = bits.get(index, 0)
            pick = rng.random()
            if pick < full:
                block = (1 << 256) - 1
            elif pick < full + half:
                block |= rng.getrandbits(256) & rng.getrandbits(256) | rng.getrandbits(256)
            self.blocks.append(block)
        self.summaries = []
        for j in range(self.keys.count):
            port = self.keys.map[j]
            code = self.keys.types[j]
            seen = sorted((m.normalize(code, v[port]), v[port]) for v, nl in self.build if not nl[port])
            has_null = int(any(nl[port] for v, nl in self.build))
            if not seen:
                self.summaries.append((rng.getrandbits(64), rng.getrandbits(64), 0, has_null))
                continue
            low, high = seen[0][1], seen[-1][1]
            if rng.random() < clip and len(seen) > 4:
                low = seen[len(seen) // 5][1]
                high = seen[(4 * len(seen)) // 5][1]
            self.summaries.append((with_junk(rng, low, code), with_junk(rng, high, code), 1, has_null))

    def null_chance(self, port):
        if self.port_nulls is not None:
            return self.port_nulls[port]
        return self.null_rate

    def random_row(self):
        values = [0, 0, 0, 0]
        nulls = [0, 0, 0, 0]
        for p in range(4):
            code = self.port_type.get(p, 14)
            if self.pool:
                values[p] = with_junk(self.rng, self.rng.choice(self.pool), code)
            else:
                values[p] = rand_value(self.rng, code)
            if p in self.port_type and self.rng.random() < self.null_chance(p):
                nulls[p] = 1
                if self.rng.random() < 0.8:
                    values[p] |= 1 << self.rng.randrange(64)
        return values, nulls

    def copy_row(self):
        values, nulls = self.rng.choice(self.build)
        values = list(values)
        for p in range(4):
            values[p] = with_junk(self.rng, values[p], self.port_type.get(p, 14))
        return values, list(nulls)

    def near_row(self):
        values, nulls = self.copy_row()
        if self.used:
            p = self.rng.choice(self.used)
            values[p] = rand_value(self.rng, self.port_type[p])
            nulls[p] = 0
        return values, nulls

    def row(self, kinds=(0.45, 0.3, 0.25)):
        pick = self.rng.random()
        if pick < kinds[0]:
            return self.copy_row()
        if pick < kinds[0] + kinds[1]:
            return self.near_row()
        return self.random_row()

    def packets(self):
        return [m.config_packet(self.keys_word, self.summaries),
                m.load_packet(self.first, self.blocks), m.enable_packet()]

    def stats(self, state, zero_rows=0.05, short=0.05, extra=0.05):
        """A statistics packet with page ranges drawn around the summaries."""
        keys = state.keys
        rng = self.rng
        rows = 0 if rng.random() < zero_rows else rng.choice([1, 7, 64, 1000, rng.randrange(1, 1 << 20)])
        positions = []
        for j in range(keys.count):
            code = keys.types[j]
            port = keys.map[j]
            pool = [rand_value(rng, code) for _ in range(3)]
            pool += [v[port] for v, nl in rng.sample(self.build, min(3, len(self.build))) if not nl[port]]
            if j < len(self.summaries):
                pool += [self.summaries[j][0], self.summaries[j][1]]
            if code == 12:
                pool += [0x80000000, 0, 0x7FC00000, f32(-1.0), f32(1.0)]
            elif code == 13:
                pool += [0x8000000000000000, 0, 0x7FF8000000000000, f64(-1.0), f64(1.0)]
            else:
                pool += [0, m.MASK64, 1]
            a, b = rng.choice(pool), rng.choice(pool)
            if m.normalize(code, a) > m.normalize(code, b):
                a, b = b, a
            pick = rng.random()
            nulls = 0 if pick < 0.5 else (rows if pick < 0.7 else rng.randrange(rows + 1))
            positions.append((with_junk(rng, a, code), with_junk(rng, b, code), rows, nulls))
        beats = m.stats_packet(positions)
        pick = rng.random()
        if pick < short and len(beats) > 1:
            beats = beats[:rng.randrange(1, len(beats))]
        elif pick < short + extra:
            beats += [rng.getrandbits(64) for _ in range(rng.randint(1, 3))]
        return beats


def other_packet(rng):
    kind = rng.choice([0, 5, 6, 7, 8, 11, 15])
    return [(kind << 60) | rng.getrandbits(60)] + [rng.getrandbits(64) for _ in range(rng.randint(0, 3))]


class Lane:
    def __init__(self):
        self.groups = []
        self.rows = []


def make_lane(rng, pages, row_fn, used, mode="mixed", density=0.5, empty=0.0, full_mask=False):
    """Groups and rows of one lane for pages of the given lengths in row positions."""
    lane = Lane()
    for length in pages:
        first = 1
        while length > 0:
            count = min(64, length)
            length -= count
            if full_mask:
                mask = (1 << count) - 1
            elif rng.random() < empty:
                mask = 0
            else:
                mask = sum(1 << i for i in range(count) if rng.random() < density)
            mask |= rng.getrandbits(64) & ~((1 << count) - 1) & m.MASK64
            dense = rng.getrandbits(4) & ~used
            for p in range(4):
                if used >> p & 1:
                    if mode == "dense" or (mode == "mixed" and rng.random() < 0.5):
                        dense |= 1 << p
            lane.groups.append((first, count & 63, dense, mask))
            first = 0
            for i in range(count):
                if mask >> i & 1:
                    lane.rows.append(row_fn())
    return lane


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.state = m.Filter()
        self.sel, self.col, self.res, self.pst, self.skip = [], [], [], [], []
        self.segs, self.lsegs = [], []
        self.rows_total = 0

    def _packets(self, packets):
        start = len(self.pst)
        spans = []
        for beats in packets:
            first = len(self.pst)
            for n, beat in enumerate(beats):
                self.pst.append(((n == len(beats) - 1) << 64) | beat)
            spans.append((first, len(self.pst) - 1))
        return start, len(self.pst) - start, spans

    def _apply(self, packets):
        for beats in packets:
            decision = self.state.apply(beats)
            if m.packet_type(beats) == m.PKT_STATS:
                self.skip.append(decision)

    def picker(self, states, source):
        """Row source that only gives rows every state can decide."""
        def pick():
            for _ in range(5000):
                row = source()
                try:
                    for state in states:
                        state.row_pass(*row)
                except ValueError:
                    continue
                return row
            raise RuntimeError("no decidable row found")
        return pick

    def segment(self, setup=(), conc=(), traffic=None, conc_delay=0, reset_at=0, reset_len=4,
                forget="conc", col_gap=0, sel_gap=0, pst_gap=0, res_stall=0, skip_stall=0,
                sel_delay=0, flags=0, window=(0, 0), rate_min=0, settle=SETTLE):
        setup, conc = list(setup), list(conc)
        fields = [0] * SEG_WORDS
        skip_start = len(self.skip)
        fields[F_SETUP_START], fields[F_SETUP_COUNT], _ = self._packets(setup)
        self._apply(setup)
        before = self.state.copy()
        fields[F_CONC_START], fields[F_CONC_COUNT], spans = self._packets(conc)
        # Rows between the first and the last packet that changes the filter may see either end
        # state, so a run that sends several must keep every state in between equal to one of them.
        changing = [n for n, beats in enumerate(conc) if m.changes_state(beats)]
        self._apply(conc)
        after = self.state.copy()
        ref = (spans[changing[0]][0], spans[changing[-1]][1]) if changing else None
        used = before.keys.used_ports()
        assert after.keys.used_ports() == used
        states = [before, after] if ref else [before]
        lanes = traffic(self, states) if traffic else [None] * LANES
        for lane in lanes:
            self._lane(lane, used, before, after, ref)
        fields[F_CONC_DELAY] = conc_delay
        fields[F_SKIP_START] = skip_start
        fields[F_SKIP_COUNT] = len(self.skip) - skip_start
        fields[F_USED] = used
        fields[F_RESET_AT] = reset_at
        fields[F_RESET_LEN] = reset_len
        fields[F_COL_GAP], fields[F_SEL_GAP], fields[F_PST_GAP] = col_gap, sel_gap, pst_gap
        fields[F_RES_STALL], fields[F_SKIP_STALL] = res_stall, skip_stall
        fields[F_SEL_DELAY] = sel_delay
        fields[F_FLAGS] = flags
        fields[F_WIN_START], fields[F_WIN_LEN] = window
        fields[F_RATE_MIN] = rate_min
        if ref:
            fields[F_LOAD_FIRST], fields[F_LOAD_LAST] = ref
        fields[F_SETTLE] = settle
        self.segs.append(fields)
        if reset_at:
            for beats in (setup + conc if forget == "all" else conc):
                if m.changes_state(beats):
                    self.state.forget(beats)
            self.state.reset()
        return before, after

    def _lane(self, lane, used, before, after, ref):
        words = [len(self.sel), 0, len(self.res), 0, len(self.col), 0, 0, 0]
        if lane is not None:
            for first, rows, dense, mask in lane.groups:
                self.sel.append((first << 74) | (rows << 68) | (dense << 64) | mask)
            offsets = m.page_offsets([(f, r, k) for f, r, d, k in lane.groups])
            assert len(offsets) == len(lane.rows)
            for (values, nulls), offset in zip(lane.rows, offsets):
                for p in range(4):
                    if used >> p & 1:
                        self.col.append((nulls[p] << 64) | values[p])
                old = before.row_pass(values, nulls)
                new = after.row_pass(values, nulls)
                entry = (new << 28) | (old << 29) | offset
                if ref and old != new:
                    entry |= (1 << 30) | (ref[0] << 32) | (ref[1] << 48)
                self.res.append(entry)
            words[1] = len(lane.groups)
            words[3] = len(lane.rows)
            self.rows_total += len(lane.rows)
        self.lsegs.append(words)

    def write(self, root, command):
        # memory sizes of the testbench
        assert len(self.segs) <= 64 and len(self.sel) <= 16384 and len(self.col) <= 65536
        assert len(self.res) <= 32768 and len(self.pst) <= 16384 and len(self.skip) <= 4096
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        header = "// generated by %s, do not edit\n" % command

        def dump(name, items, digits):
            with open(os.path.join(folder, name), "w") as out:
                out.write(header)
                for item in items or [0]:
                    out.write("%0*x\n" % (digits, item))

        dump("info.hex", [len(self.segs)], 8)
        dump("seg.hex", [w for seg in self.segs for w in seg], 8)
        dump("lseg.hex", [w for lseg in self.lsegs for w in lseg], 8)
        dump("sel.hex", self.sel, 19)
        dump("col.hex", self.col, 17)
        dump("res.hex", self.res, 16)
        dump("pst.hex", self.pst, 17)
        dump("skip.hex", self.skip, 1)
        print("%-10s %3d segments %6d rows %6d packet beats %5d pages" % (
            self.name, len(self.segs), self.rows_total, len(self.pst), len(self.skip)))


# traffic helpers

def lanes_of(case, states, design, pages, modes=("mixed",) * LANES, density=0.5, empty=0.0,
             kinds=(0.45, 0.3, 0.25), full_mask=False):
    used = states[0].keys.used_ports()
    pick = case.picker(states, lambda: design.row(kinds))
    lanes = []
    for n in range(LANES):
        lane_pages = pages[n] if isinstance(pages[0], list) else pages
        lanes.append(make_lane(case.rng, lane_pages, pick, used, modes[n], density, empty, full_mask))
    return lanes


def open_lanes(case, states, pages, mode="mixed", density=0.5):
    """Traffic for a filter that is not valid: any key passes."""
    used = states[0].keys.used_ports()
    rng = case.rng

    def row():
        values = [rng.getrandbits(64) for _ in range(4)]
        nulls = [int(rng.random() < 0.1) for _ in range(4)]
        return values, nulls
    return [make_lane(rng, pages, row, used, mode, density) for _ in range(LANES)]


def stats_run(case, design, state, count, **kw):
    return [design.stats(state, **kw) for _ in range(count)]


def open_stats(rng, count, positions=4):
    packets = []
    for _ in range(count):
        body = [(rng.getrandbits(64), rng.getrandbits(64), rng.randrange(0, 100), rng.randrange(0, 3))
                for _ in range(positions)]
        packets.append(m.stats_packet(body))
    return packets


# runs

def run_workload(seed):
    case = Case("workload", seed)
    rng = case.rng
    design = Design(rng, 4, 8, 0, [3, 8, 13, 6], [0, 1, 2, 3], first=480, nblocks=64, nbuild=120,
                    null_rate=0.02)
    case.segment(setup=design.packets())
    stats = stats_run(case, design, case.state, 120)
    modes = ["dense", "dense", "mixed", "mixed", "mixed", "dense", "compact", "compact"]

    def traffic(case, states):
        used = states[0].keys.used_ports()
        pick = case.picker(states, design.row)
        return [make_lane(rng, [1216], pick, used, mode, density=0.97 if mode == "compact" else 0.55)
                for mode in modes]
    case.segment(conc=stats, traffic=traffic, flags=FLAG_WINDOW, window=(100, 1000), rate_min=990)
    return case


def run_backpressure(seed):
    case = Case("stall", seed)
    design = Design(case.rng, 2, 6, 1, [6, 1, 0, 0], [2, 0, 0, 0], first=100, nblocks=32,
                    null_rate=0.05)
    case.segment(setup=design.packets())
    for stall, gap, length in ((60, 20, 300), (90, 0, 160), (30, 50, 200)):
        stats = stats_run(case, design, case.state, 30)
        case.segment(conc=stats, traffic=lambda c, s: lanes_of(c, s, design, [length - 37, 37]),
                     col_gap=gap, sel_gap=gap, pst_gap=gap, res_stall=stall, skip_stall=stall)
    # short pages against a result port that is mostly stalled
    pages = [[case.rng.randint(1, 5) for _ in range(40)] for _ in range(LANES)]
    case.segment(traffic=lambda c, s: lanes_of(c, s, design, pages, density=0.8), res_stall=85)
    # short pages against slow columns, so the selection skid buffers fill
    pages = [[case.rng.randint(1, 5) for _ in range(40)] for _ in range(LANES)]
    case.segment(traffic=lambda c, s: lanes_of(c, s, design, pages, density=0.7), col_gap=60, res_stall=50)
    return case


def run_loads(seed):
    case = Case("loads", seed)
    rng = case.rng
    design = Design(rng, 2, 8, 0, [2, 7, 0, 0], [1, 3, 0, 0], first=0, nblocks=40, nbuild=60)
    other = Design(rng, 2, 8, 0, [2, 7, 0, 0], [1, 3, 0, 0], first=256, nblocks=40, nbuild=60)
    case.segment(setup=design.packets()[:2] + [other.packets()[1], m.enable_packet()])
    # reload of identical blocks and fresh blocks no row reads yet
    reload = m.load_packet(16, design.blocks[16:40] + [rng.getrandbits(256) for _ in range(24)])

    def mixed(case, states):
        rows = lambda: design.row() if rng.random() < 0.5 else other.row()
        pick = case.picker(states, rows)
        used = states[0].keys.used_ports()
        return [make_lane(rng, [420], pick, used, "dense", density=0.8) for _ in range(LANES)]
    # Each block costs a lane at most one empty cycle, so rows keep three cycles in four. The
    # floor of 0.72 allows for the two beats of a skid buffer over the 64 cycles of a short load.
    case.segment(conc=[reload], traffic=mixed, conc_delay=60, flags=FLAG_LOAD_RATE, rate_min=720)

    # group 0 read every cycle while group 0 blocks change from empty to full
    empty = m.load_packet(0, [0] * 16)
    full = m.load_packet(0, [(1 << 256) - 1] * 16)

    def group0(case, states):
        used = states[0].keys.used_ports()
        def row():
            while True:
                values, nulls = design.copy_row() if rng.random() < 0.7 else design.random_row()
                probe = states[0]
                words, _ = probe.key_words(values, nulls)
                if m.block_index(m.key_hash(*words)) < 16:
                    return values, nulls
        pick = case.picker(states, row)
        return [make_lane(rng, [360], pick, used, "dense", full_mask=True) for _ in range(LANES)]
    case.segment(setup=[empty], conc=[full], traffic=group0, conc_delay=40, flags=FLAG_GROUP0_RATE,
                 rate_min=720)

    # enable right behind a group-0 load: a row that saw the enable before the last block
    # was written would read an empty block and fail
    def group0_pass(case, states):
        used = states[0].keys.used_ports()
        def row():
            while True:
                values, nulls = design.copy_row()
                words, _ = states[1].key_words(values, nulls)
                if m.block_index(m.key_hash(*words)) < 16 and states[1].row_pass(values, nulls):
                    return values, nulls
        return [make_lane(rng, [260], row, used, "dense", full_mask=True) for _ in range(LANES)]
    config = design.packets()[0]
    case.segment(setup=[config, empty], conc=[full, m.enable_packet()], traffic=group0_pass, conc_delay=30)

    # Every row hits the last block of the load, which waits behind the rows when the enable
    # arrives. A lane that took the enable before writing it would fail rows that see the filter
    # valid over the empty block.
    late = Design(rng, 2, 8, 0, [2, 7, 0, 0], [1, 3, 0, 0], first=15, nblocks=1, nbuild=24, clip=0.0)

    def late_rows(case, states):
        used = states[0].keys.used_ports()
        return [make_lane(rng, [200], late.copy_row, used, "dense", full_mask=True) for _ in range(LANES)]
    short = m.load_packet(14, [(1 << 256) - 1] * 2)
    case.segment(setup=[late.packets()[0], empty], conc=[short, m.enable_packet()], traffic=late_rows,
                 conc_delay=30)
    case.segment(setup=[late.packets()[0], empty], conc=[full, m.enable_packet()], traffic=late_rows,
                 conc_delay=30, pst_gap=60)

    # A configuration packet right behind the enable clears it while the lanes still hold the
    # last blocks of the load. The last block is left empty, so a lane that set the filter valid
    # afterwards would fail the rows from then on.
    most = m.load_packet(0, [(1 << 256) - 1] * 15)
    case.segment(setup=[late.packets()[0], empty], conc=[most, m.enable_packet(), late.packets()[0]],
                 traffic=late_rows, conc_delay=30)
    return case


def run_pages(seed):
    case = Case("pages", seed)
    rng = case.rng
    design = Design(rng, 2, 8, 0, [3, 4, 0, 0], [1, 3, 0, 0], first=200, nblocks=32)
    case.segment(setup=design.packets())
    sizes = [1, 63, 64, 65, 100, 128, 1, 3, 200]

    def traffic(case, states):
        lanes = []
        for n in range(LANES):
            pages = sizes[n:] + sizes[:n]
            mode = ["mixed", "compact", "dense", "mixed"][n % 4]
            lanes.append(make_lane(rng, pages, case.picker(states, design.row), states[0].keys.used_ports(),
                                   mode, density=0.4, empty=0.2))
        return lanes
    case.segment(conc=stats_run(case, design, case.state, 20), traffic=traffic)
    case.segment(traffic=traffic, col_gap=30, sel_gap=30)

    # pages longer than 65,536 positions: mostly empty compacted groups, rows around the wrap
    def long_pages(case, states):
        used = states[0].keys.used_ports()
        pick = case.picker(states, design.row)
        lanes = []
        for n in range(LANES):
            lane = Lane()
            groups = 1026 if n < 2 else 4
            for g in range(groups):
                mask = 0
                if g in (0, 1022, 1023, 1024, 1025) or (n >= 2 and g == 3):
                    mask = rng.getrandbits(64) & rng.getrandbits(64) | 1 << 63 | 1
                elif rng.random() < 0.01:
                    mask = 1 << rng.randrange(64)
                lane.groups.append((int(g == 0), 0, rng.getrandbits(4) & ~used, mask))
                lane.rows += [pick() for i in range(64) if mask >> i & 1]
            lane.groups.append((1, 5, used, 0b10110))
            lane.rows += [pick() for _ in range(3)]
            lanes.append(lane)
        return lanes
    case.segment(traffic=long_pages)
    return case


def cut_counts(design, count):
    """Pairs of packets: the first ruled out by position j's counts, the second cut before them."""
    packets = []
    for j in range(count):
        body = [(low, high, 10, 0) for low, high, _, _ in design.summaries]
        packets.append(m.stats_packet(body[:j] + [(body[j][0], body[j][1], 0, 0)] + body[j + 1:]))
        packets.append(m.stats_packet(body)[:3 * j + 3])
        packets.append(m.stats_packet(body))
    return packets


def run_pruning(seed):
    case = Case("prune", seed)
    rng = case.rng
    plans = [
        (4, 5, 1, [2, 8, 9, 10], [0, 1, 2, 3], 0.1),
        (4, 8, 0, [12, 13, 0, 1], [3, 2, 1, 0], 0.1),
        (2, 7, 1, [13, 11, 0, 0], [1, 0, 0, 0], 0.3),
        (3, 4, 1, [12, 3, 8, 0], [2, 2, 0, 0], 0.0),
    ]
    for n, (count, k, null_aware, types, port_map, null_rate) in enumerate(plans):
        design = Design(rng, count, k, null_aware, types, port_map, first=64 * n, nblocks=16,
                        nbuild=30, null_rate=null_rate)
        config, load, enable = design.packets()
        case.segment(setup=[config])
        case.segment(setup=stats_run(case, design, case.state, 8) + [other_packet(rng), load, enable])
        packets = []
        for i in range(60):
            packets.append(design.stats(case.state, zero_rows=0.08, short=0.08, extra=0.08))
            if i % 15 == 7:
                packets.append(other_packet(rng))
        case.segment(setup=packets + cut_counts(design, count))
        case.segment(conc=stats_run(case, design, case.state, 10),
                     traffic=lambda c, s: lanes_of(c, s, design, [60]))
    # all-null pages and zero row counts against a null-aware filter
    design = Design(rng, 2, 8, 1, [13, 2, 0, 0], [0, 1, 0, 0], first=300, nblocks=8, nbuild=20,
                    null_rate=0.3)
    case.segment(setup=design.packets())
    packets = []
    for rows, nulls in ((0, 0), (10, 10), (10, 0), (5, 5), (0, 0), (1, 1)):
        body = [(s[0], s[1], rows, nulls) for s in design.summaries]
        packets.append(m.stats_packet(body))
    neg_zero = [(0x8000000000000000, 0x8000000000000000, 4, 0), (design.summaries[1][0], design.summaries[1][0], 4, 0)]
    packets.append(m.stats_packet(neg_zero))
    nan = [(0x7FF8000000000001, 0xFFF8000000000000, 4, 0), (design.summaries[1][0], design.summaries[1][1], 4, 0)]
    packets.append(m.stats_packet(nan))
    case.segment(setup=packets)
    return case


def run_nulls(seed):
    case = Case("nulls", seed)
    rng = case.rng
    plans = [
        (3, 8, 1, [2, 14, 12, 0], [0, 1, 2, 0], [0.2, 0.2, 0.0, 0.0]),
        (3, 8, 0, [2, 14, 12, 0], [0, 1, 2, 0], [0.2, 0.2, 0.2, 0.0]),
        (2, 6, 1, [5, 13, 0, 0], [3, 0, 0, 0], [0.0, 0.0, 0.0, 0.5]),
        (4, 8, 1, [15, 3, 6, 8], [1, 1, 2, 3], [0.0, 0.3, 0.0, 0.0]),
    ]
    for n, (count, k, null_aware, types, port_map, port_nulls) in enumerate(plans):
        design = Design(rng, count, k, null_aware, types, port_map, first=128 * n + 5, nblocks=20,
                        nbuild=40, port_nulls=port_nulls, full=0.4)
        # probe rows carry more nulls than the build side
        design.port_nulls = [max(x, 0.25) for x in port_nulls]
        case.segment(setup=design.packets())
        case.segment(conc=stats_run(case, design, case.state, 15),
                     traffic=lambda c, s: lanes_of(c, s, design, [150], density=0.6))
    distinct_flags(case, 448)
    return case


def distinct_flags(case, first):
    """Four key positions, each with summary flags unlike those of the last other position written.

    The ranges take every value and the blocks are full, so rows pass or fail on the flags alone.
    """
    rng = case.rng
    keys_word = m.Keys.encode(4, 8, 1, [14] * 4, [0, 1, 2, 3])
    flags = [(1, 0), (1, 0), (0, 1), (1, 1)]
    summaries = [(0, m.MASK64, has_value, has_null) for has_value, has_null in flags]
    case.segment(setup=[m.config_packet(keys_word, summaries), m.load_packet(first, [(1 << 256) - 1] * 64),
                        m.enable_packet()])
    null_rates = [0.3, 0.3, 0.8, 0.3]

    def row():
        values = [rng.getrandbits(64) for _ in range(4)]
        return values, [int(rng.random() < rate) for rate in null_rates]

    stats = []
    for _ in range(12):
        body = []
        for _ in range(4):
            rows = rng.choice([0, 10, 10, 10])
            body.append((rng.getrandbits(64), m.MASK64, rows, rng.choice([0, rows // 2, rows])))
        stats.append(m.stats_packet(body))
    case.segment(conc=stats, traffic=lambda c, s: [make_lane(rng, [200], c.picker(s, row), 0xF, "mixed", 0.6)
                                                   for _ in range(LANES)])


def run_keys(seed):
    case = Case("keys", seed)
    rng = case.rng
    plans = [
        (1, 2, 0, [4, 0, 0, 0], [3, 0, 0, 0]),
        (2, 5, 0, [0, 5, 0, 0], [1, 1, 0, 0]),
        (3, 15, 0, [1, 8, 12, 0], [2, 0, 2, 0]),
        (4, 6, 0, [2, 6, 9, 13], [3, 2, 1, 0]),
        (4, 7, 1, [3, 7, 10, 11], [0, 0, 3, 1]),
        (2, 8, 0, [15, 14, 0, 0], [2, 3, 0, 0]),
        (4, 4, 0, [14, 14, 14, 14], [1, 1, 1, 1]),
        (4, 8, 0, [13, 12, 13, 12], [0, 1, 2, 3]),
        (4, 6, 0, [12, 13, 12, 13], [0, 1, 2, 3]),
    ]
    for n, (count, k, null_aware, types, port_map) in enumerate(plans):
        design = Design(rng, count, k, null_aware, types, port_map, first=(73 * n) % 512, nblocks=16,
                        nbuild=30, null_rate=0.05, full=0.35)
        case.segment(setup=design.packets())
        case.segment(conc=stats_run(case, design, case.state, 6),
                     traffic=lambda c, s: lanes_of(c, s, design, [100], density=0.5))

    # a configuration with trailing beats, then one cut short: position 0 takes its new
    # summary, the others keep theirs
    last = design
    short = Design(rng, 2, 8, 0, [7, 13, 0, 0], [1, 0, 0, 0], first=0, nblocks=1, nbuild=4, full=0)
    trailing = short.packets()[0] + [rng.getrandbits(64) for _ in range(6)]
    design = Design(rng, 4, 8, 0, [7, 13, 6, 3], [1, 0, 2, 3], first=(73 * 9) % 512, nblocks=16,
                    nbuild=30, full=0.35)
    config = design.packets()[0][:6]
    case.segment(setup=[trailing, config, design.packets()[1], m.enable_packet() + [rng.getrandbits(64)]])
    mixed = lambda: design.row() if rng.random() < 0.6 else last.row()
    case.segment(conc=stats_run(case, design, case.state, 6),
                 traffic=lambda c, s: [make_lane(rng, [130], c.picker(s, mixed), s[0].keys.used_ports())
                                       for _ in range(LANES)])
    # float keys drawn from zeros, infinities, NaNs and the smallest values only
    specials = F32_SPECIAL + [0x7F800040, 0xFF800040, 0x00000040] + F64_SPECIAL + [0x7FF0000000000040]
    for n, types in enumerate(([12] * 4, [13] * 4)):
        design = Design(rng, 4, 8, 0, types, [0, 1, 2, 3], first=400 + 16 * n, nblocks=16, nbuild=60,
                        full=0.0, half=0.0, clip=0.0, pool=specials)
        case.segment(setup=design.packets())
        case.segment(traffic=lambda c, s: lanes_of(c, s, design, [90], density=0.8, kinds=(0.6, 0.2, 0.2)))
    near_miss(case, 224)
    float_edges(case, 160)
    cut_configs(case, 96)
    return case


def float_edges(case, first):
    """Float keys one bit away from zero and from the NaN and infinity patterns.

    The build side holds every value of the pool at every key position, and every row is a row
    of the build side, so a key normalized the wrong way sends its row to another block, where it
    misses. Lane 0 takes every build row and the other lanes a sample of them.
    """
    rng = case.rng
    f32_pool = ([1 << b for b in range(31)] + [0x7F800000 | 1 << b for b in range(23)]
                + [(0xFF ^ 1 << b) << 23 | 1 for b in range(8)])
    f64_pool = ([1 << b for b in range(63)] + [0x7FF0000000000000 | 1 << b for b in range(52)]
                + [(0x7FF ^ 1 << b) << 52 | 1 for b in range(11)])
    ranges = {12: (0xFF800000, 0x7FC00000), 13: (0xFFF0000000000000, 0x7FF8000000000000)}
    for n, (code, pool) in enumerate(((12, f32_pool), (13, f64_pool))):
        start = first + 64 * n
        keys_word = m.Keys.encode(4, 8, 0, [code] * 4, [0, 1, 2, 3])
        probe = m.Filter()
        probe.keys = m.Keys(keys_word)

        # find a row for every value at every position whose block is one of the 64 loaded
        build = []
        for position in range(4):
            for value in pool:
                while True:
                    values = [rng.choice(pool) for _ in range(4)]
                    values[position] = value
                    index, _ = probe.build_bits(values, [0] * 4)
                    if (index - start) % m.BLOCKS < 64:
                        build.append((values, [0] * 4))
                        break
        bits = m.build_filter(keys_word, build)
        blocks = [bits.get((start + i) % m.BLOCKS, 0) for i in range(64)]
        low, high = ranges[code]
        config = m.config_packet(keys_word, [(low, high, 1, 0)] * 4)
        case.segment(setup=[config, m.load_packet(start, blocks), m.enable_packet()])

        def lanes(case, states):
            lanes = []
            for lane in range(LANES):
                rows = build[:] if lane == 0 else rng.sample(build, 96)
                rng.shuffle(rows)
                source = iter(rows)
                lanes.append(make_lane(rng, [len(rows)], lambda: next(source), 0xF, "mixed", full_mask=True))
            return lanes
        case.segment(traffic=lanes)


def cut_configs(case, first):
    """Configurations cut after the flags of position 1 and of position 2, each straight before an
    enable packet.

    The positions cut off keep the minimum of the configuration before, which lies below the new
    minimum of the positions written. Rows and pages on keys between the two tell the old minimum
    from a copy of a new one. The enable header waits in the port's skid buffer while the last
    flags beat writes its three registers.
    """
    rng = case.rng
    keys_word = m.Keys.encode(4, 8, 0, [14] * 4, [0, 1, 2, 3])
    low, high = 1 << 62, 3 << 62
    before = m.config_packet(keys_word, [(low, m.MASK64, 1, 0)] * 4)
    after = m.config_packet(keys_word, [(high, m.MASK64, 1, 0)] * 4)
    case.segment(setup=[before, m.load_packet(first, [(1 << 256) - 1] * 64), m.enable_packet()])

    def key(written):
        if written:
            return rng.randrange(high, 1 << 64) if rng.random() < 0.75 else rng.randrange(low, high)
        return rng.choice([rng.randrange(high, 1 << 64), rng.randrange(low, high), rng.getrandbits(62)])

    for cut in (2, 3):
        case.segment(setup=[before, m.enable_packet(), after[:1 + 3 * cut], m.enable_packet()])

        def row():
            return [key(p < cut) for p in range(4)], [0] * 4

        stats = []
        for _ in range(40):
            values = [key(p < cut) for p in range(4)]
            stats.append(m.stats_packet([(value, value, 10, 0) for value in values]))
        case.segment(conc=stats, traffic=lambda c, s: [make_lane(rng, [200], c.picker(s, row), 0xF, "mixed", 0.6)
                                                       for _ in range(LANES)])


def near_miss(case, first):
    """Rows that miss the filter by exactly one bit, for every bit position of a block.

    Block first + i has every bit set but four, and for each cleared bit the lanes get a key whose
    positions include it and no other cleared bit, beside keys that hit.
    """
    rng = case.rng
    keys_word = m.Keys.encode(1, 8, 0, [14] * 4, [2, 0, 0, 0])
    probe = m.Filter()
    probe.keys = m.Keys(keys_word)
    cleared = {(first + i) % m.BLOCKS: {i, i + 64, i + 128, i + 192} for i in range(64)}
    misses, hits = {}, []
    while len(misses) < 256 or len(hits) < 256:
        value = rng.getrandbits(64)
        index, mask = probe.build_bits([0, 0, value, 0], [0] * 4)
        if index not in cleared:
            continue
        inside = [b for b in cleared[index] if mask >> b & 1]
        if not inside:
            hits.append(value)
        elif len(inside) == 1:
            misses.setdefault(inside[0], value)
    full = (1 << 256) - 1
    blocks = [full & ~sum(1 << b for b in cleared[(first + i) % m.BLOCKS]) for i in range(64)]
    setup = [m.config_packet(keys_word, [(0, m.MASK64, 1, 0)]), m.load_packet(first, blocks), m.enable_packet()]
    case.segment(setup=setup)
    values = list(misses.values()) + hits[:256]

    def traffic(case, states):
        lanes = []
        for _ in range(LANES):
            order = values[:]
            rng.shuffle(order)
            rows = iter(([0, 0, v, 0], [0] * 4) for v in order)
            lanes.append(make_lane(rng, [len(order)], lambda: next(rows), 1 << 2, "dense", full_mask=True))
        return lanes
    case.segment(traffic=traffic)


def run_reset(seed):
    case = Case("reset", seed)
    rng = case.rng
    design = Design(rng, 2, 8, 0, [2, 13, 0, 0], [0, 1, 0, 0], first=40, nblocks=24)
    setup = design.packets()
    beats = sum(len(p) for p in setup)
    case.segment(setup=setup, conc=stats_run(case, design, case.state, 20), reset_at=beats + SETTLE + 120,
                 traffic=lambda c, s: lanes_of(c, s, design, [250], density=0.7))
    # filter not valid after the reset, reset key settings use every port
    case.segment(conc=open_stats(rng, 12), traffic=lambda c, s: open_lanes(c, s, [150]))
    case.segment(setup=design.packets())
    case.segment(conc=stats_run(case, design, case.state, 10),
                 traffic=lambda c, s: lanes_of(c, s, design, [150]))
    cut_summaries(case, 256, range(3, 25))
    return case


def cut_summaries(case, first, offsets):
    """Resets that fall while a configuration packet writes the summary registers of the lanes.

    The packet sends the summaries that the lanes already hold, so every position keeps them
    whatever the reset cut off. The bounds have bit 0 clear and the flags set has_value, so a lane
    that writes its flags with a bound fails every row. The resets fall at successive offsets
    into the packet, so that each position is cut between its first and its last write.
    """
    rng = case.rng
    low, high = 1 << 62, 3 << 62
    config = m.config_packet(m.KEYS_RESET, [(low, high, 1, 0)] * 4)
    case.segment(setup=[config, m.load_packet(first, [(1 << 256) - 1] * 64), m.enable_packet()])
    probe = m.Filter()

    def row():
        while True:
            values = [rng.randrange(low, high + 1) for _ in range(4)]
            index, _ = probe.build_bits(values, [0] * 4)
            if (index - first) % m.BLOCKS < 64:
                return values, [0] * 4

    def traffic(case, states):
        return [make_lane(rng, [16], case.picker(states, row), 0xF, "mixed", 0.5) for _ in range(LANES)]
    for offset in offsets:
        case.segment(setup=[config], reset_at=offset)
        case.segment(setup=[config[:1], m.enable_packet()], traffic=traffic)


def run_reset_sweep(seed):
    case = Case("reset_sweep", seed)
    rng = case.rng
    design = Design(rng, 3, 8, 1, [1, 14, 6, 0], [2, 0, 1, 0], first=500, nblocks=20, null_rate=0.05)
    case.segment(setup=design.packets())
    case.segment(conc=stats_run(case, design, case.state, 20), reset_at=22, reset_len=5,
                 traffic=lambda c, s: lanes_of(c, s, design, [60]), res_stall=30, skip_stall=30,
                 col_gap=10, sel_gap=10, pst_gap=10)
    for n in range(24):
        case.segment(conc=open_stats(rng, 6), reset_at=12 + n, reset_len=4 + n % 4,
                     traffic=lambda c, s: open_lanes(c, s, [24, 20]), res_stall=30, skip_stall=30,
                     col_gap=10 * (n % 3), sel_gap=10 * (n % 2), pst_gap=10 * (n % 3))
    case.segment(conc=open_stats(rng, 6), traffic=lambda c, s: open_lanes(c, s, [60]))
    case.segment(setup=design.packets())
    case.segment(conc=stats_run(case, design, case.state, 10),
                 traffic=lambda c, s: lanes_of(c, s, design, [150]))
    return case


def run_valid(seed):
    case = Case("valid", seed)
    rng = case.rng
    case.segment(conc=open_stats(rng, 10), traffic=lambda c, s: open_lanes(c, s, [120]))
    design = Design(rng, 2, 8, 0, [3, 13, 0, 0], [3, 1, 0, 0], first=0, nblocks=24)
    case.segment(setup=design.packets())
    case.segment(traffic=lambda c, s: lanes_of(c, s, design, [100]))
    big = Design(rng, 2, 8, 0, [3, 13, 0, 0], [3, 1, 0, 0], first=10, nblocks=64)
    config, load, enable = big.packets()
    case.segment(setup=[config, load, enable], reset_at=len(config) + 100, forget="all")
    case.segment(conc=open_stats(rng, 10), traffic=lambda c, s: open_lanes(c, s, [120]))
    case.segment(setup=big.packets())
    case.segment(conc=stats_run(case, big, case.state, 8), traffic=lambda c, s: lanes_of(c, s, big, [100]))
    return case


def run_empty(seed):
    case = Case("empty", seed)
    rng = case.rng
    design = Design(rng, 2, 8, 0, [2, 12, 0, 0], [0, 2, 0, 0], first=300, nblocks=24)
    case.segment(setup=design.packets())

    def runs_of_empty(case, states):
        used = states[0].keys.used_ports()
        pick = case.picker(states, design.row)
        lanes = []
        for n in range(LANES):
            lane = Lane()
            first = 1
            for _ in range(14):
                for _ in range(6 + n % 3):
                    rows = rng.randint(1, 64)
                    junk = rng.getrandbits(64) & ~((1 << rows) - 1) & m.MASK64
                    lane.groups.append((first, rows & 63, rng.getrandbits(4) & ~used, junk))
                    first = 0
                position = rng.randrange(64)
                lane.groups.append((0, 0, rng.getrandbits(4) & ~used, 1 << position))
                lane.rows.append(pick())
                if rng.random() < 0.3:
                    first = 1
            lanes.append(lane)
        return lanes
    case.segment(traffic=runs_of_empty)
    case.segment(traffic=lambda c, s: lanes_of(c, s, design, [300], modes=("compact",) * LANES, density=0.3,
                                               empty=0.3))
    case.segment(traffic=lambda c, s: lanes_of(c, s, design, [300], density=0.6), sel_delay=40, sel_gap=60)
    case.segment(traffic=lambda c, s: lanes_of(c, s, design, [[rng.randint(1, 9) for _ in range(30)]] * LANES,
                                               modes=("compact",) * LANES, density=0.6), col_gap=50)
    return case


def run_random(seed):
    case = Case("random", seed)
    rng = case.rng
    for n in range(5):
        count = rng.randint(1, 4)
        types = [rng.randrange(16) for _ in range(4)]
        port_map = [rng.randrange(4) for _ in range(4)]
        design = Design(rng, count, rng.randint(0, 15), rng.getrandbits(1), types, port_map,
                        first=rng.randrange(512), nblocks=rng.choice([12, 20, 28]), nbuild=30,
                        null_rate=rng.choice([0, 0.05, 0.2]), clip=0.5)
        config, load, enable = design.packets()
        # trailing beats that no block or field takes
        load = load + [rng.getrandbits(64) for _ in range(n % 4)]
        enable = enable + [rng.getrandbits(64) for _ in range(n % 3)]
        case.segment(setup=[config, load, enable] if n != 2 else [config, load])
        density = rng.choice([0.1, 0.5, 0.9])
        gaps = rng.choice([0, 20, 50])
        stall = rng.choice([0, 0, 40])
        case.segment(conc=stats_run(case, design, case.state, 10),
                     traffic=lambda c, s: lanes_of(c, s, design, [rng.randint(50, 200), rng.randint(1, 120)],
                                                   density=density, empty=0.1),
                     col_gap=gaps, sel_gap=rng.choice([0, gaps]), pst_gap=gaps, res_stall=stall,
                     skip_stall=stall)
    return case


RUNS = {
    "workload": (run_workload, 1),
    "stall": (run_backpressure, 2),
    "loads": (run_loads, 3),
    "pages": (run_pages, 4),
    "prune": (run_pruning, 5),
    "nulls": (run_nulls, 6),
    "keys": (run_keys, 7),
    "reset": (run_reset, 8),
    "reset_sweep": (run_reset_sweep, 9),
    "valid": (run_valid, 10),
    "empty": (run_empty, 11),
    "random": (run_random, 12),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    command = "python3 model/gen_cases.py"
    for name in args.runs:
        build, seed = RUNS[name]
        build(seed).write(os.path.normpath(args.out), command)


if __name__ == "__main__":
    main()
