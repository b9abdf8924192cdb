# Marialite-RTF build

include mk/grade.mk
include tools/tools.mk
include tools/top.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
STAGE := scripts/stage.sh
STAMPS := $(BUILD_ROOT)/stamps

LANE_FLOW_SCRIPTS := $(LANE_SETUP) $(SDC_DIR)/mrtf_lane_flow.sdc $(SDC_DIR)/mrtf_lane_func.sdc $(GRADE_INPUTS)
TOP_FLOW_SCRIPTS := flow/top/settings.tcl $(SDC_DIR)/mrtf_top_func.sdc $(SDC_DIR)/mrtf_top_shift.sdc \
	$(wildcard $(SDC_DIR)/mrtf_top_layout.sdc) $(GRADE_INPUTS)
LANE_DEF := $(LANE_BUILD)/5_place/5_place.def
TOP_DEF := $(TOP_BUILD)/7_place.def

.PHONY: all help model cases bench mutants \
	lane-synth lane-place lane-checks lane-checks-run lane-reports lane-picture lane-equiv \
	lane-cts lane-route lane-final lane-gds lane-views lane-signoff lane-timing lane-route-picture \
	top-views top-synth top-place top-reports top-picture \
	top-cts top-route top-shift-hold top-final top-gds top-timing top-signoff top-route-picture \
	early early-lane early-top check-floorplan ci clean

all: lane-place top-place

help:
	@echo "targets: model cases bench mutants lane-synth lane-place lane-checks lane-checks-run lane-reports lane-picture"
	@echo "         lane-equiv top-views top-synth top-place top-reports top-picture early check-floorplan ci"
	@echo "         lane-cts lane-route lane-final lane-gds lane-views lane-timing lane-signoff lane-route-picture"
	@echo "         top-cts top-route top-final top-gds top-timing top-signoff top-route-picture"

# reference model and generated test cases
model:
	python3 -m unittest discover -s model -p 'test_*.py' -v

cases:
	python3 model/gen_cases.py --out tests/cases

# testbench and RTL checks of the sign-off command
bench:
	signoff run signoff/mrtf_lane.toml --only lock,design,bench --out build/signoff/bench_lane
	signoff run signoff/mrtf_top.toml --only lock,design,bench --out build/signoff/bench_top

mutants:
	signoff run signoff/mrtf_lane.toml --only coverage,mutants --out build/signoff/mutants_lane
	signoff run signoff/mrtf_top.toml --only coverage,mutants --out build/signoff/mutants_top

# partition: synthesis
lane-synth:
	mkdir -p $(LANE_BUILD)/synth
	$(STAGE) $(STAMPS)/lane_synth "$(LANE_RTL) tools/synth/mrtf_lane.tcl $(SDC_DIR)/mrtf_lane_func.sdc $(GRADE_INPUTS)" \
		'$(SYNTH_LANE) > $(LANE_BUILD)/synth/synth.log 2>&1'

# partition: floorplan to detailed placement, one database a stage
lane-place: lane-synth
	@previous=$(LANE_BUILD)/synth.v; number=1; \
	for stage in $(LANE_STAGES); do \
		name=$${number}_$$stage; \
		script=flow/lane_$$stage.tcl; \
		[ $$stage != floorplan ] || script=$(LANE_FLOORPLAN); \
		mkdir -p $(LANE_BUILD)/$$name; \
		$(STAGE) $(STAMPS)/lane_$$name "$(LANE_FLOW_SCRIPTS) $$script $$previous" \
			"$(call LANE_STAGE_RUN,$$script) > $(LANE_BUILD)/$$name/$$name.log 2>&1"; \
		previous=$(LANE_BUILD)/$$name/$$name.odb; number=$$((number + 1)); \
	done

# partition: clock tree, routing and final database, one stage a target
lane-cts: lane-place
	mkdir -p $(LANE_BUILD)/6_cts
	$(STAGE) $(STAMPS)/lane_6_cts "$(LANE_FLOW_SCRIPTS) tools/router_hooks.tcl $(LANE_CTS) $(LANE_BUILD)/5_place/5_place.odb" \
		"$(PNR_BACK) $(LANE_CTS) > $(LANE_BUILD)/6_cts/6_cts.log 2>&1"

lane-route: lane-cts
	mkdir -p $(LANE_BUILD)/7_route
	$(STAGE) $(STAMPS)/lane_7_route "$(LANE_FLOW_SCRIPTS) tools/router_hooks.tcl flow/lane_route.tcl $(LANE_BUILD)/6_cts/6_cts.odb" \
		"$(PNR_BACK) flow/lane_route.tcl > $(LANE_BUILD)/7_route/7_route.log 2>&1"

lane-final: lane-route
	mkdir -p $(LANE_BUILD)/8_final
	$(STAGE) $(STAMPS)/lane_8_final "$(LANE_FLOW_SCRIPTS) tools/router_hooks.tcl flow/lane_final.tcl $(LANE_BUILD)/7_route/7_route.odb" \
		"$(PNR_BACK) flow/lane_final.tcl > $(LANE_BUILD)/8_final/8_final.log 2>&1"

# partition: GDS merged from the final DEF
lane-gds: lane-final
	$(STAGE) $(STAMPS)/lane_gds "flow/lane_gds.py $(LANE_BUILD)/8_final/8_final.def" \
		"$(GDS_LANE) > $(LANE_BUILD)/8_final/gds.log 2>&1"

# partition: abstract and timing views of the final database, one corner a session
lane-views: lane-final
	mkdir -p $(LANE_BUILD)/views
	@for corner in $(LANE_CORNERS); do \
		$(STAGE) $(STAMPS)/lane_view_$$corner "tools/router_hooks.tcl flow/lane_views.tcl $(SDC_DIR)/mrtf_lane_func.sdc $(GRADE_INPUTS) $(LANE_BUILD)/8_final/8_final.odb" \
			"CORNER=$$corner $(VIEWS_LANE) > $(LANE_BUILD)/views/$$corner.log 2>&1"; \
	done

lane-route-picture: lane-final
	$(VIEW_LANE_ROUTED) > $(LANE_BUILD)/8_final/picture.log 2>&1

# partition: sign-off, timing groups first, then the whole run
lane-timing: lane-final
	$(SIGNOFF) run -j $(THREADS) signoff/$(CONFIG_LANE).toml --only slack,electrical,clocks,sdc,constrained,exceptions \
		--out build/signoff/lane_timing$(GRADE_NAME)

lane-signoff: lane-gds lane-views
	$(SIGNOFF_LANE) $(SIGNOFF_FLAGS)

# partition: constraints, macros and supplies of the placed database
lane-checks: lane-place
	$(MAKE) -s lane-checks-run
	SDC_DIR=$(SDC_DIR) scripts/test_lane_checks.sh

lane-checks-run:
	LANE_STAGE=5_place $(PNR_LANE) flow/lane_checks.tcl > $(LANE_BUILD)/checks.log 2>&1 \
		|| { grep '^check' $(LANE_BUILD)/checks.log; exit 1; }
	grep '^check\|^lane checks' $(LANE_BUILD)/checks.log

lane-reports: lane-place
	LANE_MODE=func $(REPORT_LANE) > $(LANE_BUILD)/5_place/report_func.log 2>&1
	LANE_MODE=shift $(REPORT_LANE) > $(LANE_BUILD)/5_place/report_shift.log 2>&1
	grep '^report:\|tns\|wns' $(LANE_BUILD)/5_place/report_func.log | head -40

lane-picture: lane-place
	$(VIEW_LANE) > $(LANE_BUILD)/5_place/picture.log 2>&1

# reduced copy of the delivered release's partition picture for the README
.PHONY: small-picture
small-picture:
	OPENBLAS_NUM_THREADS=1 python3 scripts/small_picture.py doc/images/mrtf_lane_lp_repair.png \
		doc/images/mrtf_lane_lp_repair_small.png --width 520

# partition: equivalence of the synthesized and placed netlists with the RTL
$(EQUIV_DIR)/.folders:
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/synth $(EQUIV_DIR)/place
	touch $@

lane-equiv: lane-place $(EQUIV_DIR)/.folders
	$(REF_LANE) > $(EQUIV_DIR)/ref/ref.log 2>&1
	$(call NETLIST_LANE,$(LANE_BUILD)/synth.v,synth) > $(EQUIV_DIR)/synth/netlist.log 2>&1
	$(call NETLIST_LANE,$(LANE_BUILD)/5_place/5_place.odb,place) > $(EQUIV_DIR)/place/netlist.log 2>&1
	$(file >$(EQUIV_DIR)/synth.yaml,$(call EQUIV_JOB,synth))
	$(file >$(EQUIV_DIR)/place.yaml,$(call EQUIV_JOB,place))
	($(call EQUIV_LANE,synth)) > $(EQUIV_DIR)/synth/run.txt 2>&1 || { tail -20 $(EQUIV_DIR)/synth/run.txt; exit 1; }
	($(call EQUIV_LANE,place)) > $(EQUIV_DIR)/place/run.txt 2>&1 || { tail -20 $(EQUIV_DIR)/place/run.txt; exit 1; }
	tail -n 3 $(EQUIV_DIR)/synth/run.txt $(EQUIV_DIR)/place/run.txt

# top: the partition's final views
top-views: lane-views
	mkdir -p $(TOP_BUILD)/views
	$(STAGE) $(STAMPS)/top_views "$(TOP_LANE_LEF) $(TOP_LANE_LIBS) flow/top/clip_abstract.py" \
		"cp $(TOP_LANE_LIBS) $(TOP_BUILD)/views/ && flow/top/clip_abstract.py $(TOP_LANE_LEF) $(TOP_BUILD)/views/mrtf_lane.lef"

top-synth:
	mkdir -p $(TOP_BUILD)/synth
	$(STAGE) $(STAMPS)/top_synth "$(TOP_RTL) tools/synth/mrtf_top.tcl $(SDC_DIR)/mrtf_top_func.sdc $(GRADE_INPUTS)" \
		'$(SYNTH_TOP) > $(TOP_BUILD)/synth/synth.log 2>&1'

top-place: top-views top-synth
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@previous="$(TOP_BUILD)/synth.v $(TOP_BUILD)/views/mrtf_lane.lef $(TOP_BUILD)/views/mrtf_lane_SS.lib"; number=1; \
	for stage in $(TOP_STAGES); do \
		name=$${number}_$$stage; \
		$(STAGE) $(STAMPS)/top_$$name "$(TOP_FLOW_SCRIPTS) $(TOP_VIEWS) flow/top/$$stage.tcl $$previous" \
			"$(TOP_PNR_RUN) flow/top/$$stage.tcl > $(TOP_BUILD)/logs/$$name.log 2>&1"; \
		previous=$(TOP_BUILD)/$$name.odb; number=$$((number + 1)); \
	done

top-reports: top-place
	CORNER=SS $(TOP_PNR_RUN) flow/top/timing.tcl > $(TOP_BUILD)/reports/timing_SS.log 2>&1
	CORNER=FF $(TOP_PNR_RUN) flow/top/timing.tcl > $(TOP_BUILD)/reports/timing_FF.log 2>&1
	grep -i 'worst\|tns' $(TOP_BUILD)/reports/timing_SS.log $(TOP_BUILD)/reports/timing_FF.log | head -20

top-picture: top-place
	$(TOP_VIEW_PNG) > $(TOP_BUILD)/reports/picture.log 2>&1

# top: clock tree, routing and final database, one stage a target
top-cts: top-place
	$(STAGE) $(STAMPS)/top_9_cts "$(TOP_FLOW_SCRIPTS) flow/top/cts.tcl $(TOP_VIEWS) $(TOP_BUILD)/7_place.odb" \
		"$(TOP_PNR_RUN) flow/top/cts.tcl > $(TOP_BUILD)/logs/9_cts.log 2>&1"

top-route: top-cts
	$(STAGE) $(STAMPS)/top_10_route "$(TOP_FLOW_SCRIPTS) flow/top/route.tcl $(TOP_VIEWS) $(TOP_BUILD)/9_cts.odb" \
		"$(TOP_PNR_RUN) flow/top/route.tcl > $(TOP_BUILD)/logs/10_route.log 2>&1"

top-shift-hold: top-route
	$(STAGE) $(STAMPS)/top_10_shift_hold "$(TOP_FLOW_SCRIPTS) flow/top/shift_hold.tcl $(TOP_VIEWS) $(TOP_BUILD)/10_route.odb" \
		"$(TOP_PNR_RUN) flow/top/shift_hold.tcl > $(TOP_BUILD)/logs/10_shift_hold.log 2>&1"

top-final: top-shift-hold
	$(STAGE) $(STAMPS)/top_11_final "$(TOP_FLOW_SCRIPTS) flow/top/final.tcl $(TOP_VIEWS) $(TOP_BUILD)/10_shift_hold.odb" \
		"$(TOP_PNR_RUN) flow/top/final.tcl > $(TOP_BUILD)/logs/11_final.log 2>&1"

# top: GDS merged from the final DEF, the cells' GDS and the partition's
top-gds: top-final lane-gds
	$(STAGE) $(STAMPS)/top_gds "flow/top/gds.py $(TOP_BUILD)/11_final.def $(TOP_BUILD)/views/mrtf_lane.lef $(TOP_LANE_GDS)" \
		"$(GDS_TOP) > $(TOP_BUILD)/logs/gds.log 2>&1"

top-route-picture: top-final
	$(TOP_ROUTED_PNG) > $(TOP_BUILD)/logs/route_picture.log 2>&1

# top: sign-off, timing groups first, then the whole run
top-timing: top-final
	$(SIGNOFF_TOP) --only slack,electrical,clocks,sdc,constrained,exceptions --out build/signoff/top_timing$(GRADE_NAME)

top-signoff: top-gds
	$(SIGNOFF_TOP) --out build/signoff/$(CONFIG_TOP) $(SIGNOFF_FLAGS)

# constraints and taps before routing, by the sign-off command
early: early-lane early-top

early-lane: lane-place
	signoff run signoff/mrtf_lane.toml --early $(LANE_DEF)

early-top: top-place
	signoff run signoff/mrtf_top.toml --early $(TOP_DEF)

# floorplan and scan targets of the placed design, and the check's own test
check-floorplan: lane-place top-place
	scripts/check_floorplan.sh lane $(LANE_DEF)
	FLOORPLAN_LANE_LEF=$(TOP_BUILD)/views/mrtf_lane.lef scripts/check_floorplan.sh top $(TOP_DEF)
	scripts/check_floorplan.sh selftest $(LANE_DEF)

# continuous integration
ci:
	scripts/ci.sh

clean:
	rm -rf build/flow build/flow-top build/stamps build/signoff build/check

# scan shift and reset X checks in the simulator
# Point SCAN_LANE_NETLIST and SCAN_TOP_DB at the final netlist and database once they exist.
include tools/sim.mk

OWN_BUILD         ?= $(BUILD_ROOT)/own-checks
SCAN_LANE_NETLIST ?= $(LANE_BUILD)/5_place/5_place.v
SCAN_TOP_DB       ?= $(TOP_BUILD)/7_place.odb
SCAN_TOP_NETLIST  := $(OWN_BUILD)/top/mrtf_top.v
OWN_CHECK          = $(SIM_CHECK) OWN_BUILD=$(OWN_BUILD) LANE_NETLIST=$(SCAN_LANE_NETLIST) TOP_NETLIST=$(SCAN_TOP_NETLIST)

.PHONY: own-checks scan-shift scan-shift-lane scan-shift-top xcheck xcheck-rtl xcheck-netlist selftest-own

own-checks: scan-shift xcheck selftest-own

$(SCAN_TOP_NETLIST): $(SCAN_TOP_DB)
	mkdir -p $(dir $@)
	$(call WRITE_TOP_NETLIST,$<,$@) > $(OWN_BUILD)/top/netlist.log 2>&1 || { tail -20 $(OWN_BUILD)/top/netlist.log; exit 1; }

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: lane-place
	$(OWN_CHECK) scripts/scan_shift/run.sh lane

scan-shift-top: lane-place top-place $(SCAN_TOP_NETLIST)
	$(OWN_CHECK) scripts/scan_shift/run.sh top

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(OWN_CHECK) tests/xcheck/run.sh rtl

xcheck-netlist: lane-place top-place $(SCAN_TOP_NETLIST)
	$(OWN_CHECK) tests/xcheck/run.sh netlist

# the checks on bad inputs: a broken chain and a register without its reset
selftest-own: lane-place
	$(OWN_CHECK) scripts/scan_shift/run.sh selftest
	$(OWN_CHECK) tests/xcheck/run.sh selftest

# ---------------------------------------------------------------------------
# Flat timing across the hierarchy
# ---------------------------------------------------------------------------

# The top is timed with every lane's own netlist and parasitics in place of its timing view, one session a
# mode and corner. Each level's netlist and parasitics come from its last sign-off run, the routed top's from
# its timing run unless FLAT_TOP_SIGNOFF names the whole run's folder.
FLAT_DIR          ?= $(BUILD_ROOT)/flat
FLAT_LANE_SIGNOFF ?= build/signoff/$(CONFIG_LANE)
FLAT_TOP_SIGNOFF  ?= build/signoff/top_timing$(GRADE_NAME)
# the grade's constraints and the Liberty of the kit that the layouts are judged on
FLAT_SDC_DIR      ?= $(SDC_DIR)
FLAT_LIB_DIR      ?= $(ASAP7_LIB_DIR)
FLAT_RUN           = STA=sta THREADS=$(THREADS) FLAT_LANE_SIGNOFF=$(FLAT_LANE_SIGNOFF) \
                     FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) FLAT_LIB_DIR=$(FLAT_LIB_DIR) \
                     FLAT_LANE_DEF=$(LANE_BUILD)/8_final/8_final.def FLAT_TOP_DEF=$(TOP_BUILD)/11_final.def scripts/flat_timing.sh
FLAT_BAD_DIR      := $(FLAT_DIR)/selftest

.PHONY: flat-timing flat-timing-selftest

flat-timing:
	FLAT_DIR=$(FLAT_DIR) FLAT_SDC_DIR=$(FLAT_SDC_DIR) $(FLAT_RUN)

# the check on a bad input: func with the clock cut to 600 ps must fail on setup
flat-timing-selftest:
	mkdir -p $(FLAT_BAD_DIR)/constraints
	sed -E 's/-period [0-9.]+ /-period 600 /' $(FLAT_SDC_DIR)/mrtf_top_func.sdc > $(FLAT_BAD_DIR)/constraints/mrtf_top_func.sdc
	grep -q -- '-period 600 ' $(FLAT_BAD_DIR)/constraints/mrtf_top_func.sdc
	if FLAT_DIR=$(FLAT_BAD_DIR) FLAT_SDC_DIR=$(FLAT_BAD_DIR)/constraints FLAT_MODES=func FLAT_CORNERS=SS \
		$(FLAT_RUN) | tee $(FLAT_BAD_DIR)/run.log; then \
		echo "flat timing self-test: FAIL, the 600 ps clock passed"; exit 1; fi
	grep -q '^flat func SS: .*: FAIL (.*negative setup slack' $(FLAT_BAD_DIR)/run.log
	@echo "flat timing self-test: PASS, the 600 ps clock failed the check"

# ---------------------------------------------------------------------------
# Whole sign-off of every level, with the project's own checks
# ---------------------------------------------------------------------------

# SIGNOFF_FLAGS=--record writes each whole run's figures into runs/signoff.csv.
# make signoff is the delivered release's target, signoff-lp: release 1.5 with its repair, both levels built
# from synthesis. The targets of releases 1.0 to 1.4 stay for their own commits, which the README names:
# signoff-1066 is release 1.0 (both levels before and after the kit update ECO), signoff-1200 release 1.1
# (the 1.2 GHz grade on the updated kit), signoff-str8 release 1.2 (the STRING8 ECO on release 1.1),
# signoff-spare release 1.3 (spare cells on release 1.2) and signoff-keybits release 1.4 (bits per key from
# 1 by a metal-only ECO on release 1.3).
.PHONY: signoff signoff-1066 signoff-1200 release release-1066 release-1200
signoff:
	scripts/signoff_lp.sh

signoff-1066:
	scripts/signoff_all.sh

signoff-1200:
	scripts/signoff_grade.sh

# the release bars of the delivered release, once its figures are recorded
release: release-lp

release-1066:
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_eco.toml --release --out build/signoff/release_lane
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_eco.toml --release --out build/signoff/release_top

release-1200:
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_1200.toml --release --out build/signoff/release_lane_1200
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_1200.toml --release --out build/signoff/release_top_1200
include mk/eco.mk
include mk/handoff.mk
include mk/str8.mk
include mk/spare.mk
include mk/keybits_bench.mk
include mk/keybits.mk
include mk/lp.mk
include mk/lp_bench.mk
include mk/wide.mk
