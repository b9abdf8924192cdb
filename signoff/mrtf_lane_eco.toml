# Probe-lane partition after the kit update ECO
include = ["signoff/mrtf_lane.limits.toml", "signoff/mrtf_lane.common.toml",
           "signoff/mrtf_lane.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_lane.json"

[vars]
kit = "build/kit"
eco = "build/eco/mrtf_lane"
start = "build/flow/mrtf_lane/8_final/8_final.def"

[files]
synth = "build/flow/mrtf_lane/synth.v"
def = "$eco/mrtf_lane.def"
gds = "$eco/mrtf_lane.gds"

# The ECO sizes and adds cells and reroutes their nets, and keeps the rest.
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
