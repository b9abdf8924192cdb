#!/usr/bin/env python3
# Partition abstract for the top
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()

# read the outline and the layers of the south signal pins
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
width, height = float(size.group(1)), float(size.group(2))
south_layers = set()
for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
        continue
    for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", pin.group(2)):
        for rect in re.findall(r"RECT\s+([-\d.\s]+?)\s*;", rects):
            if float(rect.split()[1]) <= 0.0:
                south_layers.add(layer)

# clip the obstructions on those layers to the outline
# The abstract's obstructions reach 0.023 um below the south edge, over the ends of the M5 pins there. The
# router then finds no way into those pins from outside and drops a via onto each through the M6
# obstruction, which is a short. The other layers keep the overhang, where the partition's rails and
# straps do reach past its edge.
obstructions = re.search(r"^\s*OBS\b.*?^\s*END\b", text, re.M | re.S)
clipped = 0
layer = None


def clip(match):
    global clipped, layer
    if match.group("layer"):
        layer = match.group("layer")
        return match.group(0)
    x0, y0, x1, y1 = (float(value) for value in match.group("box").split())
    if layer not in south_layers or y0 >= 0.0:
        return match.group(0)
    clipped += 1
    return f"{match.group('head')}{x0:g} 0 {x1:g} {y1:g}{match.group('tail')}"


pattern = r"LAYER\s+(?P<layer>\S+)\s*;|(?P<head>RECT\s+)(?P<box>[-\d.\s]+?)(?P<tail>\s*;)"
block = re.sub(pattern, clip, obstructions.group(0))
with open(copy, "w") as output:
    output.write(text[:obstructions.start()] + block + text[obstructions.end():])
print(f"clip_abstract: south pins on {', '.join(sorted(south_layers))}, {clipped} obstructions clipped "
      f"to the south edge of {width:g} x {height:g} um, wrote {copy}")
