# Top level, release 1.3: spare cell islands by ECO on release 1.2, for metal-only fixes
include = ["signoff/mrtf_top_1200.limits.toml", "signoff/mrtf_top.common.toml",
           "signoff/mrtf_top_1200.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_top_str8.json"
# The top's DRC and extraction read 1.7 million fill cells, so every tool gets three times its time-out.
patience = 3

# Release 1.2's patched RTL, bench, constraints and reference netlist; the layout is the spare stage's on
# release 1.2's final database, and the partitions are the partition's spare views and GDS.
[vars]
kit = "build/kit"
synth = "build/str8/ref/mrtf_top/synth.v"
def = "build/spare/mrtf_top/mrtf_top.def"
gds = "build/spare/mrtf_top/mrtf_top.gds"
views = "build/spare/mrtf_top/views"
lane_gds = "build/spare/mrtf_lane/mrtf_lane.gds"
start = "build/str8/eco/mrtf_top/mrtf_top.def"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# The spares stand in free sites only and their tie wiring stays on M1 to M3, so every start cell keeps
# its place and the wires and vias from M4 up are those of release 1.2.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The clock-tree comparison counts every new flop as a change. The spare flops' clock pins are tied low
# to their island's tie net, so they are off the tree, which keeps its cells, places and sinks.
except = ["spare_*_dff*"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3 adds spare cells to release 1.2's closed top without moving a cell or changing a wire from M4 up; the spare flops are new but clocked by a tie net, not by the tree"

# size of the stage: only spares and their tie nets are new
[[goal]]
figure = "cells_added"
min = 200
max = 500

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# two tie nets an island: 19 islands at the top (the figure leaves the supply nets out)
[[goal]]
figure = "nets_rerouted"
max = 38

[[macro]]
name = "mrtf_lane"
# The abstract is the top's copy, with the M5 obstruction clipped to the south edge, which the layout was
# routed with. The timing views are the partition's spare views, one corner a session.
lef = "$views/mrtf_lane.lef"
gds = "$lane_gds"
lib = { slow = "$views/mrtf_lane_SS.lib", typical = "$views/mrtf_lane_TT.lib", fast = "$views/mrtf_lane_FF.lib" }
