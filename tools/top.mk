# Tools of the top's flow
# Included by the Makefile after tools/tools.mk, whose THREADS, PLATFORM_DIR, ASAP7_LIB_DIR, SYNTH, PNR
# and VIEWER it uses.

TOP_BUILD    = build/flow-top
TOP_RTL      = rtl/mrtf_top.v rtl/top_clocking.v rtl/top_pstat.v rtl/top_config.v rtl/top_broadcast.v \
               rtl/top_prune.v rtl/clock_mux.v rtl/clock_gate.v rtl/reset_sync.v rtl/key_normalize.v \
               rtl/mrtf_lane.v

# partition views: the abstract and one timing view a corner, each corner in a session of its own
TOP_LANE_DB  = $(LANE_BUILD)/5_place/5_place.odb
TOP_CORNERS  = SS FF TT
TOP_VIEW_RUN = LANE_DB=$(TOP_LANE_DB) TOP_BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
               $(PNR) -threads $(THREADS) -no_splash -exit flow/top/lane_views.tcl
# run as: CORNER=SS $(TOP_VIEW_RUN), for each of $(TOP_CORNERS)

# synthesis with the lanes as black boxes that have their RTL's ports
SYNTH_TOP    = ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) $(SYNTH) --run-record $(TOP_BUILD)/synth/run.json \
               tools/synth/mrtf_top.tcl $(TOP_BUILD)/synth.v $(TOP_BUILD)/synth $(TOP_RTL)

# layout stages, each from the project's root: $(TOP_PNR_RUN) flow/top/STAGE.tcl
TOP_PNR_RUN  = TOP_BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -threads $(THREADS) -no_splash -exit
TOP_STAGES   = floorplan pdn scan_swap ports global_place scan_stitch place route_check
# timing of the placed top: CORNER=SS $(TOP_PNR_RUN) flow/top/timing.tcl, then CORNER=FF

# picture of the placed top
TOP_VIEW_PNG = TOP_BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
               $(VIEWER) -no_splash -exit flow/top/picture.tcl
