#!/usr/bin/env python3
# Netlist copy with one scan chain broken

import argparse
import json
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain table of the netlist")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # take the flop in the middle of the chain
    table = json.loads(pathlib.Path(args.chains).read_text())
    flops = next(entry["flops"] for entry in table["chains"] if entry["chain"] == args.chain)
    flop = flops[len(flops) // 2]
    if table["level"] == "top" and flop.startswith("u_lane"):
        sys.exit("break chain: pick a chain of the top's own flops")

    # find its instance
    text = pathlib.Path(args.netlist).read_text()
    name = re.escape("\\" + flop + " ") if re.search(r"[^A-Za-z0-9_]", flop) else re.escape(flop) + r"\s"
    found = re.search(r"\bSDF\w+\s+" + name + r"\s*\((.*?)\);", text, re.DOTALL)
    if not found:
        sys.exit(f"break chain: no instance {flop}")
    pins = found.group(1)

    # feed its scan input from its data input
    data = re.search(r"\.D\((.*?)\)(?=,|\s*$)", pins, re.DOTALL).group(1)
    scan = re.search(r"\.SI\((.*?)\)(?=,|\s*$)", pins, re.DOTALL)
    broken = pins[:scan.start()] + f".SI({data})" + pins[scan.end():]
    text = text[:found.start(1)] + broken + text[found.end(1):]

    pathlib.Path(args.out).write_text(text)
    print(f"break chain: chain {args.chain}, flop {len(flops) // 2 + 1} of {len(flops)} ({flop}) "
          f"takes its scan input from its data input {data.strip()}")


if __name__ == "__main__":
    main()
