#!/usr/bin/env python3
"""Tie-net wiring splice

usage: splice_def.py SPARES_DEF ROUTED_DEF OUT_DEF
"""
import re
import sys

TIE = re.compile(r"^spare_[0-9]+_(hi|lo)$")
ALLOWED_LAYERS = {"M1", "M2", "M3"}
# the technology's vias between M1 and M3, which need no definition in the DEF
TECH_VIAS = {"VIA12", "VIA23"}


def section(lines, name):
    """Index of the section's first line and of its END line."""
    start = next((i for i, l in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", l)), None)
    if start is None:
        return None, None
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == f"END {name}")
    return start, end


def entries(lines, start, end):
    """(name, first line, last line + 1) of each entry of a section."""
    out = []
    i = start + 1
    while i < end:
        m = re.match(r"^\s*-\s+(\S+)", lines[i])
        if not m:
            sys.exit(f"splice_def: unparsed line {i + 1}: {lines[i]!r}")
        j = i
        while not lines[j].rstrip().endswith(";"):
            j += 1
        out.append((m.group(1), i, j + 1))
        i = j + 1
    return out


def pins_of(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+ ROUTED")[0]))


# Only the tie nets' NETS entries come from the routed DEF, and every other line of the spares' DEF is kept.
# The splice fails on a tie net that either file lacks, on other pins, on wiring above M3, and on a via
# that neither DEF nor the technology defines.
def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    spares_path, routed_path, out_path = sys.argv[1:]
    spares = open(spares_path).read().split("\n")
    routed = open(routed_path).read().split("\n")

    s0, s1 = section(spares, "NETS")
    r0, r1 = section(routed, "NETS")
    if s0 is None or r0 is None:
        sys.exit("splice_def: a DEF has no NETS section")
    spare_entries = {n: (a, b) for n, a, b in entries(spares, s0, s1)}
    routed_entries = {n: (a, b) for n, a, b in entries(routed, r0, r1)}
    ties = sorted(n for n in spare_entries if TIE.match(n))
    if not ties:
        sys.exit("splice_def: no tie nets in the DEF of the spares")

    via_defs = set()
    v0, v1 = section(spares, "VIAS")
    if v0 is not None:
        via_defs = {n for n, _a, _b in entries(spares, v0, v1)}
    routed_vias = {}
    w0, w1 = section(routed, "VIAS")
    if w0 is not None:
        routed_vias = {n: routed[a:b] for n, a, b in entries(routed, w0, w1)}

    replace = {}
    added_vias = {}
    for name in ties:
        if name not in routed_entries:
            sys.exit(f"splice_def: tie net {name} is missing from the routed DEF")
        a, b = routed_entries[name]
        text = "\n".join(routed[a:b])
        sa, sb = spare_entries[name]
        if pins_of(text) != pins_of("\n".join(spares[sa:sb])):
            sys.exit(f"splice_def: tie net {name} has other pins in the routed DEF")
        if "+ ROUTED" not in text:
            sys.exit(f"splice_def: tie net {name} has no wiring in the routed DEF")
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text))
        if layers - ALLOWED_LAYERS:
            sys.exit(f"splice_def: tie net {name} is wired on {sorted(layers - ALLOWED_LAYERS)}")
        for via in set(re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", text)) - {"NEW", "RECT", "VIRTUAL", "MASK"}:
            if via in via_defs or via in TECH_VIAS:
                continue
            if via in routed_vias:
                added_vias[via] = routed_vias[via]
            else:
                sys.exit(f"splice_def: tie net {name} uses via {via}, which neither DEF defines")
        replace[sa] = (sb, routed[a:b])

    # Move the supply pins to the end of PINS. The database holds them after the signal pins and writes
    # them first, and the partition's abstract, which must stay byte for byte the one that the routed top
    # holds, lists pins in the database's order.
    p0, p1 = section(spares, "PINS")
    if p0 is not None:
        pin_entries = entries(spares, p0, p1)
        supply = [(a, b) for _n, a, b in pin_entries if "+ SPECIAL" in " ".join(spares[a:b])]
        signal = [(a, b) for _n, a, b in pin_entries if "+ SPECIAL" not in " ".join(spares[a:b])]
        body = [line for a, b in signal + supply for line in spares[a:b]]
        spares[p0 + 1:p1] = body

    out = []
    i = 0
    while i < len(spares):
        if i in replace:
            end, lines = replace[i]
            out.extend(lines)
            i = end
            continue
        line = spares[i]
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
        sys.exit("splice_def: the routed wiring needs vias and the DEF of the spares has no VIAS section")
    open(out_path, "w").write("\n".join(out))
    print(f"spare: spliced the wiring of {len(ties)} tie nets into {out_path}, {len(added_vias)} vias added")


if __name__ == "__main__":
    main()
