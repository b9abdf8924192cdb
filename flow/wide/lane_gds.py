# mrtf_lane GDS merge, release 1.6
# Run by KLayout with -rd def_file, gds_file and platform_dir.
import os
import sys

import pya

design = "mrtf_lane"
sram = "fakeram7_256x256"
platform = os.path.abspath(platform_dir)  # noqa: F821 (given by -rd)
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
print(f"gds: {def_file} to {gds_file}")  # noqa: F821

# read the DEF with the platform's layer map
# The LEF paths are given in full, because the .lyt counts them from the DEF's folder
# and a DEF read without the technology LEF loses its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{sram}.lef",
)]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)

# count the vias of the routing
vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA"))
print(f"gds: {vias} via instances in the top cell")
if vias == 0:
    print("gds: ERROR the DEF was read without its vias")
    sys.exit(1)

# find the SRAMs
macros = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        macros[name] = macros.get(name, 0) + 1
if macros != {sram: 2}:
    print(f"gds: ERROR the DEF holds the macros {macros or 'none'}, not two {sram}")
    sys.exit(1)

# replace the cells' abstracts by their layout
# The SRAM has no layout in the platform, so it stays an empty cell, a black box at sign-off.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    print(f"gds: reading {path}")
    layout.read(path)

# copy the design alone into the output
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != sram:
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR cell {cell.name} is not placed")
        errors += 1
masters = sum(1 for cell in merged.each_cell() if not cell.name.startswith("VIA") and cell.name != design)
print(f"gds: {masters} masters, {merged_top.child_instances()} instances in {design}, two {sram} as black boxes")

# Leave the time stamps out, so that an unchanged DEF gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(gds_file, save)  # noqa: F821
print(f"gds: wrote {gds_file}, {errors} errors")
sys.exit(1 if errors else 0)
