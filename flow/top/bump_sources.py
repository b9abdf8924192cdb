#!/usr/bin/env python3
# Supply feed points under the bumps
import re
import sys

# Each rail's bumps stand on a 50 um grid, VSS offset from VDD by half a pitch in both directions, and each
# bump is a 16 um pad over the M9 straps. A strap of the pad's net that passes under it is fed at three points
# along the pad, because M9 is thin and one point a bump overstates the drop.
pitch = 50.0
pad = 16.0
offsets = {"VDD": 25.0, "VSS": 50.0}

def_file = sys.argv[1]
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]

print(f"# bumps: {pitch:g} um a rail, {pad:g} um pads, die {die[2]:g} x {die[3]:g} um", file=sys.stderr)
for net, offset in offsets.items():
    body = re.search(rf"^\s*- {net} .*?;\s*$", special, re.M | re.S).group(0)
    straps = sorted({int(x) / units for x in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) -?\d+ \) \( \1 ", body)})
    points = []
    y = offset
    while y < die[3]:
        x = offset
        while x < die[2]:
            for strap in straps:
                if abs(strap - x) <= pad / 2:
                    for along in (-pad / 3, 0.0, pad / 3):
                        points.append(f'["M9", {strap:g}, {min(max(y + along, 0.5), die[3] - 0.5):.3f}]')
            x += pitch
        y += pitch
    print(f"# {net}: {len(straps)} M9 straps, {len(points)} feed points", file=sys.stderr)
    print(f"sources.{net} = [")
    for start in range(0, len(points), 6):
        print("    " + ", ".join(points[start:start + 6]) + ",")
    print("]")
