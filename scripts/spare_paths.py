#!/usr/bin/env python3
"""Worst paths before and after the spares"""
import argparse
import re
import sys
from pathlib import Path

# (view, report under a sign-off run's timing folder, report under a flat-timing folder)
CHECKS = [
    ("func setup SS", "func/SS/setup.rpt", "func_SS/setup_worst.rpt"),
    ("func hold FF", "func/FF/hold.rpt", "func_FF/hold_worst.rpt"),
    ("shift setup SS", "shift/SS/setup.rpt", None),
    ("shift hold FF", "shift/FF/hold.rpt", "shift_FF/hold_worst.rpt"),
]
LIMIT_PS = 3.0


def read_paths(path, scale):
    """Startpoint, endpoint and slack in ps of every path of a report."""
    if not path.is_file():
        sys.exit(f"spare paths: missing report {path}")
    paths = []
    for block in path.read_text().split("Startpoint:")[1:]:
        start = block.split("\n", 1)[0].split(" (")[0].strip()
        end = re.search(r"^Endpoint:\s*(\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            sys.exit(f"spare paths: unparsed path in {path}")
        paths.append((start, end.group(1), float(slack.group(1)) * scale))
    if not paths:
        sys.exit(f"spare paths: no path in {path}")
    return paths


def table(title, before, after):
    """RST table of the worst paths after the spares with the same endpoint's slack before, and the change."""
    by_end = {end: slack for _start, end, slack in before}
    rows = [(start, end, by_end.get(end), slack) for start, end, slack in after]
    worst_before = min(slack for _s, _e, slack in before)
    worst_after = min(slack for _s, _e, slack in after)
    lines = [title, "~" * len(title), "",
             f"Worst slack {worst_before:.1f} ps before, {worst_after:.1f} ps after, "
             f"change {worst_after - worst_before:+.1f} ps.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Startpoint", "     - Endpoint", "     - Before (ps)", "     - After (ps)", "     - Change (ps)"]
    for start, end, old, new in rows:
        lines += [f"   * - ``{start}``", f"     - ``{end}``",
                  f"     - {old:.1f}" if old is not None else "     - not among the worst before",
                  f"     - {new:.1f}", f"     - {new - old:+.1f}" if old is not None else "     -"]
    lines.append("")
    return lines, worst_after - worst_before


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before-lane", required=True)
    parser.add_argument("--after-lane", required=True)
    parser.add_argument("--before-top", required=True)
    parser.add_argument("--after-top", required=True)
    parser.add_argument("--before-flat", required=True)
    parser.add_argument("--after-flat", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = []
    changes = []
    for level, before_dir, after_dir in (("partition", args.before_lane, args.after_lane),
                                         ("top", args.before_top, args.after_top)):
        for view, report, _flat in CHECKS:
            before = read_paths(Path(before_dir) / "timing" / report, 1000.0)
            after = read_paths(Path(after_dir) / "timing" / report, 1000.0)
            lines, change = table(f"{level}, {view}", before, after)
            out += lines
            changes.append((f"{level} {view}", change))
    for view, _report, flat in CHECKS:
        if flat is None:
            continue
        before = read_paths(Path(args.before_flat) / flat, 1.0)
        after = read_paths(Path(args.after_flat) / flat, 1.0)
        # The flat reports lead with the unclocked reset input, which is not a timed path.
        before = [p for p in before if p[0] != "rst_n"] or before
        after = [p for p in after if p[0] != "rst_n"] or after
        lines, change = table(f"flat, {view}", before, after)
        out += lines
        changes.append((f"flat {view}", change))

    Path(args.out).write_text("\n".join(out) + "\n")
    for name, change in changes:
        flag = "trace" if abs(change) > LIMIT_PS else "within 3 ps"
        print(f"spare paths: {name}: worst slack change {change:+.1f} ps, {flag}")
    print(f"spare paths: wrote {args.out}")


if __name__ == "__main__":
    main()
