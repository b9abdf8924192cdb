#!/usr/bin/env python3
"""Power and timing tables of a release against the one before it"""
import argparse
import json
import re
import sys
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational", "macro")
KINDS = ("internal", "switching", "leakage")
SRAMS = 8
# release 1.4's power of one SRAM, clocked in every cycle
SRAM_UNGATED_MW = 3.37
BASE_NAME = "Release 1.4"
NEW_NAME = "Release 1.5"


def figures(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        sys.exit(f"power table: FAIL missing {path}")
    return json.loads(path.read_text())["figures"]


def need(values, name, where):
    if name not in values:
        sys.exit(f"power table: FAIL {where} has no figure {name}")
    return values[name]


def flat(folder):
    """Worst setup and hold of each mode and corner, and the mean register latency, from a flat timing log."""
    result = {}
    for name in ("func_SS", "func_FF", "shift_SS", "shift_FF"):
        log = Path(folder) / name / "run.log"
        if not log.is_file():
            sys.exit(f"power table: FAIL missing {log}")
        text = log.read_text()
        verdict = re.search(r"^flat (\w+) (\w+): setup (?:WNS (-?[\d.]+) ps TNS -?[\d.]+ ps|not judged), "
                            r"hold WNS (-?[\d.]+) ps", text, re.M)
        latency = re.search(r"^flat: clock \w+ all\s+\d+ registers, .* mean (-?[\d.]+) ps", text, re.M)
        if not verdict or not latency:
            sys.exit(f"power table: FAIL no verdict or latency line in {log}")
        setup = float(verdict.group(3)) if verdict.group(3) else None
        result[name] = (setup, float(verdict.group(4)), float(latency.group(1)))
    return result


def row(label, base, new, unit="mW", digits=2):
    if base is None or new is None:
        return f"| {label} | {'' if base is None else f'{base:.{digits}f}'} | {'' if new is None else f'{new:.{digits}f}'} | |"
    return f"| {label} | {base:.{digits}f} | {new:.{digits}f} | {new - base:+.{digits}f} |"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-before", required=True, help="release 1.4's partition on lane 7, --only power")
    parser.add_argument("--lane-after", required=True)
    parser.add_argument("--top-before", required=True, help="release 1.4's top with lane 7's partition power, --only power")
    parser.add_argument("--top-before-config", required=True)
    parser.add_argument("--top-after", required=True)
    parser.add_argument("--lane-slack-before", required=True)
    parser.add_argument("--top-slack-before", required=True)
    parser.add_argument("--flat-before", required=True)
    parser.add_argument("--flat-after", required=True)
    parser.add_argument("--lane-drop", required=True)
    parser.add_argument("--top-drop", required=True)
    parser.add_argument("--top-drop-config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--base-name", default=BASE_NAME, help="the release measured against")
    parser.add_argument("--new-name", default=NEW_NAME)
    parser.add_argument("--srams", type=int, default=SRAMS, help="SRAMs in the new release's partition")
    parser.add_argument("--sram-full-mw", type=float, default=SRAM_UNGATED_MW,
                        help="power of one SRAM clocked in every cycle, which the drop runs add")
    args = parser.parse_args()
    base, new = args.base_name.lower(), args.new_name.lower()
    header = f"| Figure | {args.base_name} | {args.new_name} | Change |"

    lane_before = figures(args.lane_before)
    lane_after = figures(args.lane_after)
    top_after = figures(args.top_after)
    lines = []

    # partition power by group and kind
    lines += ["Partition power on lane 7's activity (mW)", "",
              header, "|---|---|---|---|"]
    for name in ("power",) + GROUPS + KINDS:
        key = f"{name}_power_mw" if name != "power" else "power_mw"
        lines.append(row(name, need(lane_before, key, args.lane_before), need(lane_after, key, args.lane_after)))

    # block power by group and kind
    top_before = figures(args.top_before)
    config = Path(args.top_before_config).read_text()
    match = re.search(r"^macro_mw\.mrtf_lane\s*=\s*([\d.]+)", config, re.M)
    lane_power_before = need(lane_before, "power_mw", args.lane_before)
    if not match or abs(float(match.group(1)) - lane_power_before) > 0.0005:
        sys.exit(f"power table: FAIL {args.top_before_config} must give each lane {lane_power_before:.3f} mW, "
                 f"{base}'s partition power of {args.lane_before}")
    lines += ["", "Block power on lane 7's activity, eight partitions and the top's own logic (mW)", "",
              header, "|---|---|---|---|"]
    for name in ("power",) + GROUPS + KINDS:
        key = f"{name}_power_mw" if name != "power" else "power_mw"
        lines.append(row(name, need(top_before, key, args.top_before), need(top_after, key, args.top_after)))
    print(f"power table: partition {lane_power_before:.2f} mW in {base}, "
          f"{need(lane_after, 'power_mw', args.lane_after):.2f} mW now; block "
          f"{need(top_before, 'power_mw', args.top_before):.1f} mW, {need(top_after, 'power_mw', args.top_after):.1f} mW now")

    # drop
    lane_drop = figures(args.lane_drop)
    top_drop = figures(args.top_drop)
    config = Path(args.top_drop_config).read_text()
    match = re.search(r"^macro_mw\.mrtf_lane\s*=\s*([\d.]+)", config, re.M)
    if not match:
        sys.exit(f"power table: FAIL no macro_mw.mrtf_lane in {args.top_drop_config}")
    # the partition with every SRAM clocked in every cycle and its own logic
    full_rate = (need(lane_after, "power_mw", args.lane_after) - need(lane_after, "macro_power_mw", args.lane_after)
                 + args.srams * args.sram_full_mw)
    if full_rate > float(match.group(1)):
        sys.exit(f"power table: FAIL the partition with its SRAMs at {args.sram_full_mw} mW draws {full_rate:.3f} mW, "
                 f"more than the {match.group(1)} mW that {args.top_drop_config} gives each lane")
    print(f"power table: each lane draws {match.group(1)} mW in the top's drop run, against {full_rate:.3f} mW "
          f"for {new}'s partition with its SRAMs at {args.sram_full_mw} mW")
    lines += ["", "Static drop (%)", "", f"| Level | Workload | Each SRAM at least {args.sram_full_mw} mW |", "|---|---|---|",
              f"| partition | {need(lane_after, 'ir_drop_pct', args.lane_after):.3f} | {need(lane_drop, 'ir_drop_pct', args.lane_drop):.3f} |",
              f"| top | {need(top_after, 'ir_drop_pct', args.top_after):.3f} | {need(top_drop, 'ir_drop_pct', args.top_drop):.3f} |"]

    # timing
    lane_slack = figures(args.lane_slack_before)
    top_slack = figures(args.top_slack_before)
    flat_before = flat(args.flat_before)
    flat_after = flat(args.flat_after)
    lines += ["", "Timing (ps), setup at SS and hold at FF, both modes", "",
              header, "|---|---|---|---|"]
    for label, before, after in (("partition", lane_slack, lane_after), ("top", top_slack, top_after)):
        for kind in ("setup", "hold"):
            key = f"{kind}_slack_ns"
            lines.append(row(f"{label} {kind} slack", 1000 * need(before, key, label), 1000 * need(after, key, label), digits=1))
    for name in ("func_SS", "shift_SS"):
        lines.append(row(f"flat {name.replace('_', ' ')} setup", flat_before[name][0], flat_after[name][0], digits=1))
    for name in ("func_FF", "shift_FF"):
        lines.append(row(f"flat {name.replace('_', ' ')} hold", flat_before[name][1], flat_after[name][1], digits=1))
    for name in ("func_SS", "func_FF"):
        lines.append(row(f"flat {name.replace('_', ' ')} mean register latency", flat_before[name][2], flat_after[name][2], digits=1))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"power table: written to {args.out}")


if __name__ == "__main__":
    main()
