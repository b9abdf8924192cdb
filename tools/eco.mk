# Tools of the kit update ECO
# Included by mk/eco.mk. It uses THREADS, PLATFORM_DIR, PNR, GDS_TOOL, SIGNOFF and LANE_BUILD of tools.mk and
# TOP_BUILD of top.mk.

PYTHON        = python3
KIT_DIR       = build/kit
ECO_BUILD     = build/eco
ECO_LANE_DIR  = $(ECO_BUILD)/mrtf_lane
ECO_TOP_DIR   = $(ECO_BUILD)/mrtf_top

# updated kit from the installed platform, its check, and the check's self-test on damaged copies
KIT_UPDATE    = $(PYTHON) scripts/kit_update.py --platform $(INSTALLED_PLATFORM) --out $(KIT_DIR) --jobs $(THREADS)
KIT_TEST      = $(PYTHON) scripts/test_kit.py --platform $(INSTALLED_PLATFORM) --kit $(KIT_DIR)
KIT_BAD_DIR   = $(ECO_BUILD)/kit_selftest
KIT_BAD       = $(PYTHON) scripts/make_bad_kit.py --platform $(INSTALLED_PLATFORM) --kit $(KIT_DIR) --out $(KIT_BAD_DIR)

# banned cells in netlists: $(call COUNT_BANNED,NETLISTS)
COUNT_BANNED  = $(PYTHON) scripts/count_banned.py --banned $(KIT_DIR)/banned_cells.txt $(1)
BANNED_CASE   = $(PYTHON) scripts/make_banned_netlist.py --out tests/cases/kit/one_banned.v

# ECO stages on the routed databases of both levels, run on the updated kit from the project's root
ECO_LANE_FROM ?= $(LANE_BUILD)/8_final/8_final.odb
ECO_TOP_FROM  ?= $(TOP_BUILD)/11_final.odb
# the partition's abstract that the routed top was built with
ECO_TOP_LANE_LEF ?= $(TOP_BUILD)/views/mrtf_lane.lef
# mode constraints, func and shift of each level
ECO_SDC_DIR  ?= constraints
# tools/eco_hooks.tcl holds the router's own repair options that the ECO stages call
ECO_ENV       = PLATFORM_DIR=$(KIT_DIR) ECO_START_RULES=$(INSTALLED_PLATFORM)/rcx_patterns.rules \
                ROUTER_HOOKS=tools/router_hooks.tcl ECO_HOOKS=tools/eco_hooks.tcl \
                ECO_SDC_DIR=$(ECO_SDC_DIR)
PNR_ECO       = $(PNR) -threads $(LAYOUT_THREADS) -no_splash -exit
ECO_LANE      = $(ECO_ENV) LANE_BUILD=$(ECO_LANE_DIR) ECO_FROM=$(ECO_LANE_FROM) ECO_DIR=$(ECO_LANE_DIR) \
                $(PNR_ECO) flow/lane_eco.tcl
# partition views after the ECO, one corner a session: CORNER=SS $(ECO_VIEWS_LANE)
ECO_VIEWS_LANE = $(ECO_ENV) ECO_DIR=$(ECO_LANE_DIR) $(PNR_ECO) flow/lane_eco_views.tcl
ECO_TOP       = $(ECO_ENV) TOP_BUILD_DIR=$(ECO_TOP_DIR) ECO_FROM=$(ECO_TOP_FROM) $(PNR_ECO) flow/top/eco.tcl

# GDS after the ECO, merged with the installed cells' GDS, which the update leaves as they are
GDS_ECO_LANE  = $(GDS_TOOL) -zz -rd def_file=$(ECO_LANE_DIR)/mrtf_lane.def -rd gds_file=$(ECO_LANE_DIR)/mrtf_lane.gds \
                -rd platform_dir=$(INSTALLED_PLATFORM) -r flow/lane_gds.py
GDS_ECO_TOP   = $(GDS_TOOL) -zz -rd def_file=$(ECO_TOP_DIR)/mrtf_top.def -rd gds_file=$(ECO_TOP_DIR)/mrtf_top.gds \
                -rd lane_lef=$(ECO_TOP_DIR)/views/mrtf_lane.lef -rd lane_gds=$(ECO_LANE_DIR)/mrtf_lane.gds \
                -rd platform_dir=$(INSTALLED_PLATFORM) -r flow/top/gds.py

# sign-off of the ECO: lock and frozen parts, each level in a folder of its own
SIGNOFF_ECO_LANE = $(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_eco.toml --only lock,frozen --out $(ECO_BUILD)/signoff/lane \
                   -D kit=$(KIT_DIR) -D eco=$(ECO_LANE_DIR) -D start=$(ECO_LANE_FROM:.odb=.def)
SIGNOFF_ECO_TOP  = $(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_eco.toml --only lock,frozen --out $(ECO_BUILD)/signoff/top \
                   -D kit=$(KIT_DIR) -D eco=$(ECO_TOP_DIR) -D lane=$(ECO_LANE_DIR) -D start=$(ECO_TOP_FROM:.odb=.def)
