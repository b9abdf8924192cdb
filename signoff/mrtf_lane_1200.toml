# Probe-lane partition, 1.2 GHz grade, built on the updated kit from synthesis on
include = ["signoff/mrtf_lane_1200.limits.toml", "signoff/mrtf_lane.common.toml",
           "signoff/mrtf_lane_1200.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_lane_1200.json"

# The layout judged is the grade's own; -D synth=... -D def=... -D gds=... times another one, such as
# release 1.0's, against the grade's limits.
[vars]
kit = "build/kit"
synth = "build/g1200/flow/mrtf_lane/synth.v"
def = "build/g1200/flow/mrtf_lane/8_final/8_final.def"
gds = "build/g1200/flow/mrtf_lane/final.gds"
start = "build/flow/mrtf_lane/1_floorplan/1_floorplan.def"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# The grade keeps release 1.0's footprint: its floorplan, which run 13 showed equal to release 1.0's final
# layout in these four, is the start. Placement inside the outline, the SRAMs included, may change.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade drops into release 1.0's footprint in the chip's floorplan"
