# Tools of the flow

THREADS      ?= 4
# Layout stages run on a pinned thread count, so that a run repeats exactly and a stage is not redone when
# THREADS changes for the sign-off command.
LAYOUT_THREADS := 4
# The installed kit; a grade may build on the updated kit instead (mk/grade.mk sets PLATFORM_DIR).
INSTALLED_PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR ?= $(INSTALLED_PLATFORM)
# build root and constraint folder of the grade (mk/grade.mk)
BUILD_ROOT   ?= build
SDC_DIR      ?= constraints
CONFIG_LANE  ?= mrtf_lane
CONFIG_TOP   ?= mrtf_top
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

SYNTH        = gatesyn
PNR          = laypnr
SIM          = poppy
EQUIV        = eqcheck
VIEWER       = openroad

LANE_BUILD   = $(BUILD_ROOT)/flow/mrtf_lane
LANE_RTL     ?= rtl/mrtf_lane.v rtl/lane_config.v rtl/lane_ingress.v rtl/lane_align.v \
               rtl/lane_keys.v rtl/key_normalize.v rtl/lane_hash.v rtl/lane_minmax.v \
               rtl/lane_bloom.v rtl/lane_result.v rtl/skid_buffer.v rtl/bloom_sram.v rtl/clock_gate.v

# synthesis of the lane
SYNTH_LANE   = ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) SDC_DIR=$(SDC_DIR) $(SYNTH) --run-record $(LANE_BUILD)/synth/run.json \
               tools/synth/mrtf_lane.tcl $(LANE_BUILD)/synth.v $(LANE_BUILD)/synth $(LANE_RTL)

# layout stages, each run from the project's root: $(PNR_LANE) flow/lane_STAGE.tcl
LANE_STAGES  = floorplan scan_swap global_place scan_stitch place
PNR_ENV      = LANE_BUILD=$(LANE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) INSTALLED_PLATFORM=$(INSTALLED_PLATFORM) SDC_DIR=$(SDC_DIR)
PNR_LANE     = $(PNR_ENV) $(PNR) -threads $(LAYOUT_THREADS) -no_splash -exit

# placed timing by mode: LANE_MODE=func or shift
REPORT_LANE  = LANE_STAGE=5_place $(PNR_LANE) flow/lane_report.tcl

# picture of the placed DEF
VIEW_LANE    = QT_QPA_PLATFORM=offscreen $(PNR_ENV) $(VIEWER) -no_splash -exit flow/lane_picture.tcl

# equivalence with the RTL, scan_en held at 0 and the scan outputs taken off both sides
EQUIV_DIR    = $(LANE_BUILD)/eqcheck
REF_LANE     = $(SYNTH) ref --top mrtf_lane --lib $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
               --lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib --remove-port scan_out \
               --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/ref.v $(LANE_RTL)
# $(call NETLIST_LANE,SOURCE,NAME): SOURCE is synth.v or a stage's .odb
NETLIST_LANE = LANE_NETLIST_FROM=$(1) LANE_NETLIST_TO=$(EQUIV_DIR)/$(2)/net.v $(PNR_LANE) flow/lane_netlist.tcl
# The job runs in the build's real folder, so the Liberty paths are absolute and free of the build link.
EQUIV_LIB_DIR = $(realpath $(ASAP7_LIB_DIR))
EQUIV_LIBS   = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
               AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,'$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group).lib.gz',)) \
               '$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib', '$(EQUIV_LIB_DIR)/fakeram_256x64.lib'
# The RTL's one x, a read of the result FIFO past its 15 entries, may take any value (dont_care).
define EQUIV_JOB
input_paths:
  - ['eqcheck/ref/ref.v', 'eqcheck/ref/ref.v.boxes']
  - ['eqcheck/$(1)/net.v', 'eqcheck/ref/ref.v.boxes']
verilog_design1_top: 'mrtf_lane'
verilog_design2_top: 'mrtf_lane'
liberty_files: [$(strip $(EQUIV_LIBS))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['synth/stages']
threads: $(THREADS)
budget_wall_s: 900
report_json: 'eqcheck/$(1)/report.json'
log_file: 'eqcheck/$(1)/eqcheck.log'
endef
# $(call EQUIV_LANE,NAME) after $(file >$(EQUIV_DIR)/NAME.yaml,$(call EQUIV_JOB,NAME)).
# eqcheck refuses a path through the build link, so it runs in the real folder.
EQUIV_LANE   = cd $$(realpath $(LANE_BUILD)) && $(EQUIV) --config eqcheck/$(1).yaml

# ---------------------------------------------------------------------------
# Partition back end: clock tree to sign-off
# ---------------------------------------------------------------------------

# clock tree, routing and final stage, each run as $(PNR_BACK) flow/lane_STAGE.tcl for cts, route and final
# tools/router_hooks.tcl holds the router's own commands that these stages call
PNR_BACK     = ROUTER_HOOKS=tools/router_hooks.tcl $(PNR_LANE)

# GDS merge of the final DEF with the cells' GDS, which the kit update leaves as they are
GDS_TOOL     = klayout
GDS_LANE     = $(GDS_TOOL) -zz -rd def_file=$(LANE_BUILD)/8_final/8_final.def -rd gds_file=$(LANE_BUILD)/final.gds \
               -rd platform_dir=$(INSTALLED_PLATFORM) -r flow/lane_gds.py

# partition views from the final database, one corner a session: CORNER=SS $(VIEWS_LANE)
LANE_CORNERS = SS TT FF
VIEWS_LANE   = LANE_VIEW_DIR=$(LANE_BUILD)/views $(PNR_BACK) flow/lane_views.tcl

# picture of the routed DEF
VIEW_LANE_ROUTED = QT_QPA_PLATFORM=offscreen LANE_PICTURE=doc/images/$(CONFIG_LANE).png $(PNR_ENV) \
               $(VIEWER) -no_splash -exit flow/lane_final_picture.tcl

# elaboration of mrtf_top with its partition, for the lane-count check (scripts/six_lanes.sh sets ELAB_MODEL
# and ELAB_CELLS, the SRAM's and the cells' models, which are read as trusted, and ELAB_FILES)
ELABORATE    = $(SYNTH) lint --threads $(THREADS) --top mrtf_top --ours $$ELAB_MODEL --ours $$ELAB_CELLS $$ELAB_FILES

# sign-off of the partition
SIGNOFF      = signoff
SIGNOFF_LANE = $(SIGNOFF) run -j $(THREADS) signoff/$(CONFIG_LANE).toml --out build/signoff/$(CONFIG_LANE)
