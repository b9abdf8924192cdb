#!/usr/bin/env python3
# Netlist copy with one SRAM off its clock gate

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="flat netlist of mrtf_lane")
    parser.add_argument("--sram", type=int, required=True, help="SRAM 0 to 7 of the Bloom filter")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="netlist copy to write")
    args = parser.parse_args()

    text = args.netlist.read_text()
    name = f"\\u_bloom.u_sram{args.sram}.u_ram "

    # find the SRAM's instance statement
    start = text.find(f"fakeram_256x64 {name}")
    if start < 0:
        sys.exit(f"bypass gate: no SRAM {name.strip()} in {args.netlist}")
    end = text.find(");", start)
    statement = text[start:end]

    # put its clock pin on the lane's clock port
    pins = re.findall(r"\.clk\s*\(\s*([^)]*?)\s*\)", statement)
    if len(pins) != 1:
        sys.exit(f"bypass gate: {len(pins)} clk pins on {name.strip()}")
    changed = re.sub(r"\.clk\s*\(\s*[^)]*?\s*\)", ".clk(clk)", statement)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:start] + changed + text[end:])
    print(f"bypass gate: {name.strip()} clk moved from {pins[0]} to clk in {args.out}")


if __name__ == "__main__":
    main()
