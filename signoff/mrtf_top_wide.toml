# Top level, release 1.6: the wide-memory version of the 1.2 GHz grade, with release 1.6's partition
include = ["signoff/mrtf_top_wide.limits.toml", "signoff/mrtf_top.common.toml",
           "signoff/mrtf_top_lp.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_top_wide.json"
# The top's DRC and extraction read 1.7 million fill cells, so every tool gets three times its time-out.
patience = 3

# Release 1.5's RTL and bench with the wide-memory patch, which leaves the top's own RTL as it is. The
# layout is release 1.5's top, with release 1.6's partition views and GDS, and its netlist is release 1.5's
# synthesis.
[vars]
kit = "build/kit"
synth = "build/lp/flow-top/synth.v"
def = "build/wide/mrtf_top/mrtf_top.def"
gds = "build/wide/mrtf_top/mrtf_top.gds"
views = "build/wide/mrtf_top/views"
lane_gds = "build/wide/spare/mrtf_lane/mrtf_lane.gds"
odb = "build/wide/mrtf_top/mrtf_top_frozen.odb"
start = "build/lp/mrtf_top/mrtf_top.def"

# The final DEF is release 1.5's byte for byte, so the command would take the start for the final layout
# itself. It compares the start with files.odb instead: the final layout written by the command's own
# layout tool from the final DEF, which writes back that DEF byte for byte (make wide-top-odb).
[files]
synth = "$synth"
def = "$def"
odb = "$odb"
gds = "$gds"

# The top's own RTL is unchanged and the partition keeps its footprint and pins, so the top keeps
# release 1.5's netlist and every layer of its own.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.6 changes only the partition, so release 1.5's top layout stands as it is"

# size of the stage: nothing of the top's own changes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# The kit's views of the macro, with the project's model, which writes plainly.
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "mrtf_lane"
# The abstract is the top's copy, with the M5 obstruction clipped to the south edge, which the layout was
# routed with. The timing views are release 1.6's partition views, one corner a session.
lef = "$views/mrtf_lane.lef"
gds = "$lane_gds"
lib = { slow = "$views/mrtf_lane_SS.lib", typical = "$views/mrtf_lane_TT.lib", fast = "$views/mrtf_lane_FF.lib" }
