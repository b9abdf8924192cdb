# Top level
include = ["signoff/mrtf_top.limits.toml", "signoff/mrtf_top.common.toml", "signoff/mrtf_top.budgets.toml"]
design = "designs/mrtf_top.json"
# The top's DRC and extraction read 1.7 million fill cells, so every tool gets three times its time-out.
patience = 3

[files]
synth = "build/flow-top/synth.v"
def = "build/flow-top/11_final.def"
gds = "build/flow-top/final.gds"

[[macro]]
name = "mrtf_lane"
# The abstract is the top's copy, with the M5 obstruction clipped to the south edge, which the layout was
# routed with. The timing views are the partition's final ones, copied with it.
lef = "build/flow-top/views/mrtf_lane.lef"
gds = "build/flow/mrtf_lane/final.gds"
lib = { slow = "build/flow-top/views/mrtf_lane_SS.lib", typical = "build/flow-top/views/mrtf_lane_TT.lib", fast = "build/flow-top/views/mrtf_lane_FF.lib" }
