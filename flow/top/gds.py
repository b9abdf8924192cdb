# mrtf_top GDS merge
# Run by KLayout with -rd def_file, gds_file, lane_lef, lane_gds and platform_dir.
import os
import re
import sys

import pya

design = "mrtf_top"
partition = "mrtf_lane"
platform = os.path.abspath(platform_dir)  # noqa: F821 (given by -rd)
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
print(f"gds: {def_file} to {gds_file}")  # noqa: F821

# read the DEF with the platform's layer map
# The LEF paths are given in full, because the .lyt counts them from the DEF's folder and a DEF read without
# the technology LEF loses its vias with only a warning. The partition's abstract is the one that the layout
# was routed with.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)] + [os.path.abspath(lane_lef)]  # noqa: F821
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)

# count the vias of the routing
# Every via that the DEF's wiring names must come through as an instance, the signal vias above all.
def_text = open(def_file).read()  # noqa: F821
via_names = r"\) (?:VIA|via)\w+"
signal_vias = len(re.findall(via_names, def_text[def_text.index("\nNETS "):def_text.index("END NETS")]))
supply_vias = len(re.findall(via_names, def_text[def_text.index("\nSPECIALNETS "):def_text.index("END SPECIALNETS")]))
del def_text
vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA"))
print(f"gds: {vias} via instances in the top cell, for {signal_vias} signal and {supply_vias} supply vias in the DEF")
if vias < signal_vias + supply_vias:
    print("gds: ERROR the DEF was read without all its vias")
    sys.exit(1)

# replace the cells' abstracts by their layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    print(f"gds: reading {path}")
    layout.read(path)

# put the partition's layout in place of its abstract
# The abstract is renamed, the partition's GDS read with the cells that exist already kept as they are (the
# kit's cells and vias of the same name), and the partitions then placed on the new cell. A via cell of the
# same name must have the same shapes in both, which is checked.
abstract = layout.cell(partition)
abstract.name = f"{partition}_abstract"
before = {cell.name: (cell.bbox(), sum(cell.shapes(layer).size() for layer in layout.layer_indexes()))
          for cell in layout.each_cell() if cell.name.startswith("VIA")}
lane_layout = pya.Layout()
lane_layout.read(lane_gds)  # noqa: F821
errors = 0
for cell in lane_layout.each_cell():
    if cell.name in before:
        shapes = sum(cell.shapes(layer).size() for layer in lane_layout.layer_indexes())
        if cell.bbox().to_dtype(lane_layout.dbu) != before[cell.name][0].to_dtype(layout.dbu) or shapes != before[cell.name][1]:
            print(f"gds: ERROR via cell {cell.name} differs between the top and the partition")
            errors += 1
keep = pya.LoadLayoutOptions()
keep.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
print(f"gds: reading {lane_gds}")  # noqa: F821
layout.read(lane_gds, keep)  # noqa: F821
lane = layout.cell(partition)
if lane is None or lane.is_empty():
    print(f"gds: ERROR {lane_gds} holds no layout of {partition}")  # noqa: F821
    sys.exit(1)
placed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == abstract.cell_index():
        instance.cell_index = lane.cell_index()
        placed += 1
abstract.delete()
print(f"gds: {placed} partitions placed on {partition}")

# keep the partition's pins
# Its pins stay on their pin and label layers inside its own cell, where they meet the top's wires on the
# drawing layer. Each partition must still show every pin label.
labels = sum(1 for layer in layout.layer_indexes() if layout.get_info(layer).datatype == 2
             for shape in lane.shapes(layer).each() if shape.is_text())
print(f"gds: {labels} pin labels in {partition}")

# copy the design alone into the output
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR cell {cell.name} is not placed")
        errors += 1
    if "$" in cell.name:
        print(f"gds: ERROR cell {cell.name} was copied under a new name")
        errors += 1
masters = sum(1 for cell in merged.each_cell() if not cell.name.startswith("VIA") and cell.name != design)
print(f"gds: {masters} masters, {merged_top.child_instances()} instances in {design}")

# Leave the time stamps out, so that an unchanged DEF gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(gds_file, save)  # noqa: F821
print(f"gds: wrote {gds_file}, {errors} errors")
sys.exit(1 if errors else 0)
