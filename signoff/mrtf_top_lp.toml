# Top level, release 1.5: the low-power version of the 1.2 GHz grade, with release 1.5's partition
include = ["signoff/mrtf_top_lp.limits.toml", "signoff/mrtf_top.common.toml",
           "signoff/mrtf_top_lp.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_top_lp.json"
# The top's DRC and extraction read 1.7 million fill cells, so every tool gets three times its time-out.
patience = 3

# Release 1.4's RTL and bench with the low-power patches and the bench's own cases. The layout is built
# from synthesis with release 1.5's partition views and GDS, and spare islands by release 1.3's stage.
[vars]
kit = "build/kit"
synth = "build/lp/flow-top/synth.v"
def = "build/lp/mrtf_top/mrtf_top.def"
gds = "build/lp/mrtf_top/mrtf_top.gds"
views = "build/lp/mrtf_top/views"
lane_gds = "build/lp/spare/mrtf_lane/mrtf_lane.gds"
odb = "build/lp/mrtf_top/mrtf_top_frozen.odb"
start = "build/g1200/flow-top/11_final.def"

# The final layout is compared as a database written by the command's own layout tool from the final DEF,
# which writes back that DEF byte for byte (make lp-top-odb).
[files]
synth = "$synth"
def = "$def"
odb = "$odb"
gds = "$gds"

# Every release since 1.1 keeps release 1.1's footprint and pins, so its final top, built from synthesis
# by the grade's own stages, is the start.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 replaces the top of releases 1.1 to 1.4 in the same footprint and pins"

[[macro]]
name = "mrtf_lane"
# The abstract is the top's copy, with the M5 obstruction clipped to the south edge, which the layout was
# routed with. The timing views are release 1.5's partition views, one corner a session.
lef = "$views/mrtf_lane.lef"
gds = "$lane_gds"
lib = { slow = "$views/mrtf_lane_SS.lib", typical = "$views/mrtf_lane_TT.lib", fast = "$views/mrtf_lane_FF.lib" }
