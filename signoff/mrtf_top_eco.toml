# Top level after the kit update ECO
include = ["signoff/mrtf_top.limits.toml", "signoff/mrtf_top.common.toml"]
design = "designs/mrtf_top.json"
# The top's DRC and extraction read 1.7 million fill cells, so every tool gets three times its time-out.
patience = 3

[vars]
kit = "build/kit"
eco = "build/eco/mrtf_top"
lane = "build/eco/mrtf_lane"
start = "build/flow-top/11_final.def"

[files]
synth = "build/flow-top/synth.v"
def = "$eco/mrtf_top.def"
gds = "$eco/mrtf_top.gds"

# updated kit
# The cells' GDS are the installed ones, since the update only bans cells and raises wire capacitance.
[platform]
lef = [
    "$kit/lef/asap7_tech_1x_201209.lef",
    "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
rcx = "$kit/rcx_patterns.rules"
lib = [
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]

[[corner]]
name = "TT"
rcx = "$kit/rcx_patterns.rules"
lib = [
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
]

[[corner]]
name = "FF"
rcx = "$kit/rcx_patterns.rules"
lib = [
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
]

# The ECO sizes and adds cells and reroutes their nets, and keeps the partitions and the rest.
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

[[macro]]
name = "mrtf_lane"
lef = "$eco/views/mrtf_lane.lef"
gds = "$lane/mrtf_lane.gds"
lib = { slow = "$eco/views/mrtf_lane_SS.lib", typical = "$eco/views/mrtf_lane_TT.lib", fast = "$eco/views/mrtf_lane_FF.lib" }
