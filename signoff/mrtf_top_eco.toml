# Top level after the kit update ECO
include = ["signoff/mrtf_top.limits.toml", "signoff/mrtf_top.common.toml",
           "signoff/mrtf_top.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_top.json"
# The top's DRC and extraction read 1.7 million fill cells, so every tool gets three times its time-out.
patience = 3

[vars]
kit = "build/kit"
eco = "build/eco/mrtf_top"
lane = "build/eco/mrtf_lane"
start = "build/flow-top/11_final.def"

[files]
synth = "build/flow-top/synth.v"
def = "$eco/mrtf_top.def"
gds = "$eco/mrtf_top.gds"

# The ECO sizes and adds cells and reroutes their nets, and keeps the partitions and the rest.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the kit update ECO changes sizes and buffers only"

# targets of the ECO
# The update is met by sizing and buffering in place, so no cell of the start is removed, and the ECO stays
# small against the level's 20,000 to 26,000 standard cells.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 1000

[[macro]]
name = "mrtf_lane"
lef = "$eco/views/mrtf_lane.lef"
gds = "$lane/mrtf_lane.gds"
lib = { slow = "$eco/views/mrtf_lane_SS.lib", typical = "$eco/views/mrtf_lane_TT.lib", fast = "$eco/views/mrtf_lane_FF.lib" }
