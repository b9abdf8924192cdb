# Top level, release 1.2: the STRING8 key type by ECO on the 1.2 GHz grade
include = ["signoff/mrtf_top_1200.limits.toml", "signoff/mrtf_top.common.toml",
           "signoff/mrtf_top_1200.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_top_str8.json"
# The top's DRC and extraction read 1.7 million fill cells, so every tool gets three times its time-out.
patience = 3

# The design description names the patched copy of the RTL and bench. The reference netlist is the
# patched RTL's synthesis, the layout is the ECO's on release 1.1's final database, and the partitions are
# the partition's ECO views and GDS.
[vars]
kit = "build/kit"
synth = "build/str8/ref/mrtf_top/synth.v"
def = "build/str8/eco/mrtf_top/mrtf_top.def"
gds = "build/str8/eco/mrtf_top/mrtf_top.gds"
views = "build/str8/eco/mrtf_top/views"
lane_gds = "build/str8/eco/mrtf_lane/mrtf_lane.gds"
start = "build/g1200/flow-top/11_final.def"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# The partitions' places are kept by the floorplan check. The one excepted sink is the raw-type register,
# which stays in its place on its clock net and is only renamed after the reset value that it now loads.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_pstat.low_type[0]$_SDFF_PP0_", "u_pstat.low_type[0]$_SDFF_PP1_"]
reason = "the STRING8 change is an ECO on release 1.1's closed top, which keeps its footprint and clock tree; u_pstat.low_type[0] now loads 1 on raw beats and takes the name that synthesis of the patched RTL gives it"

# size of the ECO
# The change is about 140 cells at the top, so a larger figure means that the edit or the repair went wider.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_moved"
max = 1000

[[macro]]
name = "mrtf_lane"
# The abstract is the top's copy, with the M5 obstruction clipped to the south edge, which the layout was
# routed with. The timing views are the partition's ECO views, one corner a session.
lef = "$views/mrtf_lane.lef"
gds = "$lane_gds"
lib = { slow = "$views/mrtf_lane_SS.lib", typical = "$views/mrtf_lane_TT.lib", fast = "$views/mrtf_lane_FF.lib" }
