# Release 1.5: the low-power version of the 1.2 GHz grade, with gated SRAM clocks
# Included at the end of the Makefile, after mk/keybits.mk.
# Both levels are built from synthesis by the Makefile's own stages with GRADE=lp (mk/grade.mk), which
# take release 1.5's patched RTL, its constraints and its clock tree step, and each gets spare islands by
# release 1.3's stage. The ECO stages of releases 1.0 and 1.2 to 1.4 take no part; release 1.1's layouts,
# built by the same stages with GRADE=1200, are the start that the footprint and pins are compared with.

LP_ROOT   := build/lp
LP_SRC    := $(LP_ROOT)/src
LP_STAMPS := $(LP_ROOT)/stamps
LP_MAKE    = $(MAKE) --no-print-directory GRADE=lp
LP_SDC_DIR := constraints/lp

.PHONY: lp-src

# release 1.4's patched copy with the low-power patches on top
LP_SOURCES = scripts/lp_source.sh scripts/keybits_source.sh scripts/str8_source.sh \
	$(sort $(wildcard eco/str8/*.patch eco/keybits/*.patch eco/lp/*.patch rtl/*.v tb/*.sv model/*.py sim/*.v \
	tests/repair/*.py))
lp-src:
	mkdir -p $(LP_ROOT)
	$(STAGE) $(LP_STAMPS)/src "$(LP_SOURCES)" "scripts/lp_source.sh > $(LP_ROOT)/src.log 2>&1"

LP_LANE_BUILD := $(LP_ROOT)/flow/mrtf_lane
LP_LANE_FINAL := $(LP_LANE_BUILD)/8_final/8_final.odb
LP_LANE_DIR   := $(LP_ROOT)/spare/mrtf_lane
LP_TOP_DIR    := $(LP_ROOT)/mrtf_top
LP_TOP_FLOW   := $(LP_ROOT)/flow-top
# release 1.4's final layouts, for the clock report against release 1.4
LP_BASE_LANE  := $(KEYBITS_LANE_DIR)/mrtf_lane
LP_BASE_TOP   := $(KEYBITS_TOP_DIR)/mrtf_top
# release 1.1's final layouts and the top's copy of its partition abstract
LP_START_LANE := build/g1200/flow/mrtf_lane/8_final/8_final.def
LP_START_TOP  := build/g1200/flow-top/11_final.def
LP_START_LEF  := build/g1200/flow-top/views/mrtf_lane.lef

.PHONY: lp-lane-final lp-lane lp-lane-gds lp-lane-views lp-top-views lp-top lp-top-gds lp lp-check \
	lp-lane-signoff lp-top-signoff lp-drop signoff-lp release-lp lp-top-odb lp-top-place lp-top-final lp-start

# release 1.1's layouts, the [frozen] start of both configurations
lp-start: kit
	$(MAKE) --no-print-directory GRADE=1200 top-final

# partition: synthesis to the final database by the Makefile's stages
lp-lane-final: lp-src kit
	$(LP_MAKE) lane-final

# partition: spare islands by release 1.3's stage, one step a database
LP_SPARE_ENV = $(ECO_ENV) SDC_DIR=$(LP_SDC_DIR) INSTALLED_PLATFORM=$(INSTALLED_PLATFORM)
LP_SPARE_COMMON = flow/spare/level.tcl flow/eco_procs.tcl tools/router_hooks.tcl \
	$(LP_SDC_DIR)/mrtf_lane_func.sdc $(LP_SDC_DIR)/mrtf_lane_shift.sdc flow/lane_setup.tcl
lp-lane: lp-lane-final
	mkdir -p $(LP_LANE_DIR)
	$(STAGE) $(LP_STAMPS)/lane_islands "$(LP_SPARE_COMMON) flow/spare/islands.tcl flow/spare/plan.py $(LP_LANE_FINAL)" \
		"SPARE_LEVEL=lane SPARE_DIR=$(LP_LANE_DIR) SPARE_FROM=$(LP_LANE_FINAL) $(LP_SPARE_ENV) $(PNR_ECO) flow/spare/islands.tcl \
		> $(LP_LANE_DIR)/islands.log 2>&1"
	$(STAGE) $(LP_STAMPS)/lane_tie_route "$(LP_SPARE_COMMON) flow/spare/tie_route.tcl $(LP_LANE_DIR)/1_spares.def" \
		"SPARE_LEVEL=lane SPARE_DIR=$(LP_LANE_DIR) $(LP_SPARE_ENV) $(PNR_ECO) flow/spare/tie_route.tcl > $(LP_LANE_DIR)/tie_route.log 2>&1"
	$(STAGE) $(LP_STAMPS)/lane_splice "flow/spare/splice_def.py $(LP_LANE_DIR)/1_spares.def $(LP_LANE_DIR)/2_tie_route.def" \
		"python3 flow/spare/splice_def.py $(LP_LANE_DIR)/1_spares.def $(LP_LANE_DIR)/2_tie_route.def $(LP_LANE_DIR)/3_splice.def \
		> $(LP_LANE_DIR)/splice.log 2>&1"
	$(STAGE) $(LP_STAMPS)/lane_final "$(LP_SPARE_COMMON) flow/spare/final.tcl $(LP_LANE_DIR)/3_splice.def" \
		"SPARE_LEVEL=lane SPARE_DIR=$(LP_LANE_DIR) $(LP_SPARE_ENV) $(PNR_ECO) flow/spare/final.tcl > $(LP_LANE_DIR)/final.log 2>&1"
	grep -h '^spare:\|^eco:' $(LP_LANE_DIR)/islands.log $(LP_LANE_DIR)/tie_route.log $(LP_LANE_DIR)/splice.log $(LP_LANE_DIR)/final.log
	test -f $(LP_LANE_DIR)/tie_route_check.rpt && ! grep -h "violation type" $(LP_LANE_DIR)/tie_route_check.rpt

lp-lane-gds: lp-lane
	$(STAGE) $(LP_STAMPS)/lane_gds "flow/lane_gds.py $(LP_LANE_DIR)/mrtf_lane.def" \
		"$(GDS_TOOL) -zz -rd def_file=$(LP_LANE_DIR)/mrtf_lane.def -rd gds_file=$(LP_LANE_DIR)/mrtf_lane.gds \
		-rd platform_dir=$(INSTALLED_PLATFORM) -r flow/lane_gds.py > $(LP_LANE_DIR)/gds.log 2>&1"

# partition views, one corner a session
lp-lane-views: lp-lane
	mkdir -p $(LP_LANE_DIR)/views
	@for corner in SS TT FF; do \
		$(STAGE) $(LP_STAMPS)/lane_view_$$corner "flow/lane_eco_views.tcl $(LP_SDC_DIR)/mrtf_lane_func.sdc $(LP_LANE_DIR)/mrtf_lane.odb" \
			"CORNER=$$corner $(ECO_ENV) ECO_SDC_DIR=$(LP_SDC_DIR) ECO_DIR=$(LP_LANE_DIR) $(PNR_ECO) flow/lane_eco_views.tcl \
			> $(LP_LANE_DIR)/views/$$corner.log 2>&1" || exit 1; \
	done

# top: release 1.5's partition views, whose abstract must be release 1.1's
lp-top-views: lp-lane-views lp-start
	mkdir -p $(LP_TOP_DIR)/views
	cp $(addprefix $(LP_LANE_DIR)/views/mrtf_lane,_SS.lib _TT.lib _FF.lib) $(LP_TOP_DIR)/views/
	flow/top/clip_abstract.py $(LP_LANE_DIR)/views/mrtf_lane.lef $(LP_TOP_DIR)/views/mrtf_lane.lef
	cmp $(LP_TOP_DIR)/views/mrtf_lane.lef $(LP_START_LEF) \
		|| { echo "lp-top-views: release 1.5's abstract differs from release 1.1's"; exit 1; }

# top: synthesis to the final database by the Makefile's stages, on the partition's spare views
# The partition's own views of its final database before the spares are never built.
LP_TOP_RTL = $(addprefix $(LP_SRC)/rtl/,mrtf_top.v top_clocking.v top_pstat.v top_config.v top_broadcast.v \
	top_prune.v clock_mux.v clock_gate.v reset_sync.v key_normalize.v mrtf_lane.v)
LP_TOP_FLOW_VARS = TOP_RTL="$(LP_TOP_RTL)" TOP_LANE_LEF=$(LP_LANE_DIR)/views/mrtf_lane.lef \
	TOP_LANE_LIBS="$(addprefix $(LP_LANE_DIR)/views/mrtf_lane,_SS.lib _TT.lib _FF.lib)"
lp-top-place: lp-top-views lp-src kit
	$(LP_MAKE) -o lane-views top-place $(LP_TOP_FLOW_VARS)

lp-top-final: lp-top-views lp-src kit
	$(LP_MAKE) -o lane-views top-final $(LP_TOP_FLOW_VARS)

# top: spare islands by release 1.3's stage, one step a database
LP_TOP_SPARE_COMMON = flow/spare/level.tcl flow/eco_procs.tcl tools/router_hooks.tcl flow/top/settings.tcl \
	$(LP_SDC_DIR)/mrtf_top_func.sdc $(LP_SDC_DIR)/mrtf_top_shift.sdc \
	$(addprefix $(LP_TOP_DIR)/views/mrtf_lane,.lef _SS.lib _TT.lib _FF.lib)
lp-top: lp-top-final
	$(STAGE) $(LP_STAMPS)/top_islands "$(LP_TOP_SPARE_COMMON) flow/spare/islands.tcl flow/spare/plan.py $(LP_TOP_FLOW)/11_final.odb" \
		"SPARE_LEVEL=top SPARE_DIR=$(LP_TOP_DIR) SPARE_FROM=$(LP_TOP_FLOW)/11_final.odb $(LP_SPARE_ENV) $(PNR_ECO) flow/spare/islands.tcl \
		> $(LP_TOP_DIR)/islands.log 2>&1"
	$(STAGE) $(LP_STAMPS)/top_tie_route "$(LP_TOP_SPARE_COMMON) flow/spare/tie_route.tcl $(LP_TOP_DIR)/1_spares.def" \
		"SPARE_LEVEL=top SPARE_DIR=$(LP_TOP_DIR) $(LP_SPARE_ENV) $(PNR_ECO) flow/spare/tie_route.tcl > $(LP_TOP_DIR)/tie_route.log 2>&1"
	$(STAGE) $(LP_STAMPS)/top_splice "flow/spare/splice_def.py $(LP_TOP_DIR)/1_spares.def $(LP_TOP_DIR)/2_tie_route.def" \
		"python3 flow/spare/splice_def.py $(LP_TOP_DIR)/1_spares.def $(LP_TOP_DIR)/2_tie_route.def $(LP_TOP_DIR)/3_splice.def \
		> $(LP_TOP_DIR)/splice.log 2>&1"
	$(STAGE) $(LP_STAMPS)/top_final "$(LP_TOP_SPARE_COMMON) flow/spare/final.tcl $(LP_TOP_DIR)/3_splice.def" \
		"SPARE_LEVEL=top SPARE_DIR=$(LP_TOP_DIR) $(LP_SPARE_ENV) $(PNR_ECO) flow/spare/final.tcl > $(LP_TOP_DIR)/final.log 2>&1"
	grep -h '^spare:\|^eco:' $(LP_TOP_DIR)/islands.log $(LP_TOP_DIR)/tie_route.log $(LP_TOP_DIR)/splice.log $(LP_TOP_DIR)/final.log
	test -f $(LP_TOP_DIR)/tie_route_check.rpt && ! grep -h "violation type" $(LP_TOP_DIR)/tie_route_check.rpt

# the top's final layout as a database of the sign-off command's own layout tool (mk/keybits.mk)
lp-top-odb: lp-top kit
	$(STAGE) $(LP_STAMPS)/top_odb "flow/frozen/def_to_odb.tcl $(LP_TOP_DIR)/mrtf_top.def $(LP_TOP_DIR)/views/mrtf_lane.lef" \
		"$(call FROZEN_ODB,$(LP_TOP_DIR)/mrtf_top.def,$(LP_TOP_DIR)/views/mrtf_lane.lef,$(LP_TOP_DIR)/mrtf_top_frozen.odb,$(LP_TOP_DIR)/mrtf_top_frozen.def) \
		> $(LP_TOP_DIR)/frozen_odb.log 2>&1"
	cmp $(LP_TOP_DIR)/mrtf_top_frozen.def $(LP_TOP_DIR)/mrtf_top.def
	@echo "lp: the top's frozen database writes back the final DEF byte for byte"

lp-top-gds: lp-top lp-lane-gds
	$(STAGE) $(LP_STAMPS)/top_gds "flow/top/gds.py $(LP_TOP_DIR)/mrtf_top.def $(LP_TOP_DIR)/views/mrtf_lane.lef $(LP_LANE_DIR)/mrtf_lane.gds" \
		"$(GDS_TOOL) -zz -rd def_file=$(LP_TOP_DIR)/mrtf_top.def -rd gds_file=$(LP_TOP_DIR)/mrtf_top.gds \
		-rd lane_lef=$(LP_TOP_DIR)/views/mrtf_lane.lef -rd lane_gds=$(LP_LANE_DIR)/mrtf_lane.gds \
		-rd platform_dir=$(INSTALLED_PLATFORM) -r flow/top/gds.py > $(LP_TOP_DIR)/gds.log 2>&1"

lp: lp-lane-gds lp-top-gds

# the registers' mean latency and the SRAM clock pins at every corner, release 1.4 against release 1.5
LP_CLOCK_DIR := $(LP_ROOT)/clock
lp-clock-report: lp-lane keybits-lane
	mkdir -p $(LP_CLOCK_DIR)
	@for corner in SS TT FF; do \
		for release in r14 r15; do \
			database=$$([ $$release = r14 ] && echo $(LP_BASE_LANE).odb || echo $(LP_LANE_DIR)/mrtf_lane.odb); \
			$(STAGE) $(LP_STAMPS)/clock_$${release}_$$corner "flow/lp/clock_report.tcl $(LP_SDC_DIR)/mrtf_lane_func.sdc $$database" \
				"CORNER=$$corner CLOCK_REPORT_DB=$$database CLOCK_REPORT_OUT=$(LP_CLOCK_DIR)/$${release}_$$corner.tsv \
				$(ECO_ENV) SDC_DIR=$(LP_SDC_DIR) $(PNR_ECO) flow/lp/clock_report.tcl > $(LP_CLOCK_DIR)/$${release}_$$corner.log 2>&1" \
				|| exit 1; \
		done; \
	done
	python3 scripts/lp_clock_table.py $(LP_CLOCK_DIR) --out $(LP_CLOCK_DIR)/table.md

# the table on a bad input: release 1.5's SS mean latency moved by 3 ps must fail
lp-clock-report-selftest: lp-clock-report
	rm -rf $(LP_CLOCK_DIR)/selftest
	mkdir -p $(LP_CLOCK_DIR)/selftest
	cp $(LP_CLOCK_DIR)/r1[45]_*.tsv $(LP_CLOCK_DIR)/selftest/
	awk -F'\t' 'BEGIN { OFS = "\t" } $$2 == "registers" { $$4 = sprintf("%.2f", $$4 + 3.0) } { print }' \
		$(LP_CLOCK_DIR)/r15_SS.tsv > $(LP_CLOCK_DIR)/selftest/r15_SS.tsv
	@if python3 scripts/lp_clock_table.py $(LP_CLOCK_DIR)/selftest --out $(LP_CLOCK_DIR)/selftest/table.md \
		> $(LP_CLOCK_DIR)/selftest/run.log 2>&1; then \
		echo "lp clock report self-test: FAIL the table passed a 3 ps shift"; exit 1; \
	elif grep -q '^clock table: FAIL SS mean latency moved' $(LP_CLOCK_DIR)/selftest/run.log; then \
		echo "lp clock report self-test: PASS $$(grep '^clock table: FAIL' $(LP_CLOCK_DIR)/selftest/run.log)"; \
	else \
		echo "lp clock report self-test: FAIL the table stopped for another reason"; cat $(LP_CLOCK_DIR)/selftest/run.log; exit 1; \
	fi

# the spare check on both levels, and on bad copies of the partition's
lp-check: lp-lane lp-top
	$(call SPARE_CHECK,lane,$(LP_LANE_DIR),mrtf_lane) 2>&1 | tee $(LP_LANE_DIR)/spare_check.log | grep '^spare check:'; \
		[ $${PIPESTATUS[0]} -eq 0 ]
	$(call SPARE_CHECK,top,$(LP_TOP_DIR),mrtf_top) 2>&1 | tee $(LP_TOP_DIR)/spare_check.log | grep '^spare check:'; \
		[ $${PIPESTATUS[0]} -eq 0 ]

lp-check-selftest: lp-lane
	PNR_CMD="$(PNR_ECO)" SPARE_CHECK_DB=$(LP_LANE_DIR)/mrtf_lane.odb SPARE_CHECK_LEVEL=lane \
		SPARE_SELFTEST_DIR=$(LP_ROOT)/check_selftest scripts/spare_check_selftest.sh

# the sign-off command on both levels, the drop at full probe rate, and the release bars
lp-lane-signoff: lp-src lp-start lp-lane-gds lp-lane-views
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_lp.toml --out build/signoff/mrtf_lane_lp $(SIGNOFF_FLAGS)

lp-top-signoff: lp-src lp-start lp-top-gds lp-top-odb
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_lp.toml --out build/signoff/mrtf_top_lp $(SIGNOFF_FLAGS)

lp-lane-drop: lp-src lp-lane-gds
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_lp_drop.toml --only power,ir --out build/signoff/mrtf_lane_lp_drop

lp-top-drop: lp-src lp-top-gds lp-top-odb
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_lp_drop.toml --only power,ir --out build/signoff/mrtf_top_lp_drop

signoff-lp:
	scripts/signoff_lp.sh

release-lp:
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_lp.toml --release --out build/signoff/release_lane_lp
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_lp.toml --release --out build/signoff/release_top_lp

# release 1.4's timing and power on the same activity, for the tables against release 1.5
lp-before-lane: keybits-src keybits-ref keybits-lane-gds keybits-lane-views
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_keybits.toml --only slack --out $(LP_ROOT)/before/lane

lp-before-top: keybits-src keybits-ref keybits-top-gds keybits-top-odb
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_keybits.toml --only slack --out $(LP_ROOT)/before/top

lp-before-power: keybits-src keybits-ref keybits-lane-gds keybits-top-gds keybits-top-odb
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_lp_base.toml --only power --out $(LP_ROOT)/before/lane_power
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_lp_base.toml --only power --out $(LP_ROOT)/before/top_power

# the power and timing tables against release 1.4
lp-tables:
	python3 scripts/lp_tables.py --lane-before $(LP_ROOT)/before/lane_power --lane-after build/signoff/mrtf_lane_lp \
		--top-before $(LP_ROOT)/before/top_power --top-before-config signoff/mrtf_top_lp_base.toml --top-after build/signoff/mrtf_top_lp --lane-slack-before $(LP_ROOT)/before/lane --top-slack-before $(LP_ROOT)/before/top \
		--flat-before $(LP_ROOT)/before/flat --flat-after $(LP_ROOT)/flat --lane-drop build/signoff/mrtf_lane_lp_drop \
		--top-drop build/signoff/mrtf_top_lp_drop --top-drop-config signoff/mrtf_top_lp_drop.toml --out $(LP_ROOT)/tables.md

# pictures of both levels: the partition with the SRAM gates and the clock tree marked, the top with its
# spare islands
LP_PICTURE     ?= doc/images/mrtf_lane_lp_repair.png
LP_TOP_PICTURE ?= doc/images/mrtf_top_lp_repair.png
.PHONY: lp-picture lp-top-picture
lp-picture: lp-lane
	QT_QPA_PLATFORM=offscreen LP_LANE_DIR=$(LP_LANE_DIR) LP_PICTURE=$(LP_PICTURE) \
		PLATFORM_DIR=$(KIT_DIR) $(VIEWER) -no_splash -exit flow/lp/picture.tcl > $(LP_LANE_DIR)/picture.log 2>&1

lp-top-picture: lp-top
	QT_QPA_PLATFORM=offscreen SPARE_LEVEL=top SPARE_DIR=$(LP_TOP_DIR) SPARE_PICTURE=$(LP_TOP_PICTURE) \
		PLATFORM_DIR=$(KIT_DIR) $(VIEWER) -no_splash -exit flow/spare/picture.tcl > $(LP_TOP_DIR)/picture.log 2>&1

# proofs of release 1.5's netlists, and of its RTL against release 1.4's
include tools/lp_equiv.mk

# the SRAM input paths of the partition's whole run at every corner, and the report on a bad input: the
# func clock cut to 300 ps must fail on setup
LP_SRAM_PATHS = scripts/sram_paths.sh build/signoff/mrtf_lane_lp $(LP_LANE_DIR)/mrtf_lane.v
.PHONY: lp-sram-paths lp-sram-paths-selftest
lp-sram-paths:
	$(LP_SRAM_PATHS) $(LP_SDC_DIR)/mrtf_lane_func.sdc SS TT FF

lp-sram-paths-selftest:
	mkdir -p $(LP_ROOT)/sram_paths_selftest
	sed -E 's/-period [0-9.]+ /-period 300 /' $(LP_SDC_DIR)/mrtf_lane_func.sdc > $(LP_ROOT)/sram_paths_selftest/func.sdc
	grep -q -- '-period 300 ' $(LP_ROOT)/sram_paths_selftest/func.sdc
	if SRAM_PATHS_DIR=$(LP_ROOT)/sram_paths_selftest $(LP_SRAM_PATHS) $(LP_ROOT)/sram_paths_selftest/func.sdc SS \
		| tee $(LP_ROOT)/sram_paths_selftest/run.log; then \
		echo "sram paths self-test: FAIL, the 300 ps clock passed"; exit 1; fi
	grep -q '^sram paths SS: FAIL .* setup slack -' $(LP_ROOT)/sram_paths_selftest/run.log
	@echo "sram paths self-test: PASS, the 300 ps clock failed on setup"

# release 1.5.2 and release 1.6 at six lanes and at eight: the generated top, the patched copies, elaboration
.PHONY: lp-six-lanes
lp-six-lanes:
	ELABORATE='$(ELABORATE)' scripts/six_lanes.sh $(LP_ROOT)/six_lanes
