# Release 1.6 layout
# Included by mk/wide.mk. The partition is placed by the Makefile's own stages with GRADE=wide (mk/grade.mk),
# which take release 1.6's RTL, constraints, setup and floorplan. The targets below judge the placed partition,
# and carry it to its final layout, views, spare islands and sign-off with release 1.5's top.

WIDE_MAKE       = $(MAKE) --no-print-directory GRADE=wide
WIDE_LANE_BUILD := build/wide/flow/mrtf_lane
WIDE_REPORTS    := build/wide/reports
WIDE_SDC_DIR    := constraints/wide

# The Makefile's clock tree, routing and final stages run each script as $(PNR_BACK) SCRIPT, and the routing and
# final scripts source release 1.0's setup. With GRADE=wide each runs through the release's stage runner.
ifeq ($(GRADE),wide)
PNR_BACK = ROUTER_HOOKS=tools/router_hooks.tcl LANE_SETUP=$(LANE_SETUP) STAGE_ROUTER='$(PNR_LANE)' flow/wide/back_stage.sh
endif

.PHONY: wide-lane-place wide-groute-probe wide-lane-report wide-congestion-picture wide-judge \
	wide-check-floorplan wide-check-floorplan-selftest

# partition: synthesis to placement by the Makefile's stages
wide-lane-place: wide-src kit
	$(WIDE_MAKE) lane-place

# the placed partition routed globally without cuts on M4 to M6, by region and layer
wide-groute-probe: wide-lane-place
	$(WIDE_MAKE) wide-groute-probe-run

# placed timing at SS, the read, compare and select path of each SRAM, cells and utilization
wide-lane-report: wide-lane-place
	$(WIDE_MAKE) wide-lane-report-run

# the probe's crowded gcells over the placed partition
wide-congestion-picture: wide-groute-probe
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_DIR) PICTURE_DEF=$(WIDE_LANE_BUILD)/5_place/5_place.def \
		PROBE_DIR=$(WIDE_REPORTS) PICTURE=$(WIDE_REPORTS)/congestion.png \
		$(VIEWER) -no_splash -exit flow/wide/congestion_picture.tcl > $(WIDE_REPORTS)/congestion_picture.log 2>&1 \
		|| { tail -5 $(WIDE_REPORTS)/congestion_picture.log; exit 1; }
	grep '^picture:' $(WIDE_REPORTS)/congestion_picture.log

wide-judge: wide-groute-probe wide-lane-report wide-congestion-picture

# The runs below expect GRADE=wide, which the targets above give them.
.PHONY: wide-groute-probe-run wide-lane-report-run
wide-groute-probe-run:
	@test "$(GRADE)" = wide || { echo "$@: run with GRADE=wide"; exit 1; }
	mkdir -p $(WIDE_REPORTS)
	PROBE_DIR=$(WIDE_REPORTS) $(PNR_LANE) flow/wide/groute_probe.tcl > $(WIDE_REPORTS)/groute_probe.log 2>&1 \
		|| { tail -5 $(WIDE_REPORTS)/groute_probe.log; exit 1; }
	grep -A 10 'Final congestion report' $(WIDE_REPORTS)/groute_probe.log
	grep '^probe:' $(WIDE_REPORTS)/groute_probe.log

wide-lane-report-run:
	@test "$(GRADE)" = wide || { echo "$@: run with GRADE=wide"; exit 1; }
	mkdir -p $(WIDE_REPORTS)
	$(PNR_LANE) flow/wide/report.tcl > $(WIDE_REPORTS)/report_func.log 2>&1 \
		|| { tail -5 $(WIDE_REPORTS)/report_func.log; exit 1; }
	grep '^report:\|tns' $(WIDE_REPORTS)/report_func.log

# floorplan and scan of the placed partition, with release 1.6's SRAMs, and the check's own test on it
WIDE_FLOORPLAN_CHECK = FLOORPLAN_SRAM=fakeram7_256x256 FLOORPLAN_SRAM_ORIENTS="MY R0" FLOORPLAN_SRAM_ROWS=1 \
	FLOORPLAN_FLOW_FILES="flow/wide/*.tcl flow/lane_*.tcl" FLOORPLAN_CHECK_DIR=build/wide/check scripts/check_floorplan.sh
wide-check-floorplan: wide-lane-place
	$(WIDE_FLOORPLAN_CHECK) lane $(WIDE_LANE_BUILD)/5_place/5_place.def

wide-check-floorplan-selftest: wide-lane-place
	$(WIDE_FLOORPLAN_CHECK) selftest $(WIDE_LANE_BUILD)/5_place/5_place.def

# The registers' mean latency and the SRAM clock pins at every corner, release 1.5 against release 1.6, from
# each release's final partition. Release 1.6's is WIDE_LANE_FINAL.
WIDE_CLOCK_DIR  := build/wide/clock
WIDE_LANE_FINAL ?= build/wide/spare/mrtf_lane/mrtf_lane.odb
WIDE_CLOCK_TABLE = python3 scripts/lp_clock_table.py --base r15 --new r16 --base-name "release 1.5" \
	--new-name "release 1.6" --base-srams 8 --new-srams 2
.PHONY: wide-clock-report wide-clock-report-selftest
wide-clock-report: lp-lane wide-lane
	mkdir -p $(WIDE_CLOCK_DIR)
	@for corner in SS TT FF; do \
		for release in r15 r16; do \
			if [ $$release = r15 ]; then \
				database=$(LP_LANE_DIR)/mrtf_lane.odb; sdc=$(STR8_SDC_DIR); \
				macros="CLOCK_REPORT_SRAM=fakeram_256x64 CLOCK_REPORT_SRAMS=8"; \
			else \
				database=$(WIDE_LANE_FINAL); sdc=$(WIDE_SDC_DIR); macros=""; \
			fi; \
			$(STAGE) $(WIDE_STAMPS)/clock_$${release}_$$corner "flow/wide/clock_report.tcl $$sdc/mrtf_lane_func.sdc $$database" \
				"CORNER=$$corner CLOCK_REPORT_DB=$$database CLOCK_REPORT_OUT=$(WIDE_CLOCK_DIR)/$${release}_$$corner.tsv $$macros \
				$(ECO_ENV) SDC_DIR=$$sdc $(PNR_ECO) flow/wide/clock_report.tcl > $(WIDE_CLOCK_DIR)/$${release}_$$corner.log 2>&1" \
				|| exit 1; \
		done; \
	done
	$(WIDE_CLOCK_TABLE) $(WIDE_CLOCK_DIR) --out $(WIDE_CLOCK_DIR)/table.md

# the table on a bad input: release 1.6's SS mean latency moved by 5 ps must fail
# The shift is over twice the 2 ps limit, so that it fails on either side of release 1.5's mean.
wide-clock-report-selftest: wide-clock-report
	rm -rf $(WIDE_CLOCK_DIR)/selftest
	mkdir -p $(WIDE_CLOCK_DIR)/selftest
	cp $(WIDE_CLOCK_DIR)/r1[56]_*.tsv $(WIDE_CLOCK_DIR)/selftest/
	awk -F'\t' 'BEGIN { OFS = "\t" } $$2 == "registers" { $$4 = sprintf("%.2f", $$4 + 5.0) } { print }' \
		$(WIDE_CLOCK_DIR)/r16_SS.tsv > $(WIDE_CLOCK_DIR)/selftest/r16_SS.tsv
	@if $(WIDE_CLOCK_TABLE) $(WIDE_CLOCK_DIR)/selftest --out $(WIDE_CLOCK_DIR)/selftest/table.md \
		> $(WIDE_CLOCK_DIR)/selftest/run.log 2>&1; then \
		echo "wide clock report self-test: FAIL the table passed a 5 ps shift"; exit 1; \
	elif grep -q '^clock table: FAIL SS mean latency moved' $(WIDE_CLOCK_DIR)/selftest/run.log; then \
		echo "wide clock report self-test: PASS $$(grep '^clock table: FAIL' $(WIDE_CLOCK_DIR)/selftest/run.log)"; \
	else \
		echo "wide clock report self-test: FAIL the table stopped for another reason"; cat $(WIDE_CLOCK_DIR)/selftest/run.log; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Release 1.6 from the final partition to the top
# ---------------------------------------------------------------------------

# Spare islands, views, GDS and the top follow release 1.5's steps (mk/lp.mk), with release 1.6's setup,
# constraints and scripts wherever a step reads the SRAM. The top is release 1.5's layout with release 1.6's
# partition views.
WIDE_FINAL_DB := $(WIDE_LANE_BUILD)/8_final/8_final.odb
WIDE_LANE_DIR := $(WIDE_ROOT)/spare/mrtf_lane
WIDE_TOP_DIR  := $(WIDE_ROOT)/mrtf_top
# release 1.5's final top, which release 1.6 keeps
WIDE_BASE_TOP := $(LP_TOP_DIR)/mrtf_top

.PHONY: wide-lane-final wide-lane wide-lane-gds wide-lane-views wide-top-views wide-top wide-top-odb wide-top-gds \
	wide wide-check wide-check-selftest wide-lane-signoff wide-top-signoff wide-lane-drop wide-top-drop signoff-wide \
	release-wide wide-before-lane wide-before-top wide-tables

# partition: synthesis to the final database by the Makefile's stages
wide-lane-final: wide-src kit
	$(WIDE_MAKE) lane-final

# partition: spare islands by release 1.3's stage, one step a database
# The stage sources release 1.0's setup, so each step runs through the release's runner, which gives it
# release 1.6's setup and stops unless the layout holds its two SRAMs.
WIDE_SPARE_COMMON = flow/spare/level.tcl flow/eco_procs.tcl tools/router_hooks.tcl flow/wide/spare_stage.tcl \
	flow/wide/setup.tcl $(WIDE_SDC_DIR)/mrtf_lane_func.sdc $(WIDE_SDC_DIR)/mrtf_lane_shift.sdc
# $(call WIDE_SPARE_STEP,SCRIPT)
WIDE_SPARE_STEP = SPARE_LEVEL=lane SPARE_DIR=$(WIDE_LANE_DIR) $(ECO_ENV) SDC_DIR=$(WIDE_SDC_DIR) \
	INSTALLED_PLATFORM=$(INSTALLED_PLATFORM) LANE_SETUP=flow/wide/setup.tcl SPARE_STAGE_SCRIPT=flow/spare/$(1).tcl \
	$(PNR_ECO) flow/wide/spare_stage.tcl
wide-lane: wide-lane-final
	mkdir -p $(WIDE_LANE_DIR)
	$(STAGE) $(WIDE_STAMPS)/lane_islands "$(WIDE_SPARE_COMMON) flow/spare/islands.tcl flow/spare/plan.py $(WIDE_FINAL_DB)" \
		"SPARE_FROM=$(WIDE_FINAL_DB) $(call WIDE_SPARE_STEP,islands) > $(WIDE_LANE_DIR)/islands.log 2>&1"
	$(STAGE) $(WIDE_STAMPS)/lane_tie_route "$(WIDE_SPARE_COMMON) flow/spare/tie_route.tcl $(WIDE_LANE_DIR)/1_spares.def" \
		"$(call WIDE_SPARE_STEP,tie_route) > $(WIDE_LANE_DIR)/tie_route.log 2>&1"
	$(STAGE) $(WIDE_STAMPS)/lane_splice "flow/spare/splice_def.py $(WIDE_LANE_DIR)/1_spares.def $(WIDE_LANE_DIR)/2_tie_route.def" \
		"python3 flow/spare/splice_def.py $(WIDE_LANE_DIR)/1_spares.def $(WIDE_LANE_DIR)/2_tie_route.def \
		$(WIDE_LANE_DIR)/3_splice.def > $(WIDE_LANE_DIR)/splice.log 2>&1"
	$(STAGE) $(WIDE_STAMPS)/lane_final "$(WIDE_SPARE_COMMON) flow/spare/final.tcl $(WIDE_LANE_DIR)/3_splice.def" \
		"$(call WIDE_SPARE_STEP,final) > $(WIDE_LANE_DIR)/final.log 2>&1"
	grep -h '^spare:\|^eco:' $(WIDE_LANE_DIR)/islands.log $(WIDE_LANE_DIR)/tie_route.log $(WIDE_LANE_DIR)/splice.log \
		$(WIDE_LANE_DIR)/final.log
	test -f $(WIDE_LANE_DIR)/tie_route_check.rpt && ! grep -h "violation type" $(WIDE_LANE_DIR)/tie_route_check.rpt

wide-lane-gds: wide-lane
	$(STAGE) $(WIDE_STAMPS)/lane_gds "flow/wide/lane_gds.py $(WIDE_LANE_DIR)/mrtf_lane.def" \
		"$(GDS_TOOL) -zz -rd def_file=$(WIDE_LANE_DIR)/mrtf_lane.def -rd gds_file=$(WIDE_LANE_DIR)/mrtf_lane.gds \
		-rd platform_dir=$(INSTALLED_PLATFORM) -r flow/wide/lane_gds.py > $(WIDE_LANE_DIR)/gds.log 2>&1"

# partition views, one corner a session
wide-lane-views: wide-lane
	mkdir -p $(WIDE_LANE_DIR)/views
	@for corner in SS TT FF; do \
		$(STAGE) $(WIDE_STAMPS)/lane_view_$$corner "flow/wide/views.tcl $(WIDE_SDC_DIR)/mrtf_lane_func.sdc $(WIDE_LANE_DIR)/mrtf_lane.odb" \
			"CORNER=$$corner $(ECO_ENV) SDC_DIR=$(WIDE_SDC_DIR) VIEW_DB=$(WIDE_LANE_DIR)/mrtf_lane.odb \
			VIEW_DIR=$(WIDE_LANE_DIR)/views $(PNR_ECO) flow/wide/views.tcl > $(WIDE_LANE_DIR)/views/$$corner.log 2>&1" || exit 1; \
	done

# top: release 1.5's layout with release 1.6's partition views, whose abstract must be the one it holds
wide-top-views: wide-lane-views
	mkdir -p $(WIDE_TOP_DIR)/views
	cp $(addprefix $(WIDE_LANE_DIR)/views/mrtf_lane,_SS.lib _TT.lib _FF.lib) $(WIDE_TOP_DIR)/views/
	flow/top/clip_abstract.py $(WIDE_LANE_DIR)/views/mrtf_lane.lef $(WIDE_TOP_DIR)/views/mrtf_lane.lef
	cmp $(WIDE_TOP_DIR)/views/mrtf_lane.lef $(STR8_TOP_LEF) \
		|| { echo "wide-top-views: release 1.6's abstract differs from the one that the top holds"; exit 1; }

wide-top: wide-top-views lp-top
	$(STAGE) $(WIDE_STAMPS)/top "flow/keybits/top.tcl flow/top/settings.tcl $(WIDE_TOP_DIR)/views/mrtf_lane.lef $(WIDE_BASE_TOP).odb" \
		"KEYBITS_TOP_FROM=$(WIDE_BASE_TOP) TOP_BUILD_DIR=$(WIDE_TOP_DIR) $(KEYBITS_ENV) $(PNR_ECO) flow/keybits/top.tcl \
		> $(WIDE_TOP_DIR)/top.log 2>&1"
	cmp $(WIDE_TOP_DIR)/mrtf_top.def $(WIDE_BASE_TOP).def
	cmp $(WIDE_TOP_DIR)/mrtf_top.v $(WIDE_BASE_TOP).v
	@echo "wide: the top's DEF and netlist are release 1.5's byte for byte"

# the top's final layout as a database of the sign-off command's own layout tool (mk/keybits.mk)
# The top holds no SRAM of its own, so only the kit's and the partition's LEFs are read.
WIDE_FROZEN_LEFS = build/kit/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,build/kit/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
WIDE_FROZEN_ODB = FROZEN_LEFS='$(WIDE_FROZEN_LEFS) $(WIDE_TOP_DIR)/views/mrtf_lane.lef' FROZEN_DEF=$(WIDE_TOP_DIR)/mrtf_top.def \
	FROZEN_ODB=$(WIDE_TOP_DIR)/mrtf_top_frozen.odb FROZEN_BACK=$(WIDE_TOP_DIR)/mrtf_top_frozen.def \
	$(LAYOUT_DB_TOOL) flow/frozen/def_to_odb.tcl
wide-top-odb: wide-top kit
	$(STAGE) $(WIDE_STAMPS)/top_odb "flow/frozen/def_to_odb.tcl $(WIDE_TOP_DIR)/mrtf_top.def $(WIDE_TOP_DIR)/views/mrtf_lane.lef" \
		"$(WIDE_FROZEN_ODB) > $(WIDE_TOP_DIR)/frozen_odb.log 2>&1"
	cmp $(WIDE_TOP_DIR)/mrtf_top_frozen.def $(WIDE_TOP_DIR)/mrtf_top.def
	@echo "wide: the top's frozen database writes back the final DEF byte for byte"

wide-top-gds: wide-top wide-lane-gds
	$(STAGE) $(WIDE_STAMPS)/top_gds "flow/top/gds.py $(WIDE_TOP_DIR)/mrtf_top.def $(WIDE_TOP_DIR)/views/mrtf_lane.lef $(WIDE_LANE_DIR)/mrtf_lane.gds" \
		"$(GDS_TOOL) -zz -rd def_file=$(WIDE_TOP_DIR)/mrtf_top.def -rd gds_file=$(WIDE_TOP_DIR)/mrtf_top.gds \
		-rd lane_lef=$(WIDE_TOP_DIR)/views/mrtf_lane.lef -rd lane_gds=$(WIDE_LANE_DIR)/mrtf_lane.gds \
		-rd platform_dir=$(INSTALLED_PLATFORM) -r flow/top/gds.py > $(WIDE_TOP_DIR)/gds.log 2>&1"

wide: wide-lane-gds wide-top-gds

# the spare check on both levels, and on bad copies of the partition's
wide-check: wide-lane wide-top
	$(call SPARE_CHECK,lane,$(WIDE_LANE_DIR),mrtf_lane) 2>&1 | tee $(WIDE_LANE_DIR)/spare_check.log | grep '^spare check:'; \
		[ $${PIPESTATUS[0]} -eq 0 ]
	$(call SPARE_CHECK,top,$(WIDE_TOP_DIR),mrtf_top) 2>&1 | tee $(WIDE_TOP_DIR)/spare_check.log | grep '^spare check:'; \
		[ $${PIPESTATUS[0]} -eq 0 ]

wide-check-selftest: wide-lane
	PNR_CMD="$(PNR_ECO)" SPARE_CHECK_DB=$(WIDE_LANE_DIR)/mrtf_lane.odb SPARE_CHECK_LEVEL=lane \
		SPARE_SELFTEST_DIR=$(WIDE_ROOT)/check_selftest scripts/spare_check_selftest.sh

# scan shift, reset X check and their self-tests on the final layouts, with release 1.6's SRAM model and RTL
# The Makefile's targets name release 1.0's placement as a prerequisite, which these checks never read, so it
# is not remade here.
WIDE_OWN_CHECKS = -o lane-place -o top-place OWN_BUILD=$(WIDE_ROOT)/own-checks \
	SCAN_LANE_NETLIST=$(WIDE_LANE_DIR)/mrtf_lane.v SCAN_TOP_DB=$(WIDE_TOP_DIR)/mrtf_top.odb \
	SRAM_MODEL=sim/fakeram7_256x256.v RTL_DIR=$(WIDE_SRC)/rtl
.PHONY: wide-scan-shift wide-xcheck wide-selftest-own
wide-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(WIDE_OWN_CHECKS)

wide-xcheck:
	$(MAKE) --no-print-directory xcheck-netlist $(WIDE_OWN_CHECKS)

wide-selftest-own: wide-src
	$(MAKE) --no-print-directory selftest-own $(WIDE_OWN_CHECKS)

# the sign-off command on both levels, the drop with each macro clocked in every cycle, and the release bars
wide-lane-signoff: wide-src lp-lane wide-lane-gds wide-lane-views
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_wide.toml --out build/signoff/mrtf_lane_wide $(SIGNOFF_FLAGS)

wide-top-signoff: wide-src keybits-ref lp-top wide-top-gds wide-top-odb
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_wide.toml --out build/signoff/mrtf_top_wide $(SIGNOFF_FLAGS)

wide-lane-drop: wide-src wide-lane-gds
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_wide_drop.toml --only power,ir --out build/signoff/mrtf_lane_wide_drop

wide-top-drop: wide-src keybits-ref wide-top-gds wide-top-odb
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_wide_drop.toml --only power,ir --out build/signoff/mrtf_top_wide_drop

signoff-wide:
	scripts/signoff_wide.sh

release-wide:
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_wide.toml --release --out build/signoff/release_lane_wide
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_wide.toml --release --out build/signoff/release_top_wide

# release 1.5's timing and power on lane 7's activity, read again for the tables against release 1.6
wide-before-lane: lp-src keybits-ref lp-lane-gds lp-lane-views
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_lp.toml --only slack,power --out $(WIDE_ROOT)/before/lane

wide-before-top: lp-src keybits-ref lp-top-gds lp-top-odb
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_wide_base.toml --only slack,power --out $(WIDE_ROOT)/before/top

# the power and timing tables against release 1.5
# The runs of release 1.6 default to those of make signoff-wide, and can be named to read runs of groups.
WIDE_LANE_RUN      ?= build/signoff/mrtf_lane_wide
WIDE_TOP_RUN       ?= build/signoff/mrtf_top_wide
WIDE_LANE_DROP_RUN ?= build/signoff/mrtf_lane_wide_drop
WIDE_TOP_DROP_RUN  ?= build/signoff/mrtf_top_wide_drop
WIDE_FLAT_RUN      ?= $(WIDE_ROOT)/flat
WIDE_TABLES        ?= $(WIDE_ROOT)/tables.md
wide-tables:
	python3 scripts/lp_tables.py --base-name "Release 1.5" --new-name "Release 1.6" --srams 2 --sram-full-mw 3.36 \
		--lane-before $(WIDE_ROOT)/before/lane --lane-after $(WIDE_LANE_RUN) \
		--top-before $(WIDE_ROOT)/before/top --top-before-config signoff/mrtf_top_wide_base.toml \
		--top-after $(WIDE_TOP_RUN) --lane-slack-before $(WIDE_ROOT)/before/lane \
		--top-slack-before $(WIDE_ROOT)/before/top --flat-before $(WIDE_ROOT)/before/flat --flat-after $(WIDE_FLAT_RUN) \
		--lane-drop $(WIDE_LANE_DROP_RUN) --top-drop $(WIDE_TOP_DROP_RUN) \
		--top-drop-config signoff/mrtf_top_wide_drop.toml --out $(WIDE_TABLES)
