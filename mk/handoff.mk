# Hand-off views of both levels: release 1.0 before and after the kit update ECO, and releases 1.1 to 1.5
# Included at the end of the Makefile, after tools/tools.mk, tools/top.mk and mk/eco.mk.

include tools/handoff.mk

HANDOFF_OUT     ?= build/handoff
HANDOFF_SDC_DIR ?= constraints

# before the ECO: the final layouts, their merged GDS and the installed kit
HANDOFF_PRE_KIT      ?= $(INSTALLED_PLATFORM)
HANDOFF_PRE_LANE     ?= $(LANE_BUILD)/8_final/8_final
HANDOFF_PRE_LANE_GDS ?= $(LANE_BUILD)/final.gds
HANDOFF_PRE_TOP      ?= $(TOP_BUILD)/11_final
HANDOFF_PRE_TOP_GDS  ?= $(TOP_BUILD)/final.gds

# after the ECO: its databases and DEF, their merged GDS and the updated kit
HANDOFF_POST_KIT      ?= build/kit
HANDOFF_POST_LANE     ?= build/eco/mrtf_lane/mrtf_lane
HANDOFF_POST_LANE_GDS ?= build/eco/mrtf_lane/mrtf_lane.gds
HANDOFF_POST_TOP      ?= build/eco/mrtf_top/mrtf_top
HANDOFF_POST_TOP_GDS  ?= build/eco/mrtf_top/mrtf_top.gds

# the 1.2 GHz grade: its final layouts and merged GDS, the updated kit and the grade's constraints
HANDOFF_1200_KIT      ?= build/kit
HANDOFF_1200_SDC_DIR  ?= constraints/1200
HANDOFF_1200_LANE     ?= build/g1200/flow/mrtf_lane/8_final/8_final
HANDOFF_1200_LANE_GDS ?= build/g1200/flow/mrtf_lane/final.gds
HANDOFF_1200_TOP      ?= build/g1200/flow-top/11_final
HANDOFF_1200_TOP_GDS  ?= build/g1200/flow-top/final.gds

# release 1.2: the STRING8 ECO's databases and merged GDS, the updated kit and the grade's constraints
HANDOFF_STR8_KIT      ?= build/kit
HANDOFF_STR8_SDC_DIR  ?= constraints/1200
HANDOFF_STR8_LANE     ?= build/str8/eco/mrtf_lane/mrtf_lane
HANDOFF_STR8_LANE_GDS ?= build/str8/eco/mrtf_lane/mrtf_lane.gds
HANDOFF_STR8_TOP      ?= build/str8/eco/mrtf_top/mrtf_top
HANDOFF_STR8_TOP_GDS  ?= build/str8/eco/mrtf_top/mrtf_top.gds

# release 1.3: the spare stage's databases and merged GDS, the updated kit and the grade's constraints
HANDOFF_SPARE_KIT      ?= build/kit
HANDOFF_SPARE_SDC_DIR  ?= constraints/1200
HANDOFF_SPARE_LANE     ?= build/spare/mrtf_lane/mrtf_lane
HANDOFF_SPARE_LANE_GDS ?= build/spare/mrtf_lane/mrtf_lane.gds
HANDOFF_SPARE_TOP      ?= build/spare/mrtf_top/mrtf_top
HANDOFF_SPARE_TOP_GDS  ?= build/spare/mrtf_top/mrtf_top.gds

# release 1.4: the keybits stage's partition, release 1.3's top with the new partition GDS merged in
HANDOFF_KEYBITS_KIT      ?= build/kit
HANDOFF_KEYBITS_SDC_DIR  ?= constraints/1200
HANDOFF_KEYBITS_LANE     ?= build/keybits/mrtf_lane/mrtf_lane
HANDOFF_KEYBITS_LANE_GDS ?= build/keybits/mrtf_lane/mrtf_lane.gds
HANDOFF_KEYBITS_TOP      ?= build/keybits/mrtf_top/mrtf_top
HANDOFF_KEYBITS_TOP_GDS  ?= build/keybits/mrtf_top/mrtf_top.gds

# release 1.5: the partition built anew with its spare islands, release 1.4's top with its GDS merged in
HANDOFF_LP_KIT      ?= build/kit
HANDOFF_LP_SDC_DIR  ?= constraints/lp
HANDOFF_LP_LANE     ?= build/lp/spare/mrtf_lane/mrtf_lane
HANDOFF_LP_LANE_GDS ?= build/lp/spare/mrtf_lane/mrtf_lane.gds
HANDOFF_LP_TOP      ?= build/lp/mrtf_top/mrtf_top
HANDOFF_LP_TOP_GDS  ?= build/lp/mrtf_top/mrtf_top.gds

# release 1.6: the partition built anew with its spare islands, release 1.5's top with its GDS merged in
HANDOFF_WIDE_KIT         ?= build/kit
HANDOFF_WIDE_SDC_DIR     ?= constraints/wide
HANDOFF_WIDE_TOP_SDC_DIR ?= constraints/1200
HANDOFF_WIDE_LANE        ?= build/wide/spare/mrtf_lane/mrtf_lane
HANDOFF_WIDE_LANE_GDS    ?= build/wide/spare/mrtf_lane/mrtf_lane.gds
HANDOFF_WIDE_TOP         ?= build/wide/mrtf_top/mrtf_top
HANDOFF_WIDE_TOP_GDS     ?= build/wide/mrtf_top/mrtf_top.gds

# $(call HANDOFF_LEVEL,PHASE,DESIGN,DATABASE WITHOUT .odb,GDS,KIT[,CONSTRAINT FOLDER])
# The top is timed with the partition views of the same phase.
HANDOFF_LEVEL = HANDOFF_DB=$(3).odb HANDOFF_DEF=$(3).def HANDOFF_GDS=$(4) HANDOFF_KIT=$(5) \
                HANDOFF_DIR=$(HANDOFF_OUT)/$(1)/$(2) HANDOFF_WORK=$(HANDOFF_OUT)/work/$(1)/$(2) \
                HANDOFF_PARTITION_DIR=$(HANDOFF_OUT)/$(1)/mrtf_lane HANDOFF_SDC_DIR=$(or $(6),$(HANDOFF_SDC_DIR)) \
                $(HANDOFF_TOOLS) scripts/handoff.sh $(2)

.PHONY: handoff handoff-pre handoff-post handoff-pre-lane handoff-pre-top handoff-post-lane handoff-post-top \
	handoff-1200 handoff-1200-lane handoff-1200-top handoff-str8 handoff-str8-lane handoff-str8-top \
	handoff-spare handoff-spare-lane handoff-spare-top handoff-keybits handoff-keybits-lane handoff-keybits-top \
	handoff-lp handoff-lp-lane handoff-lp-top handoff-wide handoff-wide-lane handoff-wide-top \
	handoff-selftest

handoff: handoff-pre handoff-post handoff-1200 handoff-str8 handoff-spare handoff-keybits handoff-lp

handoff-pre: handoff-pre-top

handoff-post: handoff-post-top

handoff-pre-lane: lane-gds
	$(call HANDOFF_LEVEL,pre,mrtf_lane,$(HANDOFF_PRE_LANE),$(HANDOFF_PRE_LANE_GDS),$(HANDOFF_PRE_KIT))

handoff-pre-top: handoff-pre-lane top-gds
	$(call HANDOFF_LEVEL,pre,mrtf_top,$(HANDOFF_PRE_TOP),$(HANDOFF_PRE_TOP_GDS),$(HANDOFF_PRE_KIT))

handoff-post-lane: lane-eco-gds
	$(call HANDOFF_LEVEL,post,mrtf_lane,$(HANDOFF_POST_LANE),$(HANDOFF_POST_LANE_GDS),$(HANDOFF_POST_KIT))

handoff-post-top: handoff-post-lane top-eco-gds
	$(call HANDOFF_LEVEL,post,mrtf_top,$(HANDOFF_POST_TOP),$(HANDOFF_POST_TOP_GDS),$(HANDOFF_POST_KIT))

handoff-1200: handoff-1200-top

# The grade's layouts are built by a make of their own, since GRADE sets the build folders.
handoff-1200-lane:
	$(MAKE) GRADE=1200 lane-gds
	$(call HANDOFF_LEVEL,1200,mrtf_lane,$(HANDOFF_1200_LANE),$(HANDOFF_1200_LANE_GDS),$(HANDOFF_1200_KIT),$(HANDOFF_1200_SDC_DIR))

handoff-1200-top: handoff-1200-lane
	$(MAKE) GRADE=1200 top-gds
	$(call HANDOFF_LEVEL,1200,mrtf_top,$(HANDOFF_1200_TOP),$(HANDOFF_1200_TOP_GDS),$(HANDOFF_1200_KIT),$(HANDOFF_1200_SDC_DIR))

handoff-str8: handoff-str8-top

handoff-str8-lane: str8-lane-gds
	$(call HANDOFF_LEVEL,str8,mrtf_lane,$(HANDOFF_STR8_LANE),$(HANDOFF_STR8_LANE_GDS),$(HANDOFF_STR8_KIT),$(HANDOFF_STR8_SDC_DIR))

handoff-str8-top: handoff-str8-lane str8-top-gds
	$(call HANDOFF_LEVEL,str8,mrtf_top,$(HANDOFF_STR8_TOP),$(HANDOFF_STR8_TOP_GDS),$(HANDOFF_STR8_KIT),$(HANDOFF_STR8_SDC_DIR))

# release 1.3 also hands over the spare table of each level, which the spare check writes
handoff-spare: handoff-spare-top

handoff-spare-lane: spare-lane-gds spare-check
	$(call HANDOFF_LEVEL,spare,mrtf_lane,$(HANDOFF_SPARE_LANE),$(HANDOFF_SPARE_LANE_GDS),$(HANDOFF_SPARE_KIT),$(HANDOFF_SPARE_SDC_DIR))
	cp $(HANDOFF_SPARE_LANE)_spares.tsv $(HANDOFF_OUT)/spare/mrtf_lane/mrtf_lane_spares.tsv

handoff-spare-top: handoff-spare-lane spare-top-gds
	$(call HANDOFF_LEVEL,spare,mrtf_top,$(HANDOFF_SPARE_TOP),$(HANDOFF_SPARE_TOP_GDS),$(HANDOFF_SPARE_KIT),$(HANDOFF_SPARE_SDC_DIR))
	cp $(HANDOFF_SPARE_TOP)_spares.tsv $(HANDOFF_OUT)/spare/mrtf_top/mrtf_top_spares.tsv

# release 1.4's spare table marks the spares that the new clamp uses
handoff-keybits: handoff-keybits-top

handoff-keybits-lane: keybits-lane-gds keybits-check
	$(call HANDOFF_LEVEL,keybits,mrtf_lane,$(HANDOFF_KEYBITS_LANE),$(HANDOFF_KEYBITS_LANE_GDS),$(HANDOFF_KEYBITS_KIT),$(HANDOFF_KEYBITS_SDC_DIR))
	cp $(HANDOFF_KEYBITS_LANE)_spares.tsv $(HANDOFF_OUT)/keybits/mrtf_lane/mrtf_lane_spares.tsv

handoff-keybits-top: handoff-keybits-lane keybits-top-gds
	$(call HANDOFF_LEVEL,keybits,mrtf_top,$(HANDOFF_KEYBITS_TOP),$(HANDOFF_KEYBITS_TOP_GDS),$(HANDOFF_KEYBITS_KIT),$(HANDOFF_KEYBITS_SDC_DIR))
	cp $(HANDOFF_KEYBITS_TOP)_spares.tsv $(HANDOFF_OUT)/keybits/mrtf_top/mrtf_top_spares.tsv

# release 1.5's spare tables come from the spare check of both levels
handoff-lp: handoff-lp-top

handoff-lp-lane: lp-lane-gds lp-check
	$(call HANDOFF_LEVEL,lp,mrtf_lane,$(HANDOFF_LP_LANE),$(HANDOFF_LP_LANE_GDS),$(HANDOFF_LP_KIT),$(HANDOFF_LP_SDC_DIR))
	cp $(HANDOFF_LP_LANE)_spares.tsv $(HANDOFF_OUT)/lp/mrtf_lane/mrtf_lane_spares.tsv

handoff-lp-top: handoff-lp-lane lp-top-gds
	$(call HANDOFF_LEVEL,lp,mrtf_top,$(HANDOFF_LP_TOP),$(HANDOFF_LP_TOP_GDS),$(HANDOFF_LP_KIT),$(HANDOFF_LP_SDC_DIR))
	cp $(HANDOFF_LP_TOP)_spares.tsv $(HANDOFF_OUT)/lp/mrtf_top/mrtf_top_spares.tsv

# release 1.6's steps run through the release's router, which gives the hand-off script its SRAM
handoff-wide: handoff-wide-top

handoff-wide-lane handoff-wide-top: HANDOFF_TOOLS = HANDOFF_ROUTER=flow/wide/handoff_router.sh \
	WIDE_HANDOFF_ROUTER='$(HANDOFF_ROUTER)' HANDOFF_STA='$(HANDOFF_STA)'

handoff-wide-lane: wide-lane-gds wide-check
	$(call HANDOFF_LEVEL,wide,mrtf_lane,$(HANDOFF_WIDE_LANE),$(HANDOFF_WIDE_LANE_GDS),$(HANDOFF_WIDE_KIT),$(HANDOFF_WIDE_SDC_DIR))
	cp $(HANDOFF_WIDE_LANE)_spares.tsv $(HANDOFF_OUT)/wide/mrtf_lane/mrtf_lane_spares.tsv

handoff-wide-top: handoff-wide-lane wide-top-gds
	$(call HANDOFF_LEVEL,wide,mrtf_top,$(HANDOFF_WIDE_TOP),$(HANDOFF_WIDE_TOP_GDS),$(HANDOFF_WIDE_KIT),$(HANDOFF_WIDE_TOP_SDC_DIR))
	cp $(HANDOFF_WIDE_TOP)_spares.tsv $(HANDOFF_OUT)/wide/mrtf_top/mrtf_top_spares.tsv

# the constraints check on bad inputs, written from the partition's hand-off before the ECO
handoff-selftest:
	HANDOFF_DIR=$(HANDOFF_OUT)/pre/mrtf_lane HANDOFF_WORK=$(HANDOFF_OUT)/work/pre/mrtf_lane \
		HANDOFF_SELFTEST=$(HANDOFF_OUT)/selftest $(HANDOFF_TOOLS) scripts/handoff.sh selftest
