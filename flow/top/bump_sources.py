#!/usr/bin/env python3
# Supply feed points under the bumps
import argparse
import re
import sys

# Each rail's bumps stand on a 50 um grid, VSS offset from VDD by half a pitch in both directions, and each
# bump is a 16 um pad over the M9 straps. A strap of the pad's net that passes under it is fed at three points
# along the pad, because M9 is thin and one point a bump overstates the drop.
pitch = 50.0
pad = 16.0
offsets = {"VDD": 25.0, "VSS": 50.0}

parser = argparse.ArgumentParser(description="Write the [power] sources of a sign-off configuration from a DEF.")
parser.add_argument("def_file", help="the top's final DEF")
parser.add_argument("--landing", metavar="INSTANCE",
                    help="write instead where the stacked vias land on this partition's M6, in its own coordinates")
parser.add_argument("--lef", help="the partition's abstract, for its outline (with --landing)")
args = parser.parse_args()
if args.landing and not args.lef:
    parser.error("--landing needs --lef")

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
bodies = {net: re.search(rf"^\s*- {net} .*?;\s*$", special, re.M | re.S).group(0) for net in offsets}


def write_sources(points, per_line):
    for net, net_points in points.items():
        print(f"sources.{net} = [")
        for start in range(0, len(net_points), per_line[net]):
            print("    " + ", ".join(net_points[start:start + per_line[net]]) + ",")
        print("]")


# Return each rail's feed points on the top's M9 straps under its bumps.
def bump_points():
    print(f"# bumps: {pitch:g} um a rail, {pad:g} um pads, die {die[2]:g} x {die[3]:g} um", file=sys.stderr)
    points = {}
    for net, offset in offsets.items():
        straps = sorted({int(x) / units for x in
                         re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) -?\d+ \) \( \1 ", bodies[net])})
        points[net] = []
        y = offset
        while y < die[3]:
            x = offset
            while x < die[2]:
                for strap in straps:
                    if abs(strap - x) <= pad / 2:
                        for along in (-pad / 3, 0.0, pad / 3):
                            points[net].append(f'["M9", {strap:g}, {min(max(y + along, 0.5), die[3] - 0.5):.3f}]')
                x += pitch
            y += pitch
        print(f"# {net}: {len(straps)} M9 straps, {len(points[net])} feed points", file=sys.stderr)
    return points, {net: 6 for net in points}


# Return each rail's landing points on a partition's M6, in the partition's own coordinates, one row of the
# output for each M6 strap. Each stack from an M9 strap starts with a V6 array on the partition's M6 pin, and
# the DEF places the array at its centre.
def landing_points(instance, lef_file):
    placed = re.search(rf"^\s*- {re.escape(instance)} (\S+)(?: \+ SOURCE \S+)? \+ (?:FIXED|PLACED|FIRM|COVER) "
                       r"\( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    if not placed:
        sys.exit(f"bump_sources: {instance} is not placed in {args.def_file}")
    master, orientation = placed.group(1), placed.group(4)
    x0, y0 = int(placed.group(2)) / units, int(placed.group(3)) / units
    if orientation != "N":
        sys.exit(f"bump_sources: {instance} is placed {orientation}, and only N is handled")
    size = re.search(rf"^MACRO {re.escape(master)}\s.*?^\s*SIZE (\S+) BY (\S+) ;", open(lef_file).read(), re.M | re.S)
    width, height = float(size.group(1)), float(size.group(2))
    print(f"# {instance} ({master}) at {x0:g} {y0:g} um, {width:g} x {height:g} um", file=sys.stderr)
    points = {}
    columns = {}
    for net in offsets:
        landings = set()
        for x, y in re.findall(r"M6 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) via6_7_", bodies[net]):
            x, y = int(x) / units - x0, int(y) / units - y0
            if 0 <= x <= width and 0 <= y <= height:
                landings.add((round(y, 3), round(x, 3)))
        if not landings:
            sys.exit(f"bump_sources: no stacked via of {net} lands on {instance}")
        points[net] = [f'["M6", {x:g}, {y:g}]' for y, x in sorted(landings)]
        columns[net] = len({x for y, x in landings})
        print(f"# {net}: {len(landings)} landings in {columns[net]} columns", file=sys.stderr)
    return points, columns


write_sources(*(landing_points(args.landing, args.lef) if args.landing else bump_points()))
