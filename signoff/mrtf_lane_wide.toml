# Probe-lane partition, release 1.6: the wide-memory version of the 1.2 GHz grade, on the updated kit
include = ["signoff/mrtf_lane_wide.limits.toml", "signoff/mrtf_lane.common.toml",
           "signoff/mrtf_lane_wide.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_lane_wide.json"

# Release 1.5's RTL and bench with the wide-memory patch, which changes only the RTL; constraints of its
# own that derate the new macro, and output budgets with the top's measured 291 ps share. The layout is
# release 1.6's own, with spare islands by release 1.3's stage.
[vars]
kit = "build/kit"
synth = "build/wide/flow/mrtf_lane/synth.v"
def = "build/wide/spare/mrtf_lane/mrtf_lane.def"
gds = "build/wide/spare/mrtf_lane/mrtf_lane.gds"
start = "build/lp/spare/mrtf_lane/mrtf_lane.def"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# Release 1.6 drops into release 1.5's footprint: its final partition is the start.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 replaces release 1.5's partition in the same footprint and pins"

# The kit's views of the macro, with the project's model, which writes plainly.
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]
