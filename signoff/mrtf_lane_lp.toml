# Probe-lane partition, release 1.5: the low-power version of the 1.2 GHz grade, built on the updated kit
# from synthesis on
include = ["signoff/mrtf_lane_lp.limits.toml", "signoff/mrtf_lane.common.toml",
           "signoff/mrtf_lane_lp.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_lane_lp.json"

# Release 1.4's RTL and bench with the low-power patches and the bench's own cases; release 1.4's budgets,
# with the SRAM's checks derated. The layout is release 1.5's own, with spare islands by release 1.3's stage.
[vars]
kit = "build/kit"
synth = "build/lp/flow/mrtf_lane/synth.v"
def = "build/lp/spare/mrtf_lane/mrtf_lane.def"
gds = "build/lp/spare/mrtf_lane/mrtf_lane.gds"
start = "build/g1200/flow/mrtf_lane/8_final/8_final.def"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# Every release since 1.1 keeps release 1.1's footprint and pins, so its final partition, built from
# synthesis by the grade's own stages, is the start.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 replaces the partition of releases 1.1 to 1.4 in the same footprint and pins"
