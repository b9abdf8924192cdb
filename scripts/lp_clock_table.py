#!/usr/bin/env python3
"""Clock table of release 1.5 against release 1.4"""
import argparse
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
# corners at which the registers' mean latency must stay within LIMIT of release 1.4's
HELD = ("SS", "FF")
LIMIT = 2.0


def read(folder, release):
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
    if len(srams) != 8 * len(CORNERS):
        sys.exit(f"clock table: FAIL {len(srams)} SRAM rows in {folder} for {release}, not {8 * len(CORNERS)}")
    return registers, srams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base_registers, base_srams = read(args.folder, "r14")
    new_registers, new_srams = read(args.folder, "r15")

    # registers' mean latency
    lines = ["Registers' mean latency (ps)", "", "| Corner | Release 1.4 | Release 1.5 | Change |", "|---|---|---|---|"]
    failed = []
    for corner in CORNERS:
        base, new = base_registers[corner][0], new_registers[corner][0]
        lines.append(f"| {corner} | {base:.1f} | {new:.1f} | {new - base:+.1f} |")
        print(f"clock table: {corner} register mean latency {base:.1f} ps in release 1.4, {new:.1f} ps now ({new - base:+.1f})")
        if corner in HELD and abs(new - base) > LIMIT:
            failed.append(f"{corner} mean latency moved {new - base:+.1f} ps")

    # SRAM clock pins
    lines += ["", "SRAM clock pins: arrival and slew (ps), release 1.4 / release 1.5", "",
              "| SRAM | " + " | ".join(f"{corner} arrival | {corner} slew" for corner in CORNERS) + " |",
              "|---|" + "---|---|" * len(CORNERS)]
    names = sorted({name for (_, name) in new_srams})
    for name in names:
        cells = []
        for corner in CORNERS:
            if (corner, name) not in base_srams:
                sys.exit(f"clock table: FAIL {name} has no {corner} row in release 1.4")
            base, new = base_srams[(corner, name)], new_srams[(corner, name)]
            cells += [f"{base[0]:.1f} / {new[0]:.1f}", f"{base[1]:.1f} / {new[1]:.1f}"]
        lines.append(f"| {name.split('.')[1]} | " + " | ".join(cells) + " |")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"clock table: written to {args.out}")
    if failed:
        print("clock table: FAIL " + ", ".join(failed) + f", against {LIMIT} ps")
        sys.exit(1)
    print(f"clock table: PASS the registers' mean latency is within {LIMIT} ps of release 1.4's at SS and FF")


if __name__ == "__main__":
    main()
