# Top level, release 1.5: the low-power version of the 1.2 GHz grade, with release 1.5's partition
include = ["signoff/mrtf_top_lp.limits.toml", "signoff/mrtf_top.common.toml",
           "signoff/mrtf_top_1200.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_top_lp.json"
# The top's DRC and extraction read 1.7 million fill cells, so every tool gets three times its time-out.
patience = 3

# Release 1.4's RTL and bench with the low-power patch, which leaves the top's own RTL as it is. The layout
# is release 1.4's top, with release 1.5's partition views and GDS.
[vars]
kit = "build/kit"
synth = "build/keybits/ref/mrtf_top/synth.v"
def = "build/lp/mrtf_top/mrtf_top.def"
gds = "build/lp/mrtf_top/mrtf_top.gds"
views = "build/lp/mrtf_top/views"
lane_gds = "build/lp/spare/mrtf_lane/mrtf_lane.gds"
odb = "build/lp/mrtf_top/mrtf_top_frozen.odb"
start = "build/keybits/mrtf_top/mrtf_top.def"

# The final DEF is release 1.4's byte for byte, so the command would take the start for the final layout
# itself. It compares the start with files.odb instead: the final layout written by the command's own
# layout tool from the final DEF, which writes back that DEF byte for byte (make lp-top-odb).
[files]
synth = "$synth"
def = "$def"
odb = "$odb"
gds = "$gds"

# The top's own RTL is unchanged and its sign-off and the flat timing hold with the new partition, so it
# keeps release 1.4's netlist and every layer of its own.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.5 changes only the partition, so release 1.4's top layout stands as it is"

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

[[macro]]
name = "mrtf_lane"
# The abstract is the top's copy, with the M5 obstruction clipped to the south edge, which the layout was
# routed with. The timing views are release 1.5's partition views, one corner a session.
lef = "$views/mrtf_lane.lef"
gds = "$lane_gds"
lib = { slow = "$views/mrtf_lane_SS.lib", typical = "$views/mrtf_lane_TT.lib", fast = "$views/mrtf_lane_FF.lib" }
