#!/usr/bin/env python3
"""Changed-net wiring splice

usage: splice_def.py EDIT_DEF ROUTED_DEF CHANGED_NETS OUT_DEF
"""
import importlib.util
import pathlib
import re
import sys

# the section and entry readers of release 1.3's tie-net splice
_spec = importlib.util.spec_from_file_location(
    "spare_splice", pathlib.Path(__file__).resolve().parent.parent / "spare" / "splice_def.py")
spare_splice = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(spare_splice)
section, entries, pins_of = spare_splice.section, spare_splice.entries, spare_splice.pins_of

ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6"}
TECH_VIA = re.compile(r"^VIA[1-5][2-6]$")


def read_names(path):
    names = [line.split()[0] for line in open(path) if line.strip()]
    if not names:
        sys.exit(f"splice_def: no changed nets in {path}")
    return names


# Only the changed nets' NETS entries come from the routed DEF, and every other line of the edited DEF is
# kept. The splice fails on a changed net that either file lacks, on other pins, on a net left without
# wiring, on wiring above M6, and on a via that neither DEF nor the technology defines.
def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    edit_path, routed_path, names_path, out_path = sys.argv[1:]
    edit = open(edit_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    names = read_names(names_path)

    e0, e1 = section(edit, "NETS")
    r0, r1 = section(routed, "NETS")
    if e0 is None or r0 is None:
        sys.exit("splice_def: a DEF has no NETS section")
    edit_entries = {n: (a, b) for n, a, b in entries(edit, e0, e1)}
    routed_entries = {n: (a, b) for n, a, b in entries(routed, r0, r1)}

    via_defs = set()
    v0, v1 = section(edit, "VIAS")
    if v0 is not None:
        via_defs = {n for n, _a, _b in entries(edit, v0, v1)}
    routed_vias = {}
    w0, w1 = section(routed, "VIAS")
    if w0 is not None:
        routed_vias = {n: routed[a:b] for n, a, b in entries(routed, w0, w1)}

    replace = {}
    added_vias = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]")
        key = key if key in routed_entries else name
        if key not in routed_entries or key not in edit_entries:
            sys.exit(f"splice_def: changed net {name} is missing from a DEF")
        a, b = routed_entries[key]
        text = "\n".join(routed[a:b])
        ea, eb = edit_entries[key]
        if pins_of(text) != pins_of("\n".join(edit[ea:eb])):
            sys.exit(f"splice_def: changed net {name} has other pins in the routed DEF")
        if "+ ROUTED" not in text:
            sys.exit(f"splice_def: changed net {name} has no wiring in the routed DEF")
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text))
        if layers - ALLOWED_LAYERS:
            sys.exit(f"splice_def: changed net {name} is wired on {sorted(layers - ALLOWED_LAYERS)}")
        for via in set(re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", text)) - {"NEW", "RECT", "VIRTUAL", "MASK"}:
            if via in via_defs or TECH_VIA.match(via):
                continue
            if via in routed_vias:
                added_vias[via] = routed_vias[via]
            else:
                sys.exit(f"splice_def: changed net {name} uses via {via}, which neither DEF defines")
        replace[ea] = (eb, routed[a:b])

    # Move the supply pins to the end of PINS, as the spare stage does, so that the partition's abstract
    # keeps the pin order of the one that the routed top holds.
    p0, p1 = section(edit, "PINS")
    if p0 is not None:
        pin_entries = entries(edit, p0, p1)
        supply = [(a, b) for _n, a, b in pin_entries if "+ SPECIAL" in " ".join(edit[a:b])]
        signal = [(a, b) for _n, a, b in pin_entries if "+ SPECIAL" not in " ".join(edit[a:b])]
        edit[p0 + 1:p1] = [line for a, b in signal + supply for line in edit[a:b]]

    out = []
    i = 0
    while i < len(edit):
        if i in replace:
            end, lines = replace[i]
            out.extend(lines)
            i = end
            continue
        line = edit[i]
        if added_vias and v0 is not None and i == v0:
            count = int(re.match(r"^VIAS\s+(\d+)", line).group(1))
            out.append(f"VIAS {count + len(added_vias)} ;")
        elif added_vias and v0 is not None and i == v1:
            for lines in added_vias.values():
                out.extend(lines)
            out.append(line)
        else:
            out.append(line)
        i += 1
    if added_vias and v0 is None:
        sys.exit("splice_def: the routed wiring needs vias and the edited DEF has no VIAS section")
    open(out_path, "w").write("\n".join(out))
    print(f"keybits: spliced the wiring of {len(names)} changed nets into {out_path}, {len(added_vias)} vias added")


if __name__ == "__main__":
    main()
