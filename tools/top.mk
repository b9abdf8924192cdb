# Tools of the top's flow
# Included by the Makefile after tools/tools.mk, whose THREADS, PLATFORM_DIR, ASAP7_LIB_DIR, SYNTH, PNR
# and VIEWER it uses.

TOP_BUILD    = $(BUILD_ROOT)/flow-top
TOP_RTL      = rtl/mrtf_top.v rtl/top_clocking.v rtl/top_pstat.v rtl/top_config.v rtl/top_broadcast.v \
               rtl/top_prune.v rtl/clock_mux.v rtl/clock_gate.v rtl/reset_sync.v rtl/key_normalize.v \
               rtl/mrtf_lane.v

# partition views: the final abstract and one timing view a corner, copied so that the whole run of the top
# keeps one set while the partition is rebuilt
TOP_LANE_LEF  = $(LANE_BUILD)/views/mrtf_lane.lef
TOP_LANE_LIBS = $(addprefix $(LANE_BUILD)/views/mrtf_lane,_SS.lib _TT.lib _FF.lib)
TOP_VIEWS     = $(addprefix $(TOP_BUILD)/views/mrtf_lane,.lef _SS.lib _TT.lib _FF.lib)

# synthesis with the lanes as black boxes that have their RTL's ports
SYNTH_TOP    = ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) SDC_DIR=$(SDC_DIR) $(SYNTH) --run-record $(TOP_BUILD)/synth/run.json \
               tools/synth/mrtf_top.tcl $(TOP_BUILD)/synth.v $(TOP_BUILD)/synth $(TOP_RTL)

# layout stages, each from the project's root: $(TOP_PNR_RUN) flow/top/STAGE.tcl
TOP_PNR_RUN  = ROUTER_HOOKS=tools/router_hooks.tcl TOP_BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
               INSTALLED_PLATFORM=$(INSTALLED_PLATFORM) SDC_DIR=$(SDC_DIR) $(PNR) -threads $(LAYOUT_THREADS) -no_splash -exit
TOP_STAGES   = floorplan pdn scan_swap ports global_place scan_stitch place route_check
# timing of the placed top: CORNER=SS $(TOP_PNR_RUN) flow/top/timing.tcl, then CORNER=FF

# picture of the placed top
TOP_VIEW_PNG = TOP_BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
               $(VIEWER) -no_splash -exit flow/top/picture.tcl

# ---------------------------------------------------------------------------
# Top back end: clock tree to sign-off
# ---------------------------------------------------------------------------

# clock tree, routing and final stage, each run as $(TOP_PNR_RUN) flow/top/STAGE.tcl for cts, route and final

# GDS merge of the final DEF with the cells' GDS and the partition's
TOP_LANE_GDS = $(LANE_BUILD)/final.gds
GDS_TOP      = $(GDS_TOOL) -zz -rd def_file=$(TOP_BUILD)/11_final.def -rd gds_file=$(TOP_BUILD)/final.gds \
               -rd lane_lef=$(TOP_BUILD)/views/mrtf_lane.lef -rd lane_gds=$(TOP_LANE_GDS) \
               -rd platform_dir=$(INSTALLED_PLATFORM) -r flow/top/gds.py

# picture of the routed DEF
TOP_ROUTED_PNG = TOP_BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
               TOP_PICTURE=doc/images/$(CONFIG_TOP).png $(VIEWER) -no_splash -exit flow/top/final_picture.tcl

# sign-off of the top
SIGNOFF_TOP  = $(SIGNOFF) run -j $(THREADS) signoff/$(CONFIG_TOP).toml
