#!/usr/bin/env python3
"""Check of the updated kit against the installed one."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# capacitance ratios of the update by layer, 1.00 elsewhere, and of the set_wire_rc estimates
EXPECTED = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}
ESTIMATE = 1.10
TOLERANCE = 1e-7
CORNERS = ("SS", "TT", "FF")
THRESHOLDS = ("LVT", "RVT", "SLVT")
GROUPS = (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120"))
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = tuple(f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL"))
SRAM_FILES = ("lib/NLDM/fakeram_256x64.lib", "lef/fakeram_256x64.lef")


class Failed(Exception):
    pass


class Check:
    def __init__(self):
        self.failures = []
        self.cache = {}

    def fail(self, check, message):
        self.failures.append(check)
        count = self.failures.count(check)
        if count <= 5:
            print(f"FAIL {check}: {message}")
        elif count == 6:
            print(f"FAIL {check}: more differences, not printed")

    # Parsed files are kept by their real path, because the damaged kits of the self-test link to the
    # files of the written kit.
    def parsed(self, path, parser):
        real = os.path.realpath(path)
        key = (parser.__name__, real, os.path.getmtime(real), os.path.getsize(real))
        if key not in self.cache:
            self.cache[key] = parser(path)
        return self.cache[key]


def ratio_ok(old, new, factor):
    if old == 0.0:
        return new == 0.0
    return abs(new / old - factor) <= TOLERANCE * factor


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def liberty_files():
    names = []
    for corner in CORNERS:
        for vt in THRESHOLDS:
            names += [f"lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib.gz" for group, date in GROUPS]
            names.append(f"lib/NLDM/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
    return names


def liberty_cells(path):
    """Header and cells of a Liberty file, split at every cell header, the library's closing brace left out."""
    text = read_text(path).rstrip()
    if not text.endswith("}"):
        raise Failed(f"{path} does not end with a closing brace")
    text = text[:-1]
    parts = re.split(r"(?m)^(?=[ \t]*cell\s*\()", text)
    cells = {}
    for part in parts[1:]:
        name = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)', part).group(1)
        if name in cells:
            raise Failed(f"{path}: cell {name} twice")
        cells[name] = part.rstrip()
    return parts[0].rstrip(), cells


def banned_cell(name, text):
    if re.search(r"xp33_ASAP7_75t_(L|R|SL)$", name):
        return True
    return name.endswith("_ASAP7_75t_SL") and re.search(r"(?m)^\s*(ff|ff_bank)\s*\(", text) is not None


def joined(lines):
    return "\n".join(line for line in lines if line.strip())


def lef_macros(path):
    lines = Path(path).read_text().splitlines()
    head, tail, macros = [], [], {}
    current = None
    for line in lines:
        words = line.split()
        if current is None and len(words) == 2 and words[0] == "MACRO":
            current = words[1]
            block = []
            tail = []
        if current is None:
            (tail if macros else head).append(line)
            continue
        block.append(line)
        if words == ["END", current]:
            macros[current] = "\n".join(block)
            current = None
    if current is not None:
        raise Failed(f"{path}: MACRO {current} has no END")
    return joined(head), joined(tail), macros


def routing_layers(path):
    layers = []
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words[:2] == ["TYPE", "ROUTING"] and name not in layers:
            layers.append(name)
        elif name and words == ["END", name]:
            name = None
    return layers


def lef_capacitance(path):
    """Capacitance statements by layer, and the other lines."""
    values = {}
    other = []
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        match = re.match(r"^\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+(\S+)\s*;", line)
        if match:
            values.setdefault(layer, []).append((match.group(1).split()[0], float(match.group(2))))
        else:
            other.append(line)
    return values, other


def set_rc(path):
    entries = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$", text)
        if match:
            entries["layer " + match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        match = re.match(r"^set_layer_rc -via (\S+) -resistance (\S+)$", text)
        if match:
            entries["via " + match.group(1)] = (float(match.group(2)), None)
            continue
        match = re.match(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$", text)
        if match:
            entries["wire " + match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        raise Failed(f"{path}:{number}: unparsed line: {text}")
    return entries


def rules(path):
    """Lines of an extraction rules file as (kind, metal, table, words)."""
    items = []
    metal = table = None
    rows_left = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        words = text.split()
        if not text:
            continue
        match = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)( .*)?$", text)
        if match:
            if rows_left:
                raise Failed(f"{path}:{number}: table ends {rows_left} rows short")
            metal, table = int(match.group(1)), match.group(2)
            items.append(("header", metal, table, text))
            continue
        match = re.match(r"^DIST count (\d+) width (\S+)$", text)
        if match:
            rows_left = int(match.group(1))
            items.append(("header", metal, table, text))
            continue
        if re.match(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate [\d. ]+|"
                    r"DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:[\d. ]*|END DIST)$", text):
            if text == "END DIST" and rows_left:
                raise Failed(f"{path}:{number}: table ends {rows_left} rows short")
            items.append(("header", metal, table, text))
            continue
        if rows_left and len(words) == 4 and metal is not None:
            try:
                values = [float(word) for word in words]
            except ValueError:
                raise Failed(f"{path}:{number}: unparsed line: {text}")
            rows_left -= 1
            items.append(("row", metal, table, values))
            continue
        raise Failed(f"{path}:{number}: unparsed line: {text}")
    return items


def check_files(check, kit, platform):
    print("files: every file of the kit")
    names = ["setRC.tcl", "rcx_patterns.rules", "banned_cells.txt", f"lef/{TECH_LEF}"]
    names += [f"lef/{name}" for name in CELL_LEFS] + liberty_files() + list(SRAM_FILES)
    missing = [name for name in names if not (kit / name).is_file()]
    for name in missing:
        check.fail("files", f"missing {kit / name}")
    print(f"files: {len(names) - len(missing)} of {len(names)} present")
    for name in SRAM_FILES:
        if (kit / name).is_file() and (kit / name).read_bytes() != (platform / name).read_bytes():
            check.fail("files", f"{name} differs from the installed view")
    return not missing


def check_set_rc(check, kit, platform):
    print("setRC.tcl: capacitance and resistance of every layer, via and estimate")
    old = check.parsed(platform / "setRC.tcl", set_rc)
    new = check.parsed(kit / "setRC.tcl", set_rc)
    if sorted(old) != sorted(new):
        check.fail("setrc", f"entries differ: {sorted(set(old) ^ set(new))}")
    for key in sorted(set(old) & set(new)):
        (old_res, old_cap), (new_res, new_cap) = old[key], new[key]
        kind, name = key.split()
        factor = ESTIMATE if kind == "wire" else EXPECTED.get(name, 1.0)
        if new_res != old_res:
            check.fail("setrc", f"{key} resistance {new_res:g}, installed {old_res:g}")
        if old_cap is not None and not ratio_ok(old_cap, new_cap, factor):
            check.fail("setrc", f"{key} capacitance ratio {new_cap / old_cap:.6f}, expected {factor:.2f}")
        elif old_cap is not None:
            print(f"setRC.tcl: {key} capacitance x{factor:.2f}, resistance kept")


def check_tech_lef(check, kit, platform):
    print(f"{TECH_LEF}: capacitance of each routing layer")
    old, old_other = lef_capacitance(platform / "lef" / TECH_LEF)
    new, new_other = lef_capacitance(kit / "lef" / TECH_LEF)
    if old_other != new_other:
        check.fail("tech_lef", "lines other than capacitance differ from the installed LEF")
    if sorted(old) != sorted(new) or any(len(old[layer]) != len(new[layer]) for layer in old):
        check.fail("tech_lef", "capacitance statements differ in number from the installed LEF")
        return
    for layer in old:
        factor = EXPECTED.get(layer, 1.0)
        for (kind, value), (_, scaled) in zip(old[layer], new[layer]):
            if not ratio_ok(value, scaled, factor):
                check.fail("tech_lef", f"{layer} {kind} ratio {scaled / value:.6f}, expected {factor:.2f}")
    print(f"{TECH_LEF}: {sum(len(values) for values in old.values())} capacitance statements checked"
          + ("" if old else " (the installed LEF carries none)"))


def check_rules(check, kit, platform):
    print("rcx_patterns.rules: every table row")
    layers = routing_layers(platform / "lef" / TECH_LEF)
    old = check.parsed(platform / "rcx_patterns.rules", rules)
    new = check.parsed(kit / "rcx_patterns.rules", rules)
    if len(old) != len(new):
        check.fail("rules", f"{len(new)} lines against {len(old)} installed")
        return
    ratios = {}
    for index, (before, after) in enumerate(zip(old, new)):
        kind, metal, table, words = before
        if after[:3] != before[:3] or (kind == "header" and after[3] != words):
            check.fail("rules", f"line {index + 1} of the tables differs in structure: {after[3]}")
            return
        if kind != "row":
            continue
        name = layers[metal - 1] if metal <= len(layers) else f"Metal {metal}"
        factor = 1.0 if table == "RESOVER" else EXPECTED.get(name, 1.0)
        distance, coupling, fringe, resistance = words
        if after[3][0] != distance or after[3][3] != resistance:
            check.fail("rules", f"Metal {metal} {table}: distance or resistance changed at row {words}")
        if table == "RESOVER":
            if after[3][1:3] != words[1:3]:
                check.fail("rules", f"Metal {metal} RESOVER: a distance column changed at row {words}")
            continue
        for column, value, scaled in (("coupling", coupling, after[3][1]), ("fringe", fringe, after[3][2])):
            if not ratio_ok(value, scaled, factor):
                check.fail("rules", f"{name} {table} {column} {scaled:g}, installed {value:g}, expected x{factor:.2f}")
            elif value:
                seen = ratios.setdefault(name, [0, factor])
                seen[0] += 1
    for name in layers:
        count, factor = ratios.get(name, [0, EXPECTED.get(name, 1.0)])
        print(f"rcx_patterns.rules: {name} {count} capacitances x{factor:.2f}, resistances kept")


def check_cells(check, kit, platform):
    print("Liberty: remaining cells are the installed ones less the banned")
    banned = set()
    for name in liberty_files():
        old_head, old_cells = check.parsed(platform / name, liberty_cells)
        new_head, new_cells = check.parsed(kit / name, liberty_cells)
        removed = {cell for cell, text in old_cells.items() if banned_cell(cell, text)}
        banned |= removed
        expected = set(old_cells) - removed
        left = removed & set(new_cells)
        lost = expected - set(new_cells)
        extra = set(new_cells) - set(old_cells)
        if left:
            check.fail("liberty", f"{name}: banned cells left: {sorted(left)}")
        if lost:
            check.fail("liberty", f"{name}: allowed cells missing: {sorted(lost)}")
        if extra:
            check.fail("liberty", f"{name}: cells not installed: {sorted(extra)}")
        changed = [cell for cell in expected & set(new_cells) if new_cells[cell] != old_cells[cell]]
        if changed or new_head != old_head:
            check.fail("liberty", f"{name}: text of kept cells or header changed: {sorted(changed)[:5]}")
        print(f"Liberty: {Path(name).name}: {len(new_cells)} of {len(old_cells)} cells, {len(removed)} banned")

    print("LEF: remaining macros are the installed ones less the banned")
    for name in CELL_LEFS:
        old_head, old_tail, old_macros = check.parsed(platform / "lef" / name, lef_macros)
        new_head, new_tail, new_macros = check.parsed(kit / "lef" / name, lef_macros)
        removed = {macro for macro in old_macros if macro in banned or "xp33_ASAP7_75t_" in macro}
        expected = set(old_macros) - removed
        if set(new_macros) != expected:
            check.fail("lef", f"{name}: banned left {sorted(removed & set(new_macros))}, "
                       f"allowed missing {sorted(expected - set(new_macros))}")
        if (new_head, new_tail) != (old_head, old_tail) or any(new_macros[m] != old_macros[m]
                                                              for m in expected & set(new_macros)):
            check.fail("lef", f"{name}: text outside the removed macros changed")
        print(f"LEF: {name}: {len(new_macros)} of {len(old_macros)} macros, {len(removed)} banned")

    print("banned_cells.txt: the banned masters, one a line")
    listed = (kit / "banned_cells.txt").read_text().split()
    if sorted(listed) != sorted(banned) or len(listed) != len(set(listed)):
        check.fail("banned_list", f"{len(listed)} listed against {len(banned)} banned: "
                   f"missing {sorted(banned - set(listed))[:5]}, extra {sorted(set(listed) - banned)[:5]}")
    print(f"banned_cells.txt: {len(banned)} masters")


def run(kit, platform, check):
    try:
        if not check_files(check, kit, platform):
            return
        for step in (check_set_rc, check_tech_lef, check_rules, check_cells):
            try:
                step(check, kit, platform)
            except Failed as error:
                check.fail(step.__name__[6:].replace("set_rc", "setrc"), str(error))
    except OSError as error:
        check.fail("files", str(error))


def selftest(kit, cases, platform, faults):
    passed = failed = 0
    shared = Check()
    print("=== self-test on the written kit: expect no failure")
    run(kit, platform, shared)
    if shared.failures:
        print(f"self-test: the written kit fails ({sorted(set(shared.failures))}), so faults cannot be told apart")
        return False
    for line in Path(faults).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, expected, _ = line.split(None, 2)
        print(f"=== self-test {name}: expect a failure of {expected}")
        shared.failures = []
        run(Path(cases) / name, platform, shared)
        if expected in shared.failures:
            passed += 1
            print(f"self-test {name}: failed on {expected} as expected")
        else:
            failed += 1
            print(f"self-test {name}: NOT caught (failures: {shared.failures or 'none'})")
    print(f"kit self-test: {passed} passed, {failed} failed")
    return failed == 0 and passed > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--selftest", metavar="FOLDER", help="damaged kits, one a fault, to be caught")
    parser.add_argument("--faults", default="tests/cases/kit/faults.txt")
    args = parser.parse_args()
    platform = Path(args.platform)
    if args.selftest:
        sys.exit(0 if selftest(Path(args.kit), args.selftest, platform, args.faults) else 1)
    check = Check()
    run(Path(args.kit), platform, check)
    if check.failures:
        print(f"kit check: FAIL, {len(check.failures)} differences")
        sys.exit(1)
    print("kit check: PASS")


if __name__ == "__main__":
    main()
