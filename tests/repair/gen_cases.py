#!/usr/bin/env python3
"""Repair cases of release 1.5"""

import argparse
import importlib.util
import os
import sys

# segment fields and flag that the repair's bench patch adds
F_COL_HOLD, F_COL_WAIT, F_RES_HOLD, F_SKIP_HOLD = 23, 24, 25, 26

# one RAW64 key on port 0 at k = 8
KEYS = 0xE4FFFF20
EVERY_ROW = [(0, (1 << 64) - 1, 1, 1)]
LOW_ROWS = [(0, (1 << 62) - 1, 1, 1)]
NO_ROW = [(0, 0, 0, 0)]
FULL_MASK = (1 << 64) - 1
ONES = (1 << 256) - 1

# The packet arrives about 80 cycles after the last beats of the held rows, and
# the result ports open 40 cycles after it.
PACKET_DELAY = 100
RESULT_HOLD = 140


def load_module(folder, name):
    path = os.path.join(folder, name + ".py")
    if not os.path.isfile(path):
        sys.exit("gen_cases: no %s" % path)
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    spec.loader.exec_module(module)
    return module


def hold(case, field, cycles):
    case.segs[-1][field] = cycles


def one_lane(lane, lanes):
    return [lane] + [None] * (lanes - 1)


def run_owed_beats(lib, m, seed):
    case = lib.Case("owed_beats", seed)
    rng = case.rng

    def random_row():
        return [rng.getrandbits(64) for _ in range(4)], [0] * 4

    def lane_of(groups):
        lane = lib.Lane()
        for first, rows, dense, mask in groups:
            lane.groups.append((first, rows & 63, dense, mask))
            count = rows or 64
            lane.rows += [random_row() for i in range(count) if mask >> i & 1]
        return lane

    def compact(counts):
        return [(int(n == 0), rows, 0, FULL_MASK) for n, rows in enumerate(counts)]

    # owe port 0 of lanes 0 and 3 exactly 256 beats, and of lanes 1 and 2 192 and 255
    def traffic(case, states):
        dense = [(int(n == 0), 0, 1, rng.getrandbits(64)) for n in range(4)]
        lanes = [lane_of(compact([64] * 4)), lane_of(compact([64] * 3)), lane_of(compact([64, 64, 64, 63])),
                 lane_of(dense)]
        owed = [sum(m.owed_beats(rows, mask, dense & 1) for _, rows, dense, mask in lane.groups) for lane in lanes]
        assert owed[0] == 256 and owed[1] == 192 and owed[2] == 255 and owed[3] == 256, owed
        return lanes + [None] * (lib.LANES - len(lanes))

    case.segment(setup=[m.config_packet(KEYS, EVERY_ROW)])
    # A column beat taken before the fourth group is counted keeps the count below 256, and release 1.5
    # passes with the columns offered up to one cycle after the fourth selection beat. The columns
    # therefore wait eight cycles.
    case.segment(traffic=traffic)
    hold(case, F_COL_HOLD, 4)
    hold(case, F_COL_WAIT, 8)
    return case


def run_held_rows(lib, m, seed):
    case = lib.Case("held_rows", seed)
    rng = case.rng
    first_blocks = 4
    probe = m.Filter()
    probe.keys = m.Keys(KEYS)

    def random_row():
        return [rng.getrandbits(64) for _ in range(4)], [0] * 4

    def early_block_row(high=False):
        while True:
            values, nulls = random_row()
            if high:
                values[0] |= 3 << 62
            index, _ = probe.build_bits(values, nulls)
            if index < first_blocks:
                return values, nulls

    # one full group of 64 compacted rows on lane 0, every one of them changed by the packet
    def held(conc, source):
        def traffic(case, states):
            lane = lib.Lane()
            lane.groups.append((1, 0, 0, FULL_MASK))
            lane.rows = [case.picker(states, source)() for _ in range(64)]
            changed = [states[0].row_pass(*row) != states[1].row_pass(*row) for row in lane.rows]
            assert all(changed), "%d of 64 rows keep their result" % changed.count(False)
            return one_lane(lane, lib.LANES)
        case.segment(conc=conc, traffic=traffic, conc_delay=PACKET_DELAY)
        hold(case, F_RES_HOLD, RESULT_HOLD)

    # enable over zero blocks, with the filter not valid before it
    config = m.config_packet(KEYS, EVERY_ROW)
    case.segment(setup=[config, m.load_packet(0, [0] * m.BLOCKS)])
    held([m.enable_packet()], random_row)

    # load of zero blocks over full ones, with the filter valid
    case.segment(setup=[m.load_packet(0, [ONES] * first_blocks)])
    held([m.load_packet(0, [0] * first_blocks)], early_block_row)

    # Configuration over rows that hit full blocks but lie above the range of the summary. A lane that
    # kept the old filter-valid bit and read the new summary would pass them too.
    case.segment(setup=[m.config_packet(KEYS, LOW_ROWS), m.load_packet(0, [ONES] * first_blocks),
                        m.enable_packet()])
    held([config], lambda: early_block_row(high=True))
    return case


def run_page_latency(lib, m, seed):
    case = lib.Case("page_latency", seed)
    header = m.stats_packet([])

    # twelve header-only packets straight after the reset, one a cycle
    case.segment(setup=[header] * 12)

    # a header-only packet in the cycle after a configuration packet
    case.segment(setup=[m.config_packet(KEYS, NO_ROW), header])

    # eight header-only packets against a closed skip port
    case.segment(setup=[header] * 8)
    hold(case, F_SKIP_HOLD, 60)
    return case


RUNS = {
    "owed_beats": (run_owed_beats, 21),
    "held_rows": (run_held_rows, 22),
    "page_latency": (run_page_latency, 23),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model folder of the release's source copy")
    parser.add_argument("--out", required=True, help="cases folder, one subfolder a run")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    m = load_module(args.model, "mrtf_model")
    lib = load_module(args.model, "gen_cases")
    if not hasattr(lib, "F_RATE_MIN") or lib.F_RATE_MIN + 1 != F_COL_HOLD or lib.SEG_WORDS <= F_SKIP_HOLD:
        sys.exit("gen_cases: the model's segment table has changed, the repair fields no longer fit")
    command = "python3 tests/repair/gen_cases.py"
    for name in args.runs:
        if name not in RUNS:
            sys.exit("gen_cases: no run %s" % name)
        build, seed = RUNS[name]
        build(lib, m, seed).write(os.path.normpath(args.out), command)


if __name__ == "__main__":
    main()
