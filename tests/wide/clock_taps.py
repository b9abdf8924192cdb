#!/usr/bin/env python3
# Pin taps of the wide SRAM clock bench

import argparse
import pathlib
import re
import sys

LANES = 8
MACROS = 2
MACRO_CELL = "fakeram7_256x256"
TOP = "mrtf_tb.dut"

ROW_FIELDS = ("valid6", "group6")
RAM_PINS = (("ram_clk", "clk"), ("ram_ce", "ce_in"), ("ram_we", "we_in"))
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
PIN = re.compile(r"\.(\w+)\s*\(")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign")


def lane_module(text):
    match = re.search(r"^module mrtf_lane\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit("clock taps: no module mrtf_lane in the netlist")
    return match.group(0)


def read_instances(module):
    instances = {}
    for match in INSTANCE.finditer(module):
        cell, name = match.groups()
        if cell in KEYWORDS:
            continue
        end = module.find(");", match.end())
        pins = set(PIN.findall(module[match.end():end]))
        instances[name.lstrip("\\")] = (cell, name, pins)
    return instances


def escaped(name):
    return name if name.startswith("\\") else "\\" + name


def flop_output(instances, register):
    # Synthesis keeps the register's name and adds a suffix after '$', and some flops have QN alone.
    found = [key for key in instances if key == register or key.startswith(register + "$")]
    if len(found) != 1:
        sys.exit(f"clock taps: {len(found)} flops named after {register} in the netlist, expected exactly 1")
    cell, name, pins = instances[found[0]]
    if "Q" in pins:
        return f"{TOP}.u_lane{{lane}}.{escaped(name)} .Q", f"{cell} {name} Q"
    if "QN" in pins:
        return f"~{TOP}.u_lane{{lane}}.{escaped(name)} .QN", f"{cell} {name} QN, inverted"
    sys.exit(f"clock taps: flop {found[0]} ({cell}) has neither Q nor QN")


def netlist_taps(path):
    instances = read_instances(lane_module(path.read_text()))
    taps = {}
    notes = []

    # find the stage 6 flops
    for field in ROW_FIELDS:
        expression, note = flop_output(instances, f"u_bloom.{field}")
        taps[field] = [expression]
        notes.append(note)

    # find the macros
    for macro in range(MACROS):
        name = f"u_bloom.u_sram{macro}.u_ram"
        if name not in instances or instances[name][0] != MACRO_CELL:
            sys.exit(f"clock taps: no {MACRO_CELL} {name} in the netlist")
    for port, pin in RAM_PINS:
        taps[port] = [f"{TOP}.u_lane{{lane}}.\\u_bloom.u_sram{macro}.u_ram .{pin}" for macro in reversed(range(MACROS))]
    return taps, notes


def rtl_taps():
    taps = {}
    for field in ROW_FIELDS:
        taps[field] = [f"{TOP}.u_lane{{lane}}.u_bloom.{field}"]
    for port, pin in RAM_PINS:
        taps[port] = [f"{TOP}.u_lane{{lane}}.u_bloom.u_sram{macro}.u_ram.{pin}" for macro in reversed(range(MACROS))]
    return taps


def write_header(taps, out):
    lines = []
    for lane in range(LANES):
        lines.append(f"wide_sram_clocks #(.LANE({lane})) u_lane{lane} (")
        connections = [
            f"    .clk     ({TOP}.u_lane{lane}.clk)",
            f"    .rst_n   ({TOP}.u_lane{lane}.rst_n)",
            f"    .scan_en ({TOP}.u_lane{lane}.scan_en)",
        ]
        for port in list(ROW_FIELDS) + [port for port, _ in RAM_PINS]:
            parts = [part.format(lane=lane) for part in taps[port]]
            expression = parts[0] if len(parts) == 1 else "{" + ",\n        ".join(parts) + "}"
            connections.append(f"    .{port:<7} ({expression})")
        lines.append(",\n".join(connections))
        lines.append(");")
        lines.append("")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="tap the RTL's registers and macro pins")
    source.add_argument("--netlist", type=pathlib.Path, help="flat netlist of mrtf_lane")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="header to write")
    args = parser.parse_args()

    if args.rtl:
        write_header(rtl_taps(), args.out)
        print(f"clock taps: RTL names written to {args.out}")
        return
    if not args.netlist.is_file():
        sys.exit(f"clock taps: no netlist {args.netlist}")
    taps, notes = netlist_taps(args.netlist)
    for note in notes:
        print(f"clock taps: {note}")
    write_header(taps, args.out)
    print(f"clock taps: {len(notes)} flops and {MACROS} macros of {args.netlist} written to {args.out}")


if __name__ == "__main__":
    main()
