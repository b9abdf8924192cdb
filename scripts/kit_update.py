#!/usr/bin/env python3
"""Updated ASAP7 kit."""

import argparse
import gzip
import os
import re
import shutil
import sys
from multiprocessing import Pool
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
THRESHOLDS = ("LVT", "RVT", "SLVT")
LOGIC_GROUPS = {"INVBUF": "220122", "SIMPLE": "211120", "AO": "211120", "OA": "211120"}
SEQUENTIAL_DATE = "220123"
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = tuple(f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL"))
# SRAMs whose views the kit carries as installed: release 1.0 to 1.5 and release 1.6
SRAMS = ("fakeram_256x64", "fakeram7_256x256")

# wire capacitance factors of the update, 1.00 on the layers not named
CAPACITANCE_FACTORS = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}

# The estimate lines of setRC.tcl stand for wires on any layer before routing. They take the larger
# factor, so that an estimate never reads less capacitance than the routed wires will have.
ESTIMATE_FACTOR = 1.10

# Every xp33 cell is banned, and every SLVT flop: a cell with an ff group. SLVT latches and clock gates
# stay, as the update names flops alone.
XP33 = re.compile(r"xp33_ASAP7_75t_(L|R|SL)$")
CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
STATE_GROUP = re.compile(r"^\s*(ff|ff_bank)\s*\(", re.MULTILINE)


def liberty_names():
    names = []
    for corner in CORNERS:
        for vt in THRESHOLDS:
            for group, date in LOGIC_GROUPS.items():
                names.append(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib.gz")
            names.append(f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_{SEQUENTIAL_DATE}.lib")
    return names


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def write_text(path, text):
    if str(path).endswith(".gz"):
        with gzip.GzipFile(path, "wb", compresslevel=6, mtime=0) as target:
            target.write(text.encode())
    else:
        Path(path).write_text(text)


TOKEN = re.compile(r'\\.|"|/\*|\*/|[{}]')


def brace_delta(line, state):
    """Count the braces outside comments and strings. The state is None, "comment" or "string"."""
    delta = 0
    for match in TOKEN.finditer(line):
        token = match.group()
        if state == "comment":
            if token == "*/":
                state = None
        elif state == "string":
            if token == '"':
                state = None
        elif token == '"':
            state = "string"
        elif token == "/*":
            state = "comment"
        elif token == "{":
            delta += 1
        elif token == "}":
            delta -= 1
    return delta, state


def split_cells(text):
    """Split a Liberty library into its cells and the text around them."""
    lines = text.splitlines(keepends=True)
    pieces = []
    depth = 0
    state = None
    current = []
    cell = None
    for line in lines:
        if cell is None and depth == 1 and state is None:
            match = CELL_HEADER.match(line)
            if match:
                pieces.append(("text", None, "".join(current)))
                current = []
                cell = match.group(1)
        current.append(line)
        delta, state = brace_delta(line, state)
        depth += delta
        if depth < 0:
            raise ValueError("unbalanced braces")
        if cell is not None and depth == 1:
            pieces.append(("cell", cell, "".join(current)))
            current = []
            cell = None
    if cell is not None or depth != 0:
        raise ValueError("library ends inside a group")
    pieces.append(("text", None, "".join(current)))
    return pieces


def is_banned(name, body):
    if XP33.search(name):
        return True
    return name.endswith("_ASAP7_75t_SL") and STATE_GROUP.search(body) is not None


def filter_liberty(job):
    source, target = job
    pieces = split_cells(read_text(source))
    kept = []
    banned = []
    for kind, name, text in pieces:
        if kind == "cell" and is_banned(name, text):
            banned.append(name)
            continue
        kept.append(text)
    write_text(target, "".join(kept))
    cells = sum(1 for kind, _, _ in pieces if kind == "cell")
    return Path(source).name, cells, banned


def filter_cell_lef(source, target, banned):
    lines = Path(source).read_text().splitlines(keepends=True)
    kept = []
    removed = []
    macro = None
    for line in lines:
        words = line.split()
        if macro is None and len(words) == 2 and words[0] == "MACRO":
            macro = words[1]
            block = []
        if macro is None:
            kept.append(line)
            continue
        block.append(line)
        if words == ["END", macro]:
            if macro in banned or XP33.search(macro):
                removed.append(macro)
            else:
                kept.extend(block)
            macro = None
    if macro is not None:
        raise ValueError(f"{source}: MACRO {macro} has no END")
    Path(target).write_text("".join(kept))
    return removed


def routing_layers(tech_lef):
    """Routing layers of the technology LEF, bottom up."""
    layers = []
    name = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words[:2] == ["TYPE", "ROUTING"] and name not in layers:
            layers.append(name)
        elif name and words == ["END", name]:
            name = None
    return layers


def number(value):
    return "%.9g" % value


def scale_tech_lef(source, target):
    """Scale the capacitance statements of each routing layer, and return how many there were."""
    scaled = 0
    layer = None
    lines = []
    for line in Path(source).read_text().splitlines(keepends=True):
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        factor = CAPACITANCE_FACTORS.get(layer, 1.0)
        match = re.match(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$", line.rstrip("\n"))
        if match:
            line = match.group(1) + number(float(match.group(2)) * factor) + match.group(3) + "\n"
            scaled += 1
        lines.append(line)
    Path(target).write_text("".join(lines))
    return scaled


def scale_set_rc(source, target):
    layer_line = re.compile(r"^(set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(\s*)$")
    wire_line = re.compile(r"^(set_wire_rc\s+-(?:signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(\s*)$")
    lines = ["# Wire capacitance of the kit update: M1 to M3 times 1.10, M4 to M7 times 1.06,\n",
             "# and the estimate lines times 1.10. Resistance is unchanged.\n"]
    for line in Path(source).read_text().splitlines(keepends=True):
        text = line.rstrip("\n")
        match = layer_line.match(text)
        if match:
            factor = CAPACITANCE_FACTORS.get(match.group(2), 1.0)
            text = match.group(1) + number(float(match.group(3)) * factor) + match.group(4)
        else:
            match = wire_line.match(text)
            if match:
                text = match.group(1) + number(float(match.group(2)) * ESTIMATE_FACTOR) + match.group(3)
            elif text.strip() and not text.startswith("#") and not text.startswith("set_layer_rc -via"):
                raise ValueError(f"{source}: line not understood: {text}")
        lines.append(text + "\n")
    Path(target).write_text("".join(lines))


def scale_rules(source, target, layers):
    """Scale the coupling and fringe columns of every table but RESOVER by the factor of its metal.

    A row of an OVER, UNDER, OVERUNDER or DIAGUNDER table holds the distance to the neighbour, the
    coupling and the fringe (or diagonal) capacitance per unit length, and the resistance. A RESOVER row
    holds distances and the resistance alone. Metal N is the Nth routing layer of the technology LEF."""
    metal = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
    fixed = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*|"
                       r"DensityModel \d+|END DensityModel \d+|WIDTH Table .*|END DIST)$")
    header = re.compile(r"^DIST count (\d+) width \S+$")
    lines = []
    level = None
    kind = None
    rows_left = 0
    scaled = 0
    for line_number, line in enumerate(Path(source).read_text().splitlines(), 1):
        text = line.strip()
        match = metal.match(text)
        if match:
            level = int(match.group(1))
            kind = match.group(2)
            lines.append(line)
            continue
        match = header.match(text)
        if match:
            rows_left = int(match.group(1))
            lines.append(line)
            continue
        if not text or fixed.match(text):
            lines.append(line)
            continue
        columns = text.split()
        if rows_left <= 0 or len(columns) != 4 or level is None:
            raise ValueError(f"{source}:{line_number}: line not understood: {line}")
        rows_left -= 1
        if kind != "RESOVER":
            name = layers[level - 1] if level <= len(layers) else None
            factor = CAPACITANCE_FACTORS.get(name, 1.0)
            if factor != 1.0:
                columns[1] = number(float(columns[1]) * factor)
                columns[2] = number(float(columns[2]) * factor)
                scaled += 1
            line = " ".join(columns)
        lines.append(line)
    Path(target).write_text("\n".join(lines) + "\n")
    return scaled


def link(source, target):
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(source), target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    platform = Path(args.platform)
    out = Path(args.out)
    lib_out = out / "lib" / "NLDM"
    lef_out = out / "lef"
    if out.exists():
        shutil.rmtree(out)
    lib_out.mkdir(parents=True)
    lef_out.mkdir(parents=True)

    # filter the Liberty files
    jobs = [(platform / "lib" / "NLDM" / name, lib_out / name) for name in liberty_names()]
    for source, _ in jobs:
        if not source.exists():
            sys.exit(f"kit: missing {source}")
    banned = set()
    with Pool(args.jobs) as pool:
        for name, cells, removed in pool.imap(filter_liberty, jobs):
            banned.update(removed)
            print(f"kit: {name}: {cells} cells, {len(removed)} banned removed")

    # filter the cell LEFs and copy the technology LEF
    layers = routing_layers(platform / "lef" / TECH_LEF)
    print(f"kit: routing layers {' '.join(layers)}")
    scaled = scale_tech_lef(platform / "lef" / TECH_LEF, lef_out / TECH_LEF)
    print(f"kit: {TECH_LEF}: {scaled} capacitance statements scaled")
    for name in CELL_LEFS:
        removed = filter_cell_lef(platform / "lef" / name, lef_out / name, banned)
        banned.update(removed)
        print(f"kit: {name}: {len(removed)} banned macros removed")

    # keep the SRAMs' views and the cells' GDS as installed
    for sram in SRAMS:
        for view in (platform / "lib" / "NLDM" / f"{sram}.lib", platform / "lef" / f"{sram}.lef"):
            if not view.exists():
                sys.exit(f"kit: missing {view}")
        link(platform / "lib" / "NLDM" / f"{sram}.lib", lib_out / f"{sram}.lib")
        link(platform / "lef" / f"{sram}.lef", lef_out / f"{sram}.lef")
    link(platform / "gds", out / "gds")

    # scale the wire capacitance
    scale_set_rc(platform / "setRC.tcl", out / "setRC.tcl")
    print("kit: setRC.tcl written")
    rows = scale_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules", layers)
    print(f"kit: rcx_patterns.rules: {rows} table rows scaled")

    # list the banned masters
    (out / "banned_cells.txt").write_text("".join(name + "\n" for name in sorted(banned)))
    print(f"kit: {len(banned)} banned masters in {out / 'banned_cells.txt'}")


if __name__ == "__main__":
    main()
