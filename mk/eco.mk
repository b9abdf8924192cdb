# Kit update ECO
# Included at the end of the Makefile, whose STAGE and STAMPS it uses.

include tools/eco.mk

.PHONY: kit kit-test kit-selftest banned-count banned-count-selftest \
	lane-eco lane-eco-views lane-eco-gds top-eco-views top-eco top-eco-gds eco-frozen \
	lane-eco-signoff top-eco-signoff check-floorplan-eco

# updated kit, written from the installed one
kit: $(KIT_DIR)/banned_cells.txt

$(KIT_DIR)/banned_cells.txt: scripts/kit_update.py
	$(KIT_UPDATE)

kit-test: kit
	$(KIT_TEST)

# the check on bad inputs: each fault of tests/cases/kit/faults.txt in a damaged copy of the kit
kit-selftest: kit
	$(KIT_BAD)
	$(KIT_TEST) --selftest $(KIT_BAD_DIR) --faults tests/cases/kit/faults.txt

# banned cells in the netlists after the ECO, or in BANNED_NETLISTS
BANNED_NETLISTS ?= $(ECO_LANE_DIR)/mrtf_lane.v $(ECO_TOP_DIR)/mrtf_top.v

banned-count: kit
	$(call COUNT_BANNED,$(BANNED_NETLISTS))

# the count on a bad input: a netlist with one banned cell must fail with exactly that cell
banned-count-selftest: kit
	mkdir -p $(ECO_BUILD)
	$(BANNED_CASE)
	if $(call COUNT_BANNED,tests/cases/kit/one_banned.v) | tee $(ECO_BUILD)/banned_selftest.log; then \
		echo "banned-count self-test: FAIL, the banned cell passed"; exit 1; fi
	grep -q 'one_banned.v: NAND2xp33_ASAP7_75t_L 1$$' $(ECO_BUILD)/banned_selftest.log
	grep -q 'one_banned.v: total 1$$' $(ECO_BUILD)/banned_selftest.log
	@echo "banned-count self-test: PASS, the one banned cell was found"

# partition: ECO stage on its routed database, then its views for the top, one corner a session
ECO_LANE_INPUTS = flow/lane_eco.tcl flow/eco_procs.tcl flow/lane_setup.tcl tools/router_hooks.tcl tools/eco_hooks.tcl \
	$(ECO_SDC_DIR)/mrtf_lane_func.sdc $(ECO_SDC_DIR)/mrtf_lane_shift.sdc $(KIT_DIR)/banned_cells.txt $(ECO_LANE_FROM)

lane-eco: kit
	mkdir -p $(ECO_LANE_DIR)
	$(STAGE) $(STAMPS)/eco_lane "$(ECO_LANE_INPUTS)" "$(ECO_LANE) > $(ECO_LANE_DIR)/eco.log 2>&1"
	grep '^eco:' $(ECO_LANE_DIR)/eco.log

lane-eco-views: lane-eco
	mkdir -p $(ECO_LANE_DIR)/views
	@for corner in SS TT FF; do \
		$(STAGE) $(STAMPS)/eco_lane_view_$$corner "flow/lane_eco_views.tcl $(ECO_SDC_DIR)/mrtf_lane_func.sdc $(ECO_LANE_DIR)/mrtf_lane.odb" \
			"CORNER=$$corner $(ECO_VIEWS_LANE) > $(ECO_LANE_DIR)/views/$$corner.log 2>&1"; \
	done

lane-eco-gds: lane-eco
	$(GDS_ECO_LANE) > $(ECO_LANE_DIR)/gds.log 2>&1

# top: the partition's views after its ECO, as top-views copies them
# The routed top keeps the partition's abstract in its database, so the ECO goes on only when the clipped
# abstract after the partition's ECO equals the one the top was routed with.
top-eco-views: lane-eco-views
	mkdir -p $(ECO_TOP_DIR)/views
	cp $(addprefix $(ECO_LANE_DIR)/views/mrtf_lane,_SS.lib _TT.lib _FF.lib) $(ECO_TOP_DIR)/views/
	flow/top/clip_abstract.py $(ECO_LANE_DIR)/views/mrtf_lane.lef $(ECO_TOP_DIR)/views/mrtf_lane.lef
	cmp $(ECO_TOP_DIR)/views/mrtf_lane.lef $(ECO_TOP_LANE_LEF) \
		|| { echo "top-eco-views: the partition's abstract changed, so the top must be placed on it anew"; exit 1; }

ECO_TOP_INPUTS = flow/top/eco.tcl flow/eco_procs.tcl flow/top/settings.tcl tools/router_hooks.tcl tools/eco_hooks.tcl \
	$(ECO_SDC_DIR)/mrtf_top_func.sdc $(ECO_SDC_DIR)/mrtf_top_shift.sdc $(KIT_DIR)/banned_cells.txt $(ECO_TOP_FROM) \
	$(addprefix $(ECO_TOP_DIR)/views/mrtf_lane,.lef _SS.lib _TT.lib _FF.lib)

top-eco: top-eco-views
	mkdir -p $(ECO_TOP_DIR)
	$(STAGE) $(STAMPS)/eco_top "$(ECO_TOP_INPUTS)" "$(ECO_TOP) > $(ECO_TOP_DIR)/eco.log 2>&1"
	grep '^eco:' $(ECO_TOP_DIR)/eco.log

top-eco-gds: top-eco lane-eco-gds
	$(GDS_ECO_TOP) > $(ECO_TOP_DIR)/gds.log 2>&1

# lock and frozen parts of both levels by the sign-off command
eco-frozen: lane-eco top-eco
	$(SIGNOFF_ECO_LANE)
	$(SIGNOFF_ECO_TOP)

# whole sign-off runs after the ECO, each level in a folder of its own
lane-eco-signoff: lane-eco-gds
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_eco.toml --out build/signoff/mrtf_lane_eco $(SIGNOFF_FLAGS)

top-eco-signoff: top-eco-gds
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_eco.toml --out build/signoff/mrtf_top_eco $(SIGNOFF_FLAGS)

# floorplan, utilization, channel and threshold checks of the layouts after the ECO
check-floorplan-eco: lane-eco top-eco
	FLOORPLAN_CHECK_DIR=build/check/eco scripts/check_floorplan.sh eco $(ECO_LANE_DIR)/mrtf_lane.def \
		$(ECO_LANE_FROM:.odb=.def) $(ECO_TOP_DIR)/mrtf_top.def
