# Keybits stage: the mask layers that differ between release 1.3's GDS and the stage's
# Run by KLayout with -rd old_gds, new_gds, platform_dir, allowed (comma-separated layer names) and report.
import os
import re

import pya


# KLayout ends a script with exit status 0 on sys.exit, so a failure raises instead.
def fail(message):
    print(message, flush=True)
    raise RuntimeError(message)

names = {}
lyp = open(os.path.join(platform_dir, "KLayout", "asap7.lyp")).read()  # noqa: F821 (given by -rd)
for text in re.findall(r"<name>([^<]*)</name>", lyp):
    match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)", text)
    if match:
        names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), match.group(4))
allowed_layers = set(allowed.split(","))  # noqa: F821

# read both layouts flat, layer by layer, in deep mode so that the cells' own shapes are compared once
old_layout = pya.Layout()
old_layout.read(old_gds)  # noqa: F821
new_layout = pya.Layout()
new_layout.read(new_gds)  # noqa: F821
old_top = old_layout.top_cell()
new_top = new_layout.top_cell()
if old_top.name != new_top.name:
    fail(f"mask diff: FAIL top cells {old_top.name} and {new_top.name} differ")
store = pya.DeepShapeStore()

keys = set()
for layout in (old_layout, new_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

rows = []
changed = []
for layer, datatype in sorted(keys):
    regions = []
    for layout, top in ((old_layout, old_top), (new_layout, new_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    area = difference.area() * old_layout.dbu * old_layout.dbu
    name, purpose = names.get((layer, datatype), (f"{layer}", f"{datatype}"))
    rows.append((layer, datatype, name, purpose, count, area))
    if count:
        changed.append(f"{name} {purpose}")
        print(f"mask diff: {name} {purpose} ({layer}/{datatype}) differs, {count} polygons, {area:.3f} um2")

with open(report, "w") as out:  # noqa: F821
    out.write("layer\tdatatype\tname\tpurpose\tpolygons\tarea_um2\n")
    for row in rows:
        out.write("%d\t%d\t%s\t%s\t%d\t%.4f\n" % row)

# order the masks as they stack, each via after the metal below it
masks = sorted({entry.split()[0] for entry in changed if entry.endswith("drawing")},
               key=lambda name: (int(name[1:]) if name[1:].isdigit() else 0, name[0] == "V"))
print(f"mask diff: {len(rows)} layers compared, drawing layers changed: {', '.join(masks) or 'none'}")
outside = [entry for entry in changed if entry.split()[0] not in allowed_layers]
if outside:
    fail(f"mask diff: FAIL layers outside {sorted(allowed_layers)} changed: {outside}")
