#!/usr/bin/env python3
# Netlist copy with one macro off its clock gate

import argparse
import pathlib
import re
import sys

MACRO_CELL = "fakeram7_256x256"
CLOCK_PIN = re.compile(r"\.clk\s*\(\s*([^)]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="flat netlist of mrtf_lane")
    parser.add_argument("--macro", type=int, choices=(0, 1), required=True, help="macro of group 0 or 1")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="netlist copy to write")
    args = parser.parse_args()

    text = args.netlist.read_text()
    name = f"\\u_bloom.u_sram{args.macro}.u_ram "

    # find the macro's instance
    start = text.find(f"{MACRO_CELL} {name}")
    if start < 0:
        sys.exit(f"bypass gate: no {MACRO_CELL} {name.strip()} in {args.netlist}")
    end = text.find(");", start)
    statement = text[start:end]

    # move its clock pin to the lane's clock port
    pins = CLOCK_PIN.findall(statement)
    if len(pins) != 1:
        sys.exit(f"bypass gate: {len(pins)} clk pins on {name.strip()}")
    if pins[0] == "clk":
        sys.exit(f"bypass gate: {name.strip()} is already on the lane's clk")
    changed = CLOCK_PIN.sub(".clk(clk)", statement)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:start] + changed + text[end:])
    print(f"bypass gate: {name.strip()} clk moved from {pins[0]} to clk in {args.out}")


if __name__ == "__main__":
    main()
