# The updated kit as platform and corners, for the configurations built on it or moved to it.
# The including configuration sets the variable kit to the folder that make kit writes.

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
