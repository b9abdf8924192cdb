#!/usr/bin/env python3
"""Bad partition DEFs for the floorplan check."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAULTS = ROOT / "tests" / "cases" / "floorplan" / "faults.txt"

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM|COVER) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$")


def read_faults():
    faults = []
    for line in FAULTS.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, check, text = line.split(None, 2)
        faults.append((name, check, text))
    return faults


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def find_component(lines, match):
    start, end = section(lines, "COMPONENTS")
    for index in range(start, end):
        found = COMPONENT.match(lines[index])
        if found and match(found.group(2), found.group(3)):
            return index, found
    raise SystemExit("make_bad_floorplan: no component fits the fault")


def set_component(lines, index, found, x=None, y=None, orient=None, master=None):
    head = found.group(1)
    if master is not None:
        head = head.replace(f" {found.group(3)} ", f" {master} ", 1)
    lines[index] = "".join([
        head,
        str(found.group(4) if x is None else x), " ",
        str(found.group(5) if y is None else y),
        found.group(6),
        found.group(7) if orient is None else orient,
        found.group(8),
    ])


def sram(lines, index):
    return find_component(lines, lambda name, master: name == f"u_bloom.u_sram{index}.u_ram")


def pin_swap(lines):
    start, end = section(lines, "PINS")
    places = {}
    pin = None
    for index in range(start, end):
        head = re.match(r"^\s*- (\S+) \+ NET", lines[index])
        if head:
            pin = head.group(1)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", lines[index])
        if place and pin in ("col0_data[3]", "col0_data[4]"):
            places[pin] = (index, place.group(0))
    if len(places) != 2:
        raise SystemExit("make_bad_floorplan: south pins to swap not found")
    (first, text_a), (second, text_b) = places["col0_data[3]"], places["col0_data[4]"]
    lines[first] = lines[first].replace(text_a, text_b)
    lines[second] = lines[second].replace(text_b, text_a)


def sram_west(lines):
    index, found = sram(lines, 0)
    set_component(lines, index, found, x=5000)


def sram_turn(lines):
    index, found = sram(lines, 1)
    set_component(lines, index, found, orient="S")


def cell_in_halo(lines):
    _, target = sram(lines, 0)
    index, found = find_component(lines, lambda name, master: master.startswith("INV"))
    set_component(lines, index, found, x=int(target.group(4)) - 300, y=int(target.group(5)) + 540)


def slvt_flop(lines):
    index, found = find_component(lines, lambda name, master: master == "SDFHx1_ASAP7_75t_L")
    set_component(lines, index, found, master="SDFHx1_ASAP7_75t_SL")


def chain_cut(lines):
    start, end = section(lines, "NETS")
    for index in range(start, end):
        cut, count = re.subn(r" \( \S+ SI \)", "", lines[index], count=1)
        if count:
            lines[index] = cut
            return
    raise SystemExit("make_bad_floorplan: no SI connection found")


EDITS = {
    "pin_swap": pin_swap,
    "sram_west": sram_west,
    "sram_turn": sram_turn,
    "cell_in_halo": cell_in_halo,
    "slvt_flop": slvt_flop,
    "chain_cut": chain_cut,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good", type=Path, help="placed partition DEF")
    parser.add_argument("out", type=Path, help="folder for the bad DEFs")
    args = parser.parse_args()

    if not args.good.is_file():
        sys.exit(f"make_bad_floorplan: cannot read {args.good}")
    good = args.good.read_text().splitlines()
    args.out.mkdir(parents=True, exist_ok=True)

    # write one copy a fault
    for name, check, text in read_faults():
        if name not in EDITS:
            sys.exit(f"make_bad_floorplan: no edit for fault {name}")
        lines = list(good)
        EDITS[name](lines)
        path = args.out / f"{name}.def"
        path.write_text("\n".join(lines) + "\n")
        print(f"make_bad_floorplan: {path} ({text})")


if __name__ == "__main__":
    main()
