# Release 1.2: the STRING8 key type by ECO on the 1.2 GHz grade
# Included at the end of the Makefile, after mk/eco.mk, whose kit, ECO environment and stage runner it uses.
# Release 1.1's sources and databases stay as they are: the patches of eco/str8 go into a copy, and the
# ECO starts from the grade's final databases, which make GRADE=1200 builds.

STR8_ROOT     := build/str8
STR8_SRC      := $(STR8_ROOT)/src
STR8_STAMPS   := $(STR8_ROOT)/stamps
STR8_LANE_DIR := $(STR8_ROOT)/eco/mrtf_lane
STR8_TOP_DIR  := $(STR8_ROOT)/eco/mrtf_top
STR8_REF_LANE := $(STR8_ROOT)/ref/mrtf_lane
STR8_REF_TOP  := $(STR8_ROOT)/ref/mrtf_top
STR8_SDC_DIR  := constraints/1200

# release 1.1's final databases and the top's partition views
STR8_LANE_FROM := build/g1200/flow/mrtf_lane/8_final/8_final.odb
STR8_TOP_FROM  := build/g1200/flow-top/11_final.odb
STR8_TOP_LEF   := build/g1200/flow-top/views/mrtf_lane.lef

include tools/str8.mk

STR8_PATCHES  := $(sort $(wildcard eco/str8/*.patch))
STR8_SOURCES  := $(shell find rtl tb model sim tests/cases -type f -not -name '*.pyc' | sort)
STR8_LANE_RTL  = $(addprefix $(STR8_SRC)/,$(LANE_RTL))
STR8_TOP_RTL   = $(addprefix $(STR8_SRC)/,$(TOP_RTL))

.PHONY: str8-src str8-model str8-ref str8-ref-lane str8-ref-top str8-base \
	str8-lane-eco str8-lane-gds str8-lane-views str8-top-views str8-top-eco str8-top-gds str8-eco \
	str8-frozen str8-bench str8-lane-signoff str8-top-signoff signoff-str8 release-str8 str8-pictures str8-endpoints

# patched copy of the sources and the bench's cases
str8-src:
	$(STAGE) $(STR8_STAMPS)/src "scripts/str8_source.sh $(STR8_PATCHES) $(STR8_SOURCES)" scripts/str8_source.sh

str8-model: str8-src
	python3 -m unittest discover -s $(STR8_SRC)/model -p 'test_*.py' -v

# synthesis of the patched RTL, the reference of the equivalence checks
# Release 1.1's RTL is built again first, and must give release 1.1's netlist byte for byte. Its choices
# then build the patched RTL, so that the units that the change leaves alone keep their form and the
# routed netlist can be proved against the reference unit by unit.
str8-ref: str8-ref-lane str8-ref-top

str8-ref-lane: str8-src str8-base
	mkdir -p $(STR8_ROOT)/ref/base_lane $(STR8_REF_LANE)
	$(STAGE) $(STR8_STAMPS)/ref_base_lane "tools/synth/str8_ref.tcl $(STR8_SDC_DIR)/mrtf_lane_func.sdc $(KIT_DIR)/banned_cells.txt $(LANE_RTL)" \
		"$(call STR8_SYNTH,mrtf_lane,$(STR8_ROOT)/ref/base_lane,-,$(LANE_RTL)) > $(STR8_ROOT)/ref/base_lane/synth.log 2>&1"
	cmp $(STR8_ROOT)/ref/base_lane/synth.v build/g1200/flow/mrtf_lane/synth.v
	$(STAGE) $(STR8_STAMPS)/ref_lane "tools/synth/str8_ref.tcl $(STR8_SDC_DIR)/mrtf_lane_func.sdc $(STR8_ROOT)/ref/base_lane/choices.txt $(STR8_LANE_RTL)" \
		"$(call STR8_SYNTH,mrtf_lane,$(STR8_REF_LANE),$(STR8_ROOT)/ref/base_lane/choices.txt,$(STR8_LANE_RTL)) > $(STR8_REF_LANE)/synth.log 2>&1"
	grep 'FLOW-063' $(STR8_REF_LANE)/synth.log

str8-ref-top: str8-src str8-base
	mkdir -p $(STR8_ROOT)/ref/base_top $(STR8_REF_TOP)
	$(STAGE) $(STR8_STAMPS)/ref_base_top "tools/synth/str8_ref.tcl $(STR8_SDC_DIR)/mrtf_top_func.sdc $(KIT_DIR)/banned_cells.txt $(TOP_RTL)" \
		"$(call STR8_SYNTH,mrtf_top,$(STR8_ROOT)/ref/base_top,-,$(TOP_RTL)) > $(STR8_ROOT)/ref/base_top/synth.log 2>&1"
	cmp $(STR8_ROOT)/ref/base_top/synth.v build/g1200/flow-top/synth.v
	$(STAGE) $(STR8_STAMPS)/ref_top "tools/synth/str8_ref.tcl $(STR8_SDC_DIR)/mrtf_top_func.sdc $(STR8_ROOT)/ref/base_top/choices.txt $(STR8_TOP_RTL)" \
		"$(call STR8_SYNTH,mrtf_top,$(STR8_REF_TOP),$(STR8_ROOT)/ref/base_top/choices.txt,$(STR8_TOP_RTL)) > $(STR8_REF_TOP)/synth.log 2>&1"
	grep 'FLOW-063' $(STR8_REF_TOP)/synth.log

# release 1.1's layouts, built as the grade builds them
str8-base: kit
	$(MAKE) GRADE=1200 lane-views top-final

# ECO stages of a level: $(call STR8_STAGES,LEVEL,FOLDER,START DATABASE,EXTRA INPUTS)
# Each stage reads the database of the one before it: the edit, placement and routing of the change
# (1_edit to 3_route), the repair (4_repair) and the fill with the final database (5_final).
STR8_ENV = $(ECO_ENV) SDC_DIR=$(STR8_SDC_DIR) INSTALLED_PLATFORM=$(INSTALLED_PLATFORM)
STR8_COMMON = flow/str8/level.tcl flow/str8/edit_procs.tcl flow/eco_procs.tcl tools/router_hooks.tcl tools/eco_hooks.tcl \
	$(STR8_SDC_DIR)/mrtf_lane_func.sdc $(STR8_SDC_DIR)/mrtf_lane_shift.sdc \
	$(STR8_SDC_DIR)/mrtf_top_func.sdc $(STR8_SDC_DIR)/mrtf_top_shift.sdc $(KIT_DIR)/banned_cells.txt
define STR8_STAGES
	mkdir -p $(2)
	$(STAGE) $(STR8_STAMPS)/$(1)_edit "$(STR8_COMMON) $(4) flow/str8/edit.tcl flow/str8/$(1)_edit.tcl $(3)" \
		"STR8_LEVEL=$(1) STR8_DIR=$(2) STR8_FROM=$(3) $(STR8_ENV) $(PNR_ECO) flow/str8/edit.tcl > $(2)/edit.log 2>&1"
	$(STAGE) $(STR8_STAMPS)/$(1)_repair "$(STR8_COMMON) $(4) flow/str8/repair.tcl $(2)/3_route.odb $(2)/start_setup.txt" \
		"STR8_LEVEL=$(1) STR8_DIR=$(2) $(STR8_ENV) $(PNR_ECO) flow/str8/repair.tcl > $(2)/repair.log 2>&1"
	$(STAGE) $(STR8_STAMPS)/$(1)_final "$(STR8_COMMON) $(4) flow/str8/final.tcl $(2)/4_repair.odb" \
		"STR8_LEVEL=$(1) STR8_DIR=$(2) $(STR8_ENV) $(PNR_ECO) flow/str8/final.tcl > $(2)/final.log 2>&1"
	grep -h '^eco:' $(2)/edit.log $(2)/repair.log $(2)/final.log
endef

# partition: ECO, GDS and views, one corner a session
str8-lane-eco: str8-base
	$(call STR8_STAGES,lane,$(STR8_LANE_DIR),$(STR8_LANE_FROM),flow/lane_setup.tcl)

str8-lane-gds: str8-lane-eco
	$(STAGE) $(STR8_STAMPS)/lane_gds "flow/lane_gds.py $(STR8_LANE_DIR)/mrtf_lane.def" \
		"$(GDS_TOOL) -zz -rd def_file=$(STR8_LANE_DIR)/mrtf_lane.def -rd gds_file=$(STR8_LANE_DIR)/mrtf_lane.gds \
		-rd platform_dir=$(INSTALLED_PLATFORM) -r flow/lane_gds.py > $(STR8_LANE_DIR)/gds.log 2>&1"

str8-lane-views: str8-lane-eco
	mkdir -p $(STR8_LANE_DIR)/views
	@for corner in SS TT FF; do \
		$(STAGE) $(STR8_STAMPS)/lane_view_$$corner "flow/lane_eco_views.tcl $(STR8_SDC_DIR)/mrtf_lane_func.sdc $(STR8_LANE_DIR)/mrtf_lane.odb" \
			"CORNER=$$corner $(ECO_ENV) ECO_SDC_DIR=$(STR8_SDC_DIR) ECO_DIR=$(STR8_LANE_DIR) $(PNR_ECO) flow/lane_eco_views.tcl \
			> $(STR8_LANE_DIR)/views/$$corner.log 2>&1"; \
	done

# top: the partition's ECO views, which must keep the abstract that the routed top holds
str8-top-views: str8-lane-views
	mkdir -p $(STR8_TOP_DIR)/views
	cp $(addprefix $(STR8_LANE_DIR)/views/mrtf_lane,_SS.lib _TT.lib _FF.lib) $(STR8_TOP_DIR)/views/
	flow/top/clip_abstract.py $(STR8_LANE_DIR)/views/mrtf_lane.lef $(STR8_TOP_DIR)/views/mrtf_lane.lef
	cmp $(STR8_TOP_DIR)/views/mrtf_lane.lef $(STR8_TOP_LEF) \
		|| { echo "str8-top-views: the partition's abstract changed in the ECO"; exit 1; }

str8-top-eco: str8-top-views
	$(call STR8_STAGES,top,$(STR8_TOP_DIR),$(STR8_TOP_FROM),flow/top/settings.tcl $(addprefix $(STR8_TOP_DIR)/views/mrtf_lane,.lef _SS.lib _TT.lib _FF.lib))

str8-top-gds: str8-top-eco str8-lane-gds
	$(STAGE) $(STR8_STAMPS)/top_gds "flow/top/gds.py $(STR8_TOP_DIR)/mrtf_top.def $(STR8_TOP_DIR)/views/mrtf_lane.lef $(STR8_LANE_DIR)/mrtf_lane.gds" \
		"$(GDS_TOOL) -zz -rd def_file=$(STR8_TOP_DIR)/mrtf_top.def -rd gds_file=$(STR8_TOP_DIR)/mrtf_top.gds \
		-rd lane_lef=$(STR8_TOP_DIR)/views/mrtf_lane.lef -rd lane_gds=$(STR8_LANE_DIR)/mrtf_lane.gds \
		-rd platform_dir=$(INSTALLED_PLATFORM) -r flow/top/gds.py > $(STR8_TOP_DIR)/gds.log 2>&1"

str8-eco: str8-lane-gds str8-top-gds

# the sign-off command: lock and frozen parts, the bench, and whole runs of both levels
str8-frozen: str8-lane-eco str8-top-eco
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_str8.toml --only lock,frozen --out $(STR8_ROOT)/signoff/frozen_lane
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_str8.toml --only lock,frozen --out $(STR8_ROOT)/signoff/frozen_top

str8-bench: str8-src
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_str8.toml --only lock,design,bench --out build/signoff/bench_lane_str8
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_str8.toml --only lock,design,bench --out build/signoff/bench_top_str8

str8-lane-signoff: str8-src str8-ref-lane str8-lane-gds str8-lane-views
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_str8.toml --out build/signoff/mrtf_lane_str8 $(SIGNOFF_FLAGS)

str8-top-signoff: str8-src str8-ref-top str8-top-gds
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_str8.toml --out build/signoff/mrtf_top_str8 $(SIGNOFF_FLAGS)

# whole build and sign-off of release 1.2, and its release bars
signoff-str8:
	scripts/signoff_str8.sh

release-str8:
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_str8.toml --release --out build/signoff/release_lane_str8
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_str8.toml --release --out build/signoff/release_top_str8
include tools/str8_equiv.mk

# pictures of the change at both levels
str8-pictures: str8-eco
	QT_QPA_PLATFORM=offscreen STR8_LEVEL=lane STR8_DIR=$(STR8_LANE_DIR) STR8_PICTURE=doc/images/mrtf_lane_str8.png \
		PLATFORM_DIR=$(KIT_DIR) $(VIEWER) -no_splash -exit flow/str8/picture.tcl > $(STR8_LANE_DIR)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen STR8_LEVEL=top STR8_DIR=$(STR8_TOP_DIR) STR8_PICTURE=doc/images/mrtf_top_str8.png \
		PLATFORM_DIR=$(KIT_DIR) $(VIEWER) -no_splash -exit flow/str8/picture.tcl > $(STR8_TOP_DIR)/picture.log 2>&1

# SS setup slack at the changed registers, from a sign-off run of each level: release 1.1's by default,
# STR8_ENDPOINTS_RUN=str8 for release 1.2's
STR8_ENDPOINTS_RUN ?= 1200
STR8_ENDPOINTS = ENDPOINTS_LIB_DIR=$(KIT_DIR)/lib/NLDM ENDPOINTS_SDC=$(STR8_SDC_DIR)/$(1)_func.sdc \
	ENDPOINTS_TOP=$(1) ENDPOINTS_NETLIST=build/signoff/$(1)_$(STR8_ENDPOINTS_RUN)/layout/final.v \
	ENDPOINTS_SPEF=build/signoff/$(1)_$(STR8_ENDPOINTS_RUN)/parasitics/SS.spef
str8-endpoints:
	$(call STR8_ENDPOINTS,mrtf_lane) sta -no_splash -exit scripts/str8_endpoints.tcl | grep '^endpoints:'
	$(call STR8_ENDPOINTS,mrtf_top) ENDPOINTS_VIEW=$(if $(filter str8,$(STR8_ENDPOINTS_RUN)),$(STR8_TOP_DIR),build/g1200/flow-top)/views/mrtf_lane_SS.lib \
		sta -no_splash -exit scripts/str8_endpoints.tcl | grep '^endpoints:'
