#!/usr/bin/env python3
"""Bad partition DEFs for the floorplan check."""

import argparse
import bisect
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAULTS = ROOT / "tests" / "cases" / "floorplan" / "faults.txt"

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM|COVER) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$")
PLACED = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;")
BLOCKAGE = re.compile(r"^\s*- PLACEMENT .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")

# one spare island flop as the spare stage writes it
SPARE_FLOP = ("spare_90_dff0", "SDFHx1_ASAP7_75t_L")
SPARE_TIE = ("spare_90_tielo0", "TIELOx1_ASAP7_75t_L")
SPARE_NET = "spare_90_lo"
SPARE_PINS = ("CLK", "D", "SE", "SI")
# Keep the spare 2 um clear of every macro and placement blockage, well outside the SRAM halo.
SPARE_CLEARANCE = 2.0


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


def read_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                macros[name] = {"size": None, "block": False}
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                macros[name]["block"] = True
            elif name and words == ["END", name]:
                name = None
    return macros


def free_site(lines, macros, units, width):
    height = round(macros[SPARE_FLOP[1]]["size"][1] * units)
    clearance = round(SPARE_CLEARANCE * units)

    rows = []
    for line in lines:
        found = ROW.match(line)
        if found:
            x, y, orient, count, step = found.groups()
            rows.append((int(y), int(x), int(x) + int(count) * int(step), int(step), orient))
    if not rows:
        raise SystemExit("make_bad_floorplan: no rows")
    rows.sort()
    levels = sorted({row[0] for row in rows})
    taken = {level: [] for level in levels}

    # mark what each row holds
    def take(x0, y0, x1, y1):
        first = bisect.bisect_right(levels, y0 - height)
        for level in levels[first:bisect.bisect_left(levels, y1)]:
            taken[level].append((x0, x1))

    start, end = section(lines, "COMPONENTS")
    for index in range(start + 1, end):
        found = PLACED.match(lines[index])
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in macros or macros[master]["size"] is None:
            raise SystemExit(f"make_bad_floorplan: no LEF size for {master} ({name})")
        size_x, size_y = (round(size * units) for size in macros[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        margin = clearance if macros[master]["block"] else 0
        take(int(x) - margin, int(y) - margin, int(x) + size_x + margin, int(y) + size_y + margin)
    if any(line.startswith("BLOCKAGES ") for line in lines):
        start, end = section(lines, "BLOCKAGES")
        for index in range(start + 1, end):
            found = BLOCKAGE.match(lines[index])
            if found:
                x0, y0, x1, y1 = map(int, found.groups())
                take(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance)

    # take the lowest, then westmost gap that fits
    for y, row_start, row_end, step, orient in rows:
        x = row_start
        for left, right in sorted(taken[y]) + [(row_end, row_end)]:
            if left - x >= width:
                return x, y, orient
            if right > x:
                x = row_start + -(-(right - row_start) // step) * step
    raise SystemExit("make_bad_floorplan: no free gap for the spare")


def nets(lines):
    start, end = section(lines, "NETS")
    found = []
    for index in range(start + 1, end):
        head = re.match(r"^\s*- (\S+)", lines[index])
        if head:
            found.append([head.group(1), index, ""])
        if found:
            found[-1][2] += " " + lines[index]
    return found


def net_holding(lines, text):
    for name, index, body in nets(lines):
        if text in body:
            return name, index
    raise SystemExit(f"make_bad_floorplan: no net holds {text.strip()}")


def clock_leaf(lines):
    _, found = find_component(lines, lambda name, master: master.startswith("SDF") and not name.startswith("spare_"))
    return net_holding(lines, f"( {found.group(2)} CLK )")


def chain_net(lines):
    for name, index, body in nets(lines):
        if re.search(r"\( (?!spare_)\S+ SI \)", body):
            return name, index
    raise SystemExit("make_bad_floorplan: no SI connection found")


def scan_enable(lines):
    return net_holding(lines, "( PIN scan_en )")


def count_up(lines, name, added):
    index = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    count = int(lines[index].split()[1])
    lines[index] = f"{name} {count + added} ;"


# Place the spare flop and its tie cell side by side in a free gap, and tie every flop input
# low except a moved pin, which joins the net that target finds instead.
def add_spare(lines, macros, pin=None, target=None):
    text = "\n".join(lines)
    if f" {SPARE_FLOP[0]} " in text or f" {SPARE_NET} " in text:
        raise SystemExit(f"make_bad_floorplan: the DEF already holds {SPARE_FLOP[0]} or {SPARE_NET}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for _, master in (SPARE_FLOP, SPARE_TIE):
        if master not in macros or macros[master]["size"] is None:
            raise SystemExit(f"make_bad_floorplan: no LEF size for {master}")
    tie_width = round(macros[SPARE_TIE[1]]["size"][0] * units)
    flop_width = round(macros[SPARE_FLOP[1]]["size"][0] * units)
    x, y, orient = free_site(lines, macros, units, tie_width + flop_width)

    if pin is not None:
        name, index = target(lines)
        head = lines[index].index(f"- {name}") + len(f"- {name}")
        lines[index] = f"{lines[index][:head]} ( {SPARE_FLOP[0]} {pin} ){lines[index][head:]}"

    _, end = section(lines, "COMPONENTS")
    lines[end:end] = [
        f"    - {SPARE_TIE[0]} {SPARE_TIE[1]} + PLACED ( {x} {y} ) {orient} ;",
        f"    - {SPARE_FLOP[0]} {SPARE_FLOP[1]} + PLACED ( {x + tie_width} {y} ) {orient} ;",
    ]
    count_up(lines, "COMPONENTS", 2)

    tied = " ".join(f"( {SPARE_FLOP[0]} {name} )" for name in SPARE_PINS if name != pin)
    _, end = section(lines, "NETS")
    lines[end:end] = [f"    - {SPARE_NET} ( {SPARE_TIE[0]} L ) {tied} + USE SIGNAL ;"]
    count_up(lines, "NETS", 1)
    return x, y, orient


def spare_clock(lines, macros):
    add_spare(lines, macros, "CLK", clock_leaf)


def spare_scan_in(lines, macros):
    add_spare(lines, macros, "SI", chain_net)


def spare_scan_enable(lines, macros):
    add_spare(lines, macros, "SE", scan_enable)


EDITS = {
    "pin_swap": pin_swap,
    "sram_west": sram_west,
    "sram_turn": sram_turn,
    "cell_in_halo": cell_in_halo,
    "slvt_flop": slvt_flop,
    "chain_cut": chain_cut,
}
SPARE_EDITS = {
    "spare_clock": spare_clock,
    "spare_scan_in": spare_scan_in,
    "spare_scan_enable": spare_scan_enable,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good", type=Path, help="placed partition DEF")
    parser.add_argument("out", type=Path, help="folder for the bad DEFs")
    parser.add_argument("lef", type=Path, nargs="+", help="cell and macro LEFs of the kit")
    args = parser.parse_args()

    for path in [args.good, *args.lef]:
        if not path.is_file():
            sys.exit(f"make_bad_floorplan: cannot read {path}")
    good = args.good.read_text().splitlines()
    macros = read_macros(args.lef)
    args.out.mkdir(parents=True, exist_ok=True)

    # write the good copy with one tied spare flop
    lines = list(good)
    x, y, orient = add_spare(lines, macros)
    path = args.out / "good_spare.def"
    path.write_text("\n".join(lines) + "\n")
    print(f"make_bad_floorplan: {path} ({SPARE_FLOP[0]} and {SPARE_TIE[0]} at {x} {y} {orient}, tied to {SPARE_NET})")

    # write one copy a fault
    for name, check, text in read_faults():
        lines = list(good)
        if name in EDITS:
            EDITS[name](lines)
        elif name in SPARE_EDITS:
            SPARE_EDITS[name](lines, macros)
        else:
            sys.exit(f"make_bad_floorplan: no edit for fault {name}")
        path = args.out / f"{name}.def"
        path.write_text("\n".join(lines) + "\n")
        print(f"make_bad_floorplan: {path} ({text})")


if __name__ == "__main__":
    main()
