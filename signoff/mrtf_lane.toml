# Probe-lane partition
include = ["signoff/mrtf_lane.limits.toml", "signoff/mrtf_lane.common.toml", "signoff/mrtf_lane.budgets.toml"]
design = "designs/mrtf_lane.json"

[files]
synth = "build/flow/mrtf_lane/synth.v"
def = "build/flow/mrtf_lane/8_final/8_final.def"
gds = "build/flow/mrtf_lane/final.gds"
