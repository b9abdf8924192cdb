# Marialite-RTF build

include tools/tools.mk
include tools/top.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
STAGE := scripts/stage.sh
STAMPS := build/stamps

LANE_FLOW_SCRIPTS := flow/lane_setup.tcl constraints/mrtf_lane_flow.sdc constraints/mrtf_lane_func.sdc
TOP_FLOW_SCRIPTS := flow/top/settings.tcl constraints/mrtf_top_func.sdc constraints/mrtf_top_shift.sdc
LANE_DEF := $(LANE_BUILD)/5_place/5_place.def
TOP_DEF := $(TOP_BUILD)/7_place.def

.PHONY: all help model cases bench mutants \
	lane-synth lane-place lane-checks lane-checks-run lane-reports lane-picture lane-equiv \
	top-views top-synth top-place top-reports top-picture \
	early early-lane early-top check-floorplan ci clean

all: lane-place top-place

help:
	@echo "targets: model cases bench mutants lane-synth lane-place lane-checks lane-checks-run lane-reports lane-picture"
	@echo "         lane-equiv top-views top-synth top-place top-reports top-picture early check-floorplan ci"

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
	$(STAGE) $(STAMPS)/lane_synth "$(LANE_RTL) tools/synth/mrtf_lane.tcl constraints/mrtf_lane_func.sdc" \
		'$(SYNTH_LANE) > $(LANE_BUILD)/synth/synth.log 2>&1'

# partition: floorplan to detailed placement, one database a stage
lane-place: lane-synth
	@previous=$(LANE_BUILD)/synth.v; number=1; \
	for stage in $(LANE_STAGES); do \
		name=$${number}_$$stage; \
		mkdir -p $(LANE_BUILD)/$$name; \
		$(STAGE) $(STAMPS)/lane_$$name "$(LANE_FLOW_SCRIPTS) flow/lane_$$stage.tcl $$previous" \
			"$(PNR_LANE) flow/lane_$$stage.tcl > $(LANE_BUILD)/$$name/$$name.log 2>&1"; \
		previous=$(LANE_BUILD)/$$name/$$name.odb; number=$$((number + 1)); \
	done

# partition: constraints, macros and supplies of the placed database
lane-checks: lane-place
	$(MAKE) -s lane-checks-run
	scripts/test_lane_checks.sh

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
	$(call EQUIV_LANE,synth) > $(EQUIV_DIR)/synth/run.txt 2>&1 || { tail -20 $(EQUIV_DIR)/synth/run.txt; exit 1; }
	$(call EQUIV_LANE,place) > $(EQUIV_DIR)/place/run.txt 2>&1 || { tail -20 $(EQUIV_DIR)/place/run.txt; exit 1; }
	tail -3 $(EQUIV_DIR)/synth/run.txt $(EQUIV_DIR)/place/run.txt

# top: partition views from the placed partition, one corner a session
top-views: lane-place
	mkdir -p $(TOP_BUILD)/views
	@for corner in $(TOP_CORNERS); do \
		$(STAGE) $(STAMPS)/top_view_$$corner "flow/top/lane_views.tcl flow/top/settings.tcl constraints/mrtf_lane_func.sdc $(TOP_LANE_DB)" \
			"CORNER=$$corner $(TOP_VIEW_RUN) > $(TOP_BUILD)/views/$$corner.log 2>&1"; \
	done

top-synth:
	mkdir -p $(TOP_BUILD)/synth
	$(STAGE) $(STAMPS)/top_synth "$(TOP_RTL) tools/synth/mrtf_top.tcl constraints/mrtf_top_func.sdc" \
		'$(SYNTH_TOP) > $(TOP_BUILD)/synth/synth.log 2>&1'

top-place: top-views top-synth
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@previous="$(TOP_BUILD)/synth.v $(TOP_BUILD)/views/mrtf_lane.lef $(TOP_BUILD)/views/mrtf_lane_SS.lib"; number=1; \
	for stage in $(TOP_STAGES); do \
		name=$${number}_$$stage; \
		$(STAGE) $(STAMPS)/top_$$name "$(TOP_FLOW_SCRIPTS) flow/top/$$stage.tcl $$previous" \
			"$(TOP_PNR_RUN) flow/top/$$stage.tcl > $(TOP_BUILD)/logs/$$name.log 2>&1"; \
		previous=$(TOP_BUILD)/$$name.odb; number=$$((number + 1)); \
	done

top-reports: top-place
	CORNER=SS $(TOP_PNR_RUN) flow/top/timing.tcl > $(TOP_BUILD)/reports/timing_SS.log 2>&1
	CORNER=FF $(TOP_PNR_RUN) flow/top/timing.tcl > $(TOP_BUILD)/reports/timing_FF.log 2>&1
	grep -i 'worst\|tns' $(TOP_BUILD)/reports/timing_SS.log $(TOP_BUILD)/reports/timing_FF.log | head -20

top-picture: top-place
	$(TOP_VIEW_PNG) > $(TOP_BUILD)/reports/picture.log 2>&1

# constraints and taps before routing, by the sign-off command
early: early-lane early-top

early-lane: lane-place
	signoff run signoff/mrtf_lane.toml --early $(LANE_DEF)

early-top: top-place
	signoff run signoff/mrtf_top.toml --early $(TOP_DEF)

# floorplan and scan targets of the placed design, and the check's own test
check-floorplan: lane-place top-place
	scripts/check_floorplan.sh lane $(LANE_DEF)
	scripts/check_floorplan.sh top $(TOP_DEF)
	scripts/check_floorplan.sh selftest $(LANE_DEF)

# continuous integration
ci:
	scripts/ci.sh

clean:
	rm -rf build/flow build/flow-top build/stamps build/signoff build/check
