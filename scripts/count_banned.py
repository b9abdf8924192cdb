#!/usr/bin/env python3
"""Banned cells in a netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "generate", "endgenerate"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(", re.MULTILINE)


def instances(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    modules = set(re.findall(r"^\s*module\s+(\\\S+|[\w$]+)", text, flags=re.MULTILINE))
    masters = Counter()
    for master, _ in INSTANCE.findall(text):
        if master not in KEYWORDS and master not in modules:
            masters[master] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--banned", default="build/kit/banned_cells.txt", help="banned masters, one a line")
    args = parser.parse_args()
    banned = set(Path(args.banned).read_text().split())
    if not banned:
        sys.exit(f"banned cells: {args.banned} lists no master")
    total = 0
    for netlist in args.netlist:
        masters = instances(netlist)
        if not masters:
            sys.exit(f"banned cells: {netlist} holds no cell instance")
        found = {master: count for master, count in masters.items() if master in banned}
        print(f"banned cells: {netlist}: {sum(masters.values())} instances of {len(masters)} masters")
        for master, count in sorted(found.items()):
            print(f"banned cells: {netlist}: {master} {count}")
        count = sum(found.values())
        print(f"banned cells: {netlist}: total {count}")
        total += count
    print(f"banned cells: {'FAIL' if total else 'PASS'}, {total} banned instances in {len(args.netlist)} netlists")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
