# Release 1.3: spare cell islands by ECO on release 1.2
# Included at the end of the Makefile, after mk/str8.mk, whose release 1.2 databases, views and reference
# netlists it starts from. Release 1.2's sources, patches and scripts stay as they are.

SPARE_ROOT     := build/spare
SPARE_STAMPS   := $(SPARE_ROOT)/stamps
SPARE_LANE_DIR := $(SPARE_ROOT)/mrtf_lane
SPARE_TOP_DIR  := $(SPARE_ROOT)/mrtf_top

# release 1.2's final databases
SPARE_LANE_FROM := $(STR8_LANE_DIR)/mrtf_lane.odb
SPARE_TOP_FROM  := $(STR8_TOP_DIR)/mrtf_top.odb

.PHONY: spare-base spare-lane spare-lane-gds spare-lane-views spare-top-views spare-top spare-top-gds spare \
	spare-check spare-check-selftest spare-lane-signoff spare-top-signoff signoff-spare release-spare \
	spare-pictures spare-paths spare-before-lane spare-before-top spare-splice-test

# release 1.2's layouts, views and reference netlists
spare-base: str8-eco str8-lane-views str8-ref

# the stage of a level: $(call SPARE_STAGES,LEVEL,FOLDER,START DATABASE,EXTRA INPUTS)
# Each step reads what the one before it wrote: the islands and spares (1_spares), the tie nets routed in
# a scratch session (2_tie_route.def), their wiring spliced in (3_splice) and the fill with the final
# database (4_final, with the level's .odb, .def and .v).
SPARE_ENV = $(ECO_ENV) SDC_DIR=$(STR8_SDC_DIR) INSTALLED_PLATFORM=$(INSTALLED_PLATFORM)
SPARE_COMMON = flow/spare/level.tcl flow/eco_procs.tcl tools/router_hooks.tcl \
	$(STR8_SDC_DIR)/mrtf_lane_func.sdc $(STR8_SDC_DIR)/mrtf_lane_shift.sdc \
	$(STR8_SDC_DIR)/mrtf_top_func.sdc $(STR8_SDC_DIR)/mrtf_top_shift.sdc
define SPARE_STAGES
	mkdir -p $(2)
	$(STAGE) $(SPARE_STAMPS)/$(1)_islands "$(SPARE_COMMON) $(4) flow/spare/islands.tcl flow/spare/plan.py $(3)" \
		"SPARE_LEVEL=$(1) SPARE_DIR=$(2) SPARE_FROM=$(3) $(SPARE_ENV) $(PNR_ECO) flow/spare/islands.tcl > $(2)/islands.log 2>&1"
	$(STAGE) $(SPARE_STAMPS)/$(1)_tie_route "$(SPARE_COMMON) $(4) flow/spare/tie_route.tcl $(2)/1_spares.def" \
		"SPARE_LEVEL=$(1) SPARE_DIR=$(2) $(SPARE_ENV) $(PNR_ECO) flow/spare/tie_route.tcl > $(2)/tie_route.log 2>&1"
	$(STAGE) $(SPARE_STAMPS)/$(1)_splice "flow/spare/splice_def.py $(2)/1_spares.def $(2)/2_tie_route.def" \
		"python3 flow/spare/splice_def.py $(2)/1_spares.def $(2)/2_tie_route.def $(2)/3_splice.def > $(2)/splice.log 2>&1"
	$(STAGE) $(SPARE_STAMPS)/$(1)_final "$(SPARE_COMMON) $(4) flow/spare/final.tcl $(2)/3_splice.def" \
		"SPARE_LEVEL=$(1) SPARE_DIR=$(2) $(SPARE_ENV) $(PNR_ECO) flow/spare/final.tcl > $(2)/final.log 2>&1"
	grep -h '^spare:\|^eco:' $(2)/islands.log $(2)/tie_route.log $(2)/splice.log $(2)/final.log
	test -f $(2)/tie_route_check.rpt && ! grep -h "violation type" $(2)/tie_route_check.rpt
endef

# partition: spares, GDS and views, one corner a session
spare-lane: spare-base
	$(call SPARE_STAGES,lane,$(SPARE_LANE_DIR),$(SPARE_LANE_FROM),flow/lane_setup.tcl)

spare-lane-gds: spare-lane
	$(STAGE) $(SPARE_STAMPS)/lane_gds "flow/lane_gds.py $(SPARE_LANE_DIR)/mrtf_lane.def" \
		"$(GDS_TOOL) -zz -rd def_file=$(SPARE_LANE_DIR)/mrtf_lane.def -rd gds_file=$(SPARE_LANE_DIR)/mrtf_lane.gds \
		-rd platform_dir=$(INSTALLED_PLATFORM) -r flow/lane_gds.py > $(SPARE_LANE_DIR)/gds.log 2>&1"

spare-lane-views: spare-lane
	mkdir -p $(SPARE_LANE_DIR)/views
	@for corner in SS TT FF; do \
		$(STAGE) $(SPARE_STAMPS)/lane_view_$$corner "flow/lane_eco_views.tcl $(STR8_SDC_DIR)/mrtf_lane_func.sdc $(SPARE_LANE_DIR)/mrtf_lane.odb" \
			"CORNER=$$corner $(ECO_ENV) ECO_SDC_DIR=$(STR8_SDC_DIR) ECO_DIR=$(SPARE_LANE_DIR) $(PNR_ECO) flow/lane_eco_views.tcl \
			> $(SPARE_LANE_DIR)/views/$$corner.log 2>&1" || exit 1; \
	done

# top: the partition's spare views, whose abstract must be the one that the routed top holds
spare-top-views: spare-lane-views
	mkdir -p $(SPARE_TOP_DIR)/views
	cp $(addprefix $(SPARE_LANE_DIR)/views/mrtf_lane,_SS.lib _TT.lib _FF.lib) $(SPARE_TOP_DIR)/views/
	flow/top/clip_abstract.py $(SPARE_LANE_DIR)/views/mrtf_lane.lef $(SPARE_TOP_DIR)/views/mrtf_lane.lef
	cmp $(SPARE_TOP_DIR)/views/mrtf_lane.lef $(STR8_TOP_LEF) \
		|| { echo "spare-top-views: the partition's abstract changed with its spares"; exit 1; }

spare-top: spare-top-views
	$(call SPARE_STAGES,top,$(SPARE_TOP_DIR),$(SPARE_TOP_FROM),flow/top/settings.tcl $(addprefix $(SPARE_TOP_DIR)/views/mrtf_lane,.lef _SS.lib _TT.lib _FF.lib))

spare-top-gds: spare-top spare-lane-gds
	$(STAGE) $(SPARE_STAMPS)/top_gds "flow/top/gds.py $(SPARE_TOP_DIR)/mrtf_top.def $(SPARE_TOP_DIR)/views/mrtf_lane.lef $(SPARE_LANE_DIR)/mrtf_lane.gds" \
		"$(GDS_TOOL) -zz -rd def_file=$(SPARE_TOP_DIR)/mrtf_top.def -rd gds_file=$(SPARE_TOP_DIR)/mrtf_top.gds \
		-rd lane_lef=$(SPARE_TOP_DIR)/views/mrtf_lane.lef -rd lane_gds=$(SPARE_LANE_DIR)/mrtf_lane.gds \
		-rd platform_dir=$(INSTALLED_PLATFORM) -r flow/top/gds.py > $(SPARE_TOP_DIR)/gds.log 2>&1"

spare: spare-lane-gds spare-top-gds

# the splice on DEF cases of its own, one good and three it must refuse
spare-splice-test:
	scripts/test_splice.sh

# the project's spare check on both final databases, and on two bad copies of the partition's
SPARE_CHECK = SPARE_CHECK_LEVEL=$(1) SPARE_CHECK_DB=$(2)/$(3).odb SPARE_CHECK_TABLE=$(2)/$(3)_spares.tsv \
	SPARE_CHECK_ISLANDS=$(2)/$(3)_islands.tsv $(PNR_ECO) scripts/spare_check.tcl
spare-check: spare-lane spare-top
	$(call SPARE_CHECK,lane,$(SPARE_LANE_DIR),mrtf_lane) 2>&1 | tee $(SPARE_LANE_DIR)/spare_check.log | grep '^spare check:'; \
		[ $${PIPESTATUS[0]} -eq 0 ]
	$(call SPARE_CHECK,top,$(SPARE_TOP_DIR),mrtf_top) 2>&1 | tee $(SPARE_TOP_DIR)/spare_check.log | grep '^spare check:'; \
		[ $${PIPESTATUS[0]} -eq 0 ]

spare-check-selftest: spare-lane
	PNR_CMD="$(PNR_ECO)" SPARE_CHECK_DB=$(SPARE_LANE_DIR)/mrtf_lane.odb SPARE_CHECK_LEVEL=lane \
		SPARE_SELFTEST_DIR=$(SPARE_ROOT)/check_selftest scripts/spare_check_selftest.sh

# the sign-off command on both levels, and the release bars
spare-lane-signoff: str8-src str8-ref-lane spare-lane-gds spare-lane-views
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_spare.toml --out build/signoff/mrtf_lane_spare $(SIGNOFF_FLAGS)

spare-top-signoff: str8-src str8-ref-top spare-top-gds
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_spare.toml --out build/signoff/mrtf_top_spare $(SIGNOFF_FLAGS)

signoff-spare:
	scripts/signoff_spare.sh

release-spare:
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_spare.toml --release --out build/signoff/release_lane_spare
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_spare.toml --release --out build/signoff/release_top_spare

# pictures of both levels with the islands marked
spare-pictures: spare
	QT_QPA_PLATFORM=offscreen SPARE_LEVEL=lane SPARE_DIR=$(SPARE_LANE_DIR) SPARE_PICTURE=doc/images/mrtf_lane_spare.png \
		PLATFORM_DIR=$(KIT_DIR) $(VIEWER) -no_splash -exit flow/spare/picture.tcl > $(SPARE_LANE_DIR)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen SPARE_LEVEL=top SPARE_DIR=$(SPARE_TOP_DIR) SPARE_PICTURE=doc/images/mrtf_top_spare.png \
		PLATFORM_DIR=$(KIT_DIR) $(VIEWER) -no_splash -exit flow/spare/picture.tcl > $(SPARE_TOP_DIR)/picture.log 2>&1
include tools/spare_equiv.mk

# release 1.2's timing at sign-off, for the table of worst paths before and after the spares
spare-before-lane: str8-src str8-ref-lane str8-lane-gds str8-lane-views
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_str8.toml --only slack --out $(SPARE_ROOT)/before/lane

spare-before-top: str8-src str8-ref-top str8-top-gds
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_str8.toml --only slack --out $(SPARE_ROOT)/before/top

spare-paths:
	python3 scripts/spare_paths.py --before-lane $(SPARE_ROOT)/before/lane --after-lane build/signoff/mrtf_lane_spare \
		--before-top $(SPARE_ROOT)/before/top --after-top build/signoff/mrtf_top_spare \
		--before-flat $(SPARE_ROOT)/before/flat --after-flat $(SPARE_ROOT)/flat --out $(SPARE_ROOT)/paths.rst
