#!/usr/bin/env python3
"""Spare island plan"""
import argparse
import math
import sys
from pathlib import Path

import numpy as np

# An island is placed in free gaps of any length inside a square box around a candidate point, each cell
# in the gap nearest the centre that holds it. Islands first cover every register within RADIUS of an
# island centre (the mean of its cells' centres), the hardest registers first, then shorten the distances
# up to the level's count. Lengths in the files are database units.
RADIUS = 20.0          # um, the rule that the spare check applies
PLAN_RADIUS = 18.0     # um, from a candidate point, leaving room for the island's centre to move
BOXES = (5.0, 6.0, 7.0)  # um, the box and its fallbacks
STEP = 1.08            # um, candidate grid
SHARE = 0.015          # of the level's own instances


def read_tsv(path):
    lines = Path(path).read_text().splitlines()
    head = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        if not line:
            continue
        parts = line.split("\t")
        if len(parts) != len(head):
            sys.exit(f"plan: unparsed line in {path}: {line!r}")
        rows.append(dict(zip(head, parts)))
    return rows


def clip_runs(runs, keepout):
    """Cut every run by the keep-out boxes that its row crosses."""
    out = []
    for y, orient, x0, x1 in runs:
        pieces = [(x0, x1)]
        for kx0, ky0, kx1, ky1, _kind in keepout:
            if y + 270 <= ky0 or y >= ky1:
                continue
            cut = []
            for a, b in pieces:
                if b <= kx0 or a >= kx1:
                    cut.append((a, b))
                    continue
                if a < kx0:
                    cut.append((a, kx0))
                if b > kx1:
                    cut.append((kx1, b))
            pieces = cut
        for a, b in pieces:
            out.append((y, orient, a, b))
    return out


class Rows:
    """Free runs by row, aligned to the sites of their row, consumed as islands are placed."""

    def __init__(self, runs, site):
        self.site = site
        self.rows = {}
        for y, orient, a, b in runs:
            # A run's ends are cell edges, hence on its row's site grid, except where a keep-out cut it.
            self.rows.setdefault(y, []).append([a, b, orient])
        for y in self.rows:
            self.rows[y].sort()

    def snap_runs(self, y, x0, x1, origin_of):
        """Runs of row y clipped to [x0, x1], with ends on the row's site grid."""
        out = []
        for a, b, orient in self.rows.get(y, []):
            if b <= x0 or a >= x1:
                continue
            origin = origin_of(y, a)
            lo = max(a, x0)
            hi = min(b, x1)
            lo = origin + math.ceil((lo - origin) / self.site) * self.site
            hi = origin + math.floor((hi - origin) / self.site) * self.site
            if hi > lo:
                out.append([lo, hi, orient])
        return out

    def take(self, y, x0, x1):
        kept = []
        for a, b, orient in self.rows[y]:
            if b <= x0 or a >= x1:
                kept.append([a, b, orient])
                continue
            if a < x0:
                kept.append([a, x0, orient])
            if b > x1:
                kept.append([x1, b, orient])
        self.rows[y] = kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--own", type=int, required=True, help="the level's own instances")
    parser.add_argument("--site", type=int, required=True)
    parser.add_argument("--row", type=int, required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()
    folder = Path(args.dir)
    dbu = args.dbu
    site = args.site
    row_h = args.row

    runs_raw = [(int(r["row_y"]), r["orient"], int(r["x_min"]), int(r["x_max"])) for r in read_tsv(folder / "free_runs.tsv")]
    keepout = [(int(r["x_min"]), int(r["y_min"]), int(r["x_max"]), int(r["y_max"]), r["kind"]) for r in read_tsv(folder / "keepout.tsv")]
    registers = read_tsv(folder / "registers.tsv")
    cells = read_tsv(folder / "island_cells.tsv")
    if not runs_raw or not registers or not cells:
        sys.exit("plan: no free runs, registers or island cells were queried")

    # Row origins: a row's sites start at its first free run's edge or at a cell edge, which share one grid.
    origins = {}
    for y, _o, a, _b in runs_raw:
        origins.setdefault(y, a)

    def origin_of(y, a):
        return origins[y]

    runs_fill = clip_runs(runs_raw, keepout)
    wired = {}
    for r in read_tsv(folder / "wired.tsv"):
        wired.setdefault(int(r["row_y"]), []).append((int(r["x_min"]), int(r["x_max"])))
    runs = []
    for y, orient, a, b in runs_fill:
        pieces = [(a, b)]
        for wa, wb in wired.get(y, []):
            cut = []
            for pa, pb in pieces:
                if wb <= pa or wa >= pb:
                    cut.append((pa, pb))
                    continue
                if pa < wa:
                    cut.append((pa, wa))
                if pb > wb:
                    cut.append((wb, pb))
            pieces = cut
        runs.extend((y, orient, pa, pb) for pa, pb in pieces)
    fill_lengths = np.array([(b - a) // site for _y, _o, a, b in runs_fill if b - a >= site])
    lengths = np.array([(b - a) // site for _y, _o, a, b in runs if b - a >= site])

    # the island's cells, largest first; the tie cells follow the flops so that they stand near the centre
    mix = []
    for c in cells:
        pins = c["pins"].split()
        for n in range(int(c["count"])):
            mix.append({"function": c["function"], "n": n, "cell": c["cell"], "width": int(c["width"]),
                        "pins": " ".join(pins)})
    order = sorted(mix, key=lambda c: (0 if c["function"] == "dff" else 1 if c["function"].startswith("tie") else 2,
                                       -c["width"], c["function"], c["n"]))
    island_sites = sum(c["width"] for c in mix) // site

    reg_xy = np.array([[float(r["x"]), float(r["y"])] for r in registers]) / dbu
    n_reg = len(reg_xy)

    # measurement of the free runs
    report = []
    edges = [1, 3, 6, 13, 25, 50, 127, 10 ** 9]
    for title, data in (("filled sites (fill only), outside the keep-out", fill_lengths),
                        ("usable sites (no M1 or M2 signal wiring overhead)", lengths)):
        total_sites = int(data.sum())
        report.append(f"level {args.level}, {title}: {len(data)} free runs, {total_sites} sites "
                      f"({total_sites * site / dbu * row_h / dbu:.0f} um2)")
        report.append(f"  run length in sites: mean {data.mean():.1f}, median {np.median(data):.0f}, longest {data.max()}")
        for lo, hi in zip(edges, edges[1:]):
            sel = (data >= lo) & (data < hi)
            label = f"{lo}-{hi - 1}" if hi < 10 ** 9 else f"{lo}+"
            report.append(f"  runs of {label:>8} sites: {int(sel.sum()):6d} runs, {int(data[sel].sum()):7d} sites")
    report.append(f"island: {len(mix)} cells, {island_sites} sites in all, longest cell {max(c['width'] for c in mix) // site} sites")

    # registers with a run long enough for a whole island in one row within RADIUS
    long_runs = [(y, a, b) for y, _o, a, b in runs if (b - a) // site >= island_sites]
    if long_runs:
        lr = np.array([[(a + b) / 2 / dbu, (y + row_h / 2) / dbu] for y, a, b in long_runs])
        reach = np.zeros(n_reg, dtype=bool)
        for start in range(0, n_reg, 512):
            d = np.abs(reg_xy[start:start + 512, None, :] - lr[None, :, :]).sum(axis=2)
            reach[start:start + 512] = (d <= RADIUS).any(axis=1)
        one_run = int(reach.sum())
    else:
        one_run = 0
    report.append(f"registers with a run of {island_sites} sites (one island in one row) within {RADIUS:.0f} um: "
                  f"{one_run} of {n_reg}")

    # candidate points: on a grid, outside the keep-out, within PLAN_RADIUS of a register
    xs = sorted({a for _y, _o, a, _b in runs_raw} | {b for _y, _o, _a, b in runs_raw})
    ys = sorted({y for y, _o, _a, _b in runs_raw})
    x_lo, x_hi = min(xs) / dbu, max(xs) / dbu
    y_lo, y_hi = min(ys) / dbu, (max(ys) + row_h) / dbu
    gx = np.arange(x_lo + 2.5, x_hi - 2.5 + 1e-9, STEP)
    gy = np.arange(y_lo + 2.5, y_hi - 2.5 + 1e-9, STEP)
    cand = np.array([(x, y) for y in gy for x in gx])
    inside = np.zeros(len(cand), dtype=bool)
    for kx0, ky0, kx1, ky1, _kind in keepout:
        inside |= ((cand[:, 0] > kx0 / dbu) & (cand[:, 0] < kx1 / dbu) & (cand[:, 1] > ky0 / dbu) & (cand[:, 1] < ky1 / dbu))
    cand = cand[~inside]
    near = np.zeros(len(cand), dtype=bool)
    for start in range(0, len(cand), 2048):
        d = np.abs(cand[start:start + 2048, None, :] - reg_xy[None, :, :]).sum(axis=2)
        near[start:start + 2048] = (d <= PLAN_RADIUS).any(axis=1)
    cand = cand[near]
    dist = np.empty((len(cand), n_reg), dtype=np.float32)
    for start in range(0, len(cand), 2048):
        dist[start:start + 2048] = np.abs(cand[start:start + 2048, None, :] - reg_xy[None, :, :]).sum(axis=2)
    report.append(f"candidate points: {len(cand)} on a {STEP} um grid")

    free = Rows(runs, site)

    def pack(cx, cy, box):
        half = box / 2
        x0, x1 = (cx - half) * dbu, (cx + half) * dbu
        y0, y1 = (cy - half) * dbu, (cy + half) * dbu
        local = {}
        for y in free.rows:
            if y >= y0 and y + row_h <= y1:
                local[y] = free.snap_runs(y, x0, x1, origin_of)
        placed = []
        for c in order:
            w = c["width"]
            best = None
            for y, spans in local.items():
                dy = abs((y + row_h / 2) / dbu - cy)
                for i, (a, b, orient) in enumerate(spans):
                    if b - a < w:
                        continue
                    origin = origin_of(y, a)
                    want = cx * dbu - w / 2
                    p = origin + round((want - origin) / site) * site
                    p = min(max(p, a), b - w)
                    cost = abs((p + w / 2) / dbu - cx) + dy
                    if best is None or cost < best[0]:
                        best = (cost, y, i, p, orient)
            if best is None:
                return None
            _cost, y, i, p, orient = best
            a, b, orient = local[y][i]
            pieces = [s for s in ([a, p, orient], [p + w, b, orient]) if s[1] > s[0]]
            local[y][i:i + 1] = pieces
            placed.append(dict(c, x=p, y=y, orient=orient))
        return placed

    def centre(placed):
        xs = [(p["x"] + p["width"] / 2) / dbu for p in placed]
        ys = [(p["y"] + row_h / 2) / dbu for p in placed]
        return sum(xs) / len(xs), sum(ys) / len(ys)

    islands = []
    nearest = np.full(n_reg, np.inf)
    blocked = np.zeros(len(cand), dtype=bool)

    def accept(placed, box, k):
        cx, cy = centre(placed)
        for p in placed:
            free.take(p["y"], p["x"], p["x"] + p["width"])
        islands.append({"cells": placed, "x": cx, "y": cy, "box": box, "box_x": cand[k, 0], "box_y": cand[k, 1]})
        d = np.abs(reg_xy - np.array([cx, cy])).sum(axis=1)
        np.minimum(nearest, d, out=nearest)
        # no box of the smallest size may overlap this one
        reach_x = (box + BOXES[0]) / 2
        blocked[(np.abs(cand[:, 0] - cand[k, 0]) < reach_x) & (np.abs(cand[:, 1] - cand[k, 1]) < reach_x)] = True

    def overlaps(k, box):
        return any(abs(cand[k, 0] - i["box_x"]) < (box + i["box"]) / 2 and
                   abs(cand[k, 1] - i["box_y"]) < (box + i["box"]) / 2 for i in islands)

    def choose(scores, boxes):
        """Best-scoring island: candidates within 80% of the best score first, each at the smallest box."""
        order_c = [k for k in np.argsort(-scores, kind="stable") if not blocked[k] and scores[k] > 0]
        while order_c:
            top = scores[order_c[0]]
            group = [k for k in order_c if scores[k] >= 0.8 * top]
            for box in boxes:
                for k in group:
                    if overlaps(k, box):
                        continue
                    placed = pack(cand[k, 0], cand[k, 1], box)
                    if placed is not None:
                        return placed, box, k
            order_c = order_c[len(group):]
        return None, None, None

    # weight each register by how few candidates can serve it, so that the hardest are served first
    reach = dist <= PLAN_RADIUS
    options = np.zeros(n_reg)
    for box in BOXES:
        valid = np.array([pack(x, y, box) is not None for x, y in cand])
        options = (reach & valid[:, None]).sum(axis=0)
        if (options > 0).all():
            break
    if not (options > 0).all():
        print("\n".join(report))
        for k in np.flatnonzero(options == 0)[:20]:
            print(f"plan: no island fits within {PLAN_RADIUS} um of {registers[k]['name']} at {reg_xy[k, 0]:.2f} {reg_xy[k, 1]:.2f} um")
        sys.exit(f"plan: {int((options == 0).sum())} registers have no place for an island with a box of up to {BOXES[-1]} um")
    weight = 1.0 / options

    # first, cover every register
    boxes_used = set()
    while True:
        uncovered = nearest > RADIUS - 0.1
        if not uncovered.any():
            break
        placed, box, k = choose((reach & uncovered[None, :]).astype(float) @ weight, BOXES)
        if placed is None:
            left = int(uncovered.sum())
            print("\n".join(report))
            for k in np.flatnonzero(uncovered)[:20]:
                print(f"plan: uncovered {registers[k]['name']} at {reg_xy[k, 0]:.2f} {reg_xy[k, 1]:.2f} um")
            sys.exit(f"plan: {left} registers cannot get an island within {RADIUS} um with a box of up to {BOXES[-1]} um")
        boxes_used.add(box)
        accept(placed, box, k)
    cover_count = len(islands)

    # then, up to the level's count, shorten the distances the most
    target = max(cover_count, round(SHARE * args.own / len(mix)))
    while len(islands) < target:
        gain = np.clip(np.minimum(nearest, RADIUS)[None, :] - dist, 0, None).sum(axis=1)
        placed, box, k = choose(gain, BOXES[:1])
        if placed is None:
            break
        boxes_used.add(box)
        accept(placed, box, k)

    # name the islands from south-west to north-east
    islands.sort(key=lambda i: (round(i["y"]), i["x"]))
    width = max(2, len(str(len(islands) - 1)))
    served = np.argmin(np.array([np.abs(reg_xy - np.array([i["x"], i["y"]])).sum(axis=1) for i in islands]), axis=0)
    worst = float(np.max(np.min(np.array([np.abs(reg_xy - np.array([i["x"], i["y"]])).sum(axis=1) for i in islands]), axis=0)))

    with open(folder / "plan.tsv", "w") as out:
        out.write("island\tname\tcell\tx\ty\torient\tpins\n")
        for k, island in enumerate(islands):
            tag = f"{k:0{width}d}"
            island["name"] = tag
            for p in sorted(island["cells"], key=lambda p: (p["function"], p["n"])):
                name = f"spare_{tag}_{p['function']}{p['n']}"
                pins = p["pins"].split()
                out.write(f"{tag}\t{name}\t{p['cell']}\t{p['x']}\t{p['y']}\t{p['orient']}\t{' '.join(pins)}\n")
    with open(folder / "islands.tsv", "w") as out:
        out.write("island\tx_um\ty_um\tbox_um\tbox_x_um\tbox_y_um\tspan_x_um\tspan_y_um\tregisters_nearest\n")
        for k, island in enumerate(islands):
            cx0 = min(p["x"] for p in island["cells"]) / dbu
            cx1 = max(p["x"] + p["width"] for p in island["cells"]) / dbu
            cy0 = min(p["y"] for p in island["cells"]) / dbu
            cy1 = max(p["y"] + row_h for p in island["cells"]) / dbu
            out.write(f"{island['name']}\t{island['x']:.3f}\t{island['y']:.3f}\t{island['box']}\t{island['box_x']:.3f}\t"
                      f"{island['box_y']:.3f}\t{cx1 - cx0:.2f}\t{cy1 - cy0:.2f}\t{int((served == k).sum())}\n")

    report.append(f"islands: {len(islands)} ({cover_count} to cover every register, {target} from {SHARE:.1%} of "
                  f"{args.own} own instances at {len(mix)} cells an island), {len(islands) * len(mix)} spares")
    report.append(f"boxes used (um): {', '.join(f'{b:.0f} x {b:.0f}' for b in sorted(boxes_used))}")
    report.append(f"worst register-to-island distance: {worst:.2f} um over {n_reg} registers")
    (folder / "free_runs.rpt").write_text("\n".join(report) + "\n")
    for line in report:
        print(f"spare: {line}")


if __name__ == "__main__":
    main()
