#!/usr/bin/env python3
"""Clock table of a release against the one before it"""
import argparse
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
# corners at which the registers' mean latency must stay within LIMIT of the release compared with
HELD = ("SS", "FF")
LIMIT = 2.0


def read(folder, release, count):
    registers = {}
    srams = {}
    for corner in CORNERS:
        path = Path(folder) / f"{release}_{corner}.tsv"
        if not path.is_file():
            sys.exit(f"clock table: FAIL missing {path}")
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) == 10 and fields[1] == "registers":
                registers[corner] = (float(fields[3]), int(fields[5]))
            elif len(fields) == 6 and fields[2] == "arrival_ps":
                srams[(corner, fields[1])] = (float(fields[3]), float(fields[5]))
            else:
                sys.exit(f"clock table: FAIL unparsed line in {path}: {line!r}")
        if corner not in registers:
            sys.exit(f"clock table: FAIL no register row in {path}")
    if len(srams) != count * len(CORNERS):
        sys.exit(f"clock table: FAIL {len(srams)} SRAM rows in {folder} for {release}, not {count * len(CORNERS)}")
    return registers, srams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--base", default="r14", help="file prefix of the release compared with")
    parser.add_argument("--new", default="r15", help="file prefix of the release judged")
    parser.add_argument("--base-name", default="release 1.4")
    parser.add_argument("--new-name", default="release 1.5")
    parser.add_argument("--base-srams", type=int, default=8)
    parser.add_argument("--new-srams", type=int, default=8)
    args = parser.parse_args()
    base_registers, base_srams = read(args.folder, args.base, args.base_srams)
    new_registers, new_srams = read(args.folder, args.new, args.new_srams)
    base_title = args.base_name[:1].upper() + args.base_name[1:]
    new_title = args.new_name[:1].upper() + args.new_name[1:]

    # registers' mean latency
    lines = ["Registers' mean latency (ps)", "", f"| Corner | {base_title} | {new_title} | Change |", "|---|---|---|---|"]
    failed = []
    for corner in CORNERS:
        base, new = base_registers[corner][0], new_registers[corner][0]
        lines.append(f"| {corner} | {base:.1f} | {new:.1f} | {new - base:+.1f} |")
        print(f"clock table: {corner} register mean latency {base:.1f} ps in {args.base_name}, {new:.1f} ps now ({new - base:+.1f})")
        if corner in HELD and abs(new - base) > LIMIT:
            failed.append(f"{corner} mean latency moved {new - base:+.1f} ps")

    # SRAM clock pins
    # Releases with the same SRAMs are paired by instance, and otherwise each SRAM shows on its own row.
    lines += ["", f"SRAM clock pins: arrival and slew (ps), {args.base_name} / {args.new_name}", "",
              "| SRAM | " + " | ".join(f"{corner} arrival | {corner} slew" for corner in CORNERS) + " |",
              "|---|" + "---|---|" * len(CORNERS)]
    paired = args.base_srams == args.new_srams
    names = sorted({name for (_, name) in new_srams} | (set() if paired else {name for (_, name) in base_srams}))
    for name in names:
        cells = []
        for corner in CORNERS:
            if paired and (corner, name) not in base_srams:
                sys.exit(f"clock table: FAIL {name} has no {corner} row in {args.base_name}")
            base, new = base_srams.get((corner, name)), new_srams.get((corner, name))
            cells += [" / ".join(f"{value[index]:.1f}" if value else "-" for value in (base, new)) for index in (0, 1)]
        lines.append(f"| {name.split('.')[1]} | " + " | ".join(cells) + " |")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"clock table: written to {args.out}")
    if failed:
        print("clock table: FAIL " + ", ".join(failed) + f", against {LIMIT} ps")
        sys.exit(1)
    print(f"clock table: PASS the registers' mean latency is within {LIMIT} ps of {args.base_name}'s at SS and FF")


if __name__ == "__main__":
    main()
