# Probe-lane partition, release 1.4: bits per key from 1, by a metal-only ECO on release 1.3
include = ["signoff/mrtf_lane_1200.limits.toml", "signoff/mrtf_lane.common.toml",
           "signoff/mrtf_lane_1200.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_lane_keybits.json"

# Release 1.2's RTL and bench with the keybits patch, release 1.3's constraints; the layout is the keybits
# stage's on release 1.3's final database.
[vars]
kit = "build/kit"
synth = "build/keybits/ref/mrtf_lane/synth.v"
def = "build/keybits/mrtf_lane/mrtf_lane.def"
gds = "build/keybits/mrtf_lane/mrtf_lane.gds"
start = "build/spare/mrtf_lane/mrtf_lane.def"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# The new clamp is made of spares that stand where release 1.3 placed them, so every cell, fill included,
# keeps its place and only the wiring of the changed nets differs. V6 and M7 up hold only the grid.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.4 changes the bits-per-key clamp in release 1.3's partition with its spare cells alone, so that only metal and via masks change"

# size of the stage: no cell added, removed, resized or moved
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

# The change reroutes 13 nets: the clamp's 4 new nets, the 4 field nets that gain its inputs, the old k2 net,
# which loses a load, the island's 2 tie nets, and the old k0 and k1 nets, which are removed.
[[goal]]
figure = "nets_rerouted"
max = 13
