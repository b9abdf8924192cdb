# Top level, 1.2 GHz grade, built on the updated kit from synthesis on
include = ["signoff/mrtf_top_1200.limits.toml", "signoff/mrtf_top.common.toml",
           "signoff/mrtf_top_1200.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_top_1200.json"
# The top's DRC and extraction read 1.7 million fill cells, so every tool gets three times its time-out.
patience = 3

# The layout judged is the grade's own; the variables time another one, such as release 1.0's, against the
# grade's limits.
[vars]
kit = "build/kit"
synth = "build/g1200/flow-top/synth.v"
def = "build/g1200/flow-top/11_final.def"
gds = "build/g1200/flow-top/final.gds"
views = "build/g1200/flow-top/views"
lane_gds = "build/g1200/flow/mrtf_lane/final.gds"
start = "build/flow-top/7_place.def"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# The grade keeps release 1.0's footprint: its placed database, which run 13 showed equal to release 1.0's
# final layout in these four, is the start. The partitions' places are checked by the floorplan check.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade drops into release 1.0's footprint in the chip's floorplan"

[[macro]]
name = "mrtf_lane"
# The abstract is the top's copy, with the M5 obstruction clipped to the south edge, which the layout was
# routed with. The timing views are the partition's final ones, copied with it.
lef = "$views/mrtf_lane.lef"
gds = "$lane_gds"
lib = { slow = "$views/mrtf_lane_SS.lib", typical = "$views/mrtf_lane_TT.lib", fast = "$views/mrtf_lane_FF.lib" }
