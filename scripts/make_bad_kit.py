#!/usr/bin/env python3
"""Damaged copies of the updated kit for the kit check."""

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAULTS = ROOT / "tests" / "cases" / "kit" / "faults.txt"
LIB = "lib/NLDM"


def read(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def write(path, text):
    path = Path(path)
    if path.is_symlink() or path.exists():
        path.unlink()
    if str(path).endswith(".gz"):
        with gzip.GzipFile(path, "wb", mtime=0) as target:
            target.write(text.encode())
    else:
        path.write_text(text)


def mirror(kit, folder):
    """Link every file of the kit into the folder."""
    if folder.exists():
        shutil.rmtree(folder)
    for path in sorted(kit.rglob("*")):
        if path.is_dir() and not path.is_symlink():
            continue
        target = folder / path.relative_to(kit)
        target.parent.mkdir(parents=True, exist_ok=True)
        os.symlink(os.path.realpath(path), target)


def edit_rows(text, header, edit):
    """Apply edit to the rows of the first table under header; edit returns new words or None to stop."""
    lines = text.splitlines()
    start = lines.index(header)
    for index in range(start + 1, len(lines)):
        words = lines[index].split()
        if lines[index] == "END DIST":
            break
        if len(words) == 4 and not lines[index].startswith("DIST"):
            result = edit(words)
            if result is None:
                break
            lines[index] = " ".join(result)
    return "\n".join(lines) + "\n"


def cell_text(text, name):
    match = re.search(r"(?ms)^  cell \(" + re.escape(name) + r"\) \{.*?^  \}\n", text)
    if not match:
        sys.exit(f"bad kit: cell {name} not found")
    return match.group(0)


def damage(name, folder, platform):
    rules = folder / "rcx_patterns.rules"
    set_rc = folder / "setRC.tcl"
    once = {"done": False}

    def first_only(change):
        def edit(words):
            if once["done"]:
                return None
            once["done"] = True
            return change(words)
        return edit

    if name == "m2_factor_of_m4":
        text = read(set_rc)
        old = re.search(r"-layer M2 -resistance \S+ -capacitance (\S+)", read(platform / "setRC.tcl")).group(1)
        write(set_rc, re.sub(r"(-layer M2 -resistance \S+ -capacitance )\S+",
                             lambda match: match.group(1) + "%.9g" % (float(old) * 1.06), text))
    elif name == "via_resistance":
        write(set_rc, re.sub(r"(-via V4 -resistance )(\S+)",
                             lambda match: match.group(1) + "%.9g" % (float(match.group(2)) * 1.1), read(set_rc)))
    elif name == "rc_unparsed":
        write(set_rc, read(set_rc) + "set_layer_rc -layer M2 -corner slow -capacitance 0.2\n")
    elif name == "m5_coupling_kept":
        installed = read(platform / "rcx_patterns.rules").splitlines()
        row = installed[installed.index("Metal 5 OVER 0") + 2].split()
        write(rules, edit_rows(read(rules), "Metal 5 OVER 0",
                               first_only(lambda words: [words[0], row[1], words[2], words[3]])))
    elif name == "m3_resistance":
        text = read(rules)
        for level in (4, 5):
            text = edit_rows(text, f"Metal 3 UNDER {level}",
                             lambda words: words[:3] + ["%.9g" % (float(words[3]) * 1.1)])
        write(rules, text)
    elif name == "m8_fringe_scaled":
        write(rules, edit_rows(read(rules), "Metal 8 OVER 0",
                               first_only(lambda words: words[:2] + ["%.9g" % (float(words[2]) * 1.06), words[3]])))
    elif name == "resover_scaled":
        write(rules, edit_rows(read(rules), "Metal 2 RESOVER 0",
                               first_only(lambda words: ["%.9g" % (float(words[0]) * 1.1 + 0.001)] + words[1:])))
    elif name == "rules_unparsed":
        lines = read(rules).splitlines()
        lines.insert(lines.index("Metal 4 UNDER 5") + 2, "0.01 0 0 0 0")
        write(rules, "\n".join(lines) + "\n")
    elif name == "rules_missing":
        rules.unlink()
    elif name == "xp33_kept":
        path = f"{LIB}/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
        write(folder / path, read(platform / path))
    elif name == "allowed_removed":
        path = folder / LIB / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
        text = read(path)
        write(path, text.replace(cell_text(text, "BUFx2_ASAP7_75t_L"), ""))
    elif name == "slvt_flop_kept":
        path = f"{LIB}/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib"
        flop = cell_text(read(platform / path), "DFFHQNx1_ASAP7_75t_SL")
        text = read(folder / path).rstrip()
        write(folder / path, text[:-1] + flop + "\n}\n")
    elif name == "lef_banned_kept":
        path = "lef/asap7sc7p5t_28_SL_1x_220121a.lef"
        write(folder / path, read(platform / path))
    elif name == "list_short":
        lines = read(folder / "banned_cells.txt").splitlines()
        write(folder / "banned_cells.txt", "\n".join(lines[:-1]) + "\n")
    else:
        sys.exit(f"bad kit: no recipe for fault {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kit = Path(args.kit)
    if not (kit / "banned_cells.txt").is_file():
        sys.exit(f"bad kit: no kit at {kit}")
    for line in FAULTS.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, check, text = line.split(None, 2)
        folder = Path(args.out) / name
        mirror(kit, folder)
        damage(name, folder, Path(args.platform))
        print(f"bad kit {name}: {text} (for {check})")


if __name__ == "__main__":
    main()
