# Probe-lane partition, release 1.2: the STRING8 key type by ECO on the 1.2 GHz grade
include = ["signoff/mrtf_lane_1200.limits.toml", "signoff/mrtf_lane.common.toml",
           "signoff/mrtf_lane_1200.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_lane_str8.json"

# The design description names the patched copy of the RTL and bench. The reference netlist is the
# patched RTL's synthesis, and the layout is the ECO's on release 1.1's final database.
[vars]
kit = "build/kit"
synth = "build/str8/ref/mrtf_lane/synth.v"
def = "build/str8/eco/mrtf_lane/mrtf_lane.def"
gds = "build/str8/eco/mrtf_lane/mrtf_lane.gds"
start = "build/g1200/flow/mrtf_lane/8_final/8_final.def"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the STRING8 change is an ECO on release 1.1's closed partition, which keeps its footprint and clock tree"

# size of the ECO
# The change is about 270 cells a lane, so a larger figure means that the edit or the repair went wider.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_moved"
max = 1000
