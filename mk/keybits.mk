# Release 1.4: bits per key from 1, by a metal-only ECO on release 1.3
# Included at the end of the Makefile, after mk/spare.mk and mk/keybits_bench.mk, whose release 1.3
# databases and patched copy it starts from. Release 1.3's sources, patches and scripts stay as they are.

KEYBITS_ROOT     := build/keybits
KEYBITS_STAMPS   := $(KEYBITS_ROOT)/stamps
KEYBITS_LANE_DIR := $(KEYBITS_ROOT)/mrtf_lane
KEYBITS_TOP_DIR  := $(KEYBITS_ROOT)/mrtf_top
KEYBITS_REF_LANE := $(KEYBITS_ROOT)/ref/mrtf_lane
KEYBITS_REF_TOP  := $(KEYBITS_ROOT)/ref/mrtf_top
KEYBITS_LANE_RTL  = $(addprefix $(KEYBITS_SRC)/,$(LANE_RTL))
KEYBITS_TOP_RTL   = $(addprefix $(KEYBITS_SRC)/,$(TOP_RTL))

# release 1.3's final databases
KEYBITS_LANE_FROM := $(SPARE_LANE_DIR)/mrtf_lane.odb
KEYBITS_TOP_FROM  := $(SPARE_TOP_DIR)/mrtf_top

# the changed wiring may use M1 to M6, whose masks are listed; V6 and M7 up hold only the grid
KEYBITS_LAYERS := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6

.PHONY: keybits-base keybits-ref keybits-lane keybits-lane-gds keybits-masks keybits-lane-views keybits-top-views \
	keybits-top keybits-top-gds keybits keybits-endpoints keybits-check keybits-check-selftest \
	keybits-lane-signoff keybits-top-signoff signoff-keybits release-keybits keybits-picture keybits-paths \
	keybits-before-lane keybits-before-top keybits-masks-selftest keybits-splice-test keybits-top-selftest \
	keybits-top-odb

# release 1.3's layouts, views and reference netlists
keybits-base: spare str8-ref

# synthesis of the patched RTL, the reference of the equivalence checks
# The partition is built with release 1.1's choices, as release 1.2's reference is. The top's own RTL is
# not patched, so its netlist must be release 1.2's reference byte for byte.
keybits-ref: keybits-src str8-ref
	mkdir -p $(KEYBITS_REF_LANE) $(KEYBITS_REF_TOP)
	$(STAGE) $(KEYBITS_STAMPS)/ref_lane "tools/synth/str8_ref.tcl $(STR8_SDC_DIR)/mrtf_lane_func.sdc $(STR8_ROOT)/ref/base_lane/choices.txt $(KEYBITS_LANE_RTL)" \
		"$(call STR8_SYNTH,mrtf_lane,$(KEYBITS_REF_LANE),$(STR8_ROOT)/ref/base_lane/choices.txt,$(KEYBITS_LANE_RTL)) > $(KEYBITS_REF_LANE)/synth.log 2>&1"
	$(STAGE) $(KEYBITS_STAMPS)/ref_top "tools/synth/str8_ref.tcl $(STR8_SDC_DIR)/mrtf_top_func.sdc $(STR8_ROOT)/ref/base_top/choices.txt $(KEYBITS_TOP_RTL)" \
		"$(call STR8_SYNTH,mrtf_top,$(KEYBITS_REF_TOP),$(STR8_ROOT)/ref/base_top/choices.txt,$(KEYBITS_TOP_RTL)) > $(KEYBITS_REF_TOP)/synth.log 2>&1"
	cmp $(KEYBITS_REF_TOP)/synth.v $(STR8_REF_TOP)/synth.v
	! cmp -s $(KEYBITS_REF_LANE)/synth.v $(STR8_REF_LANE)/synth.v
	grep 'FLOW-063' $(KEYBITS_REF_LANE)/synth.log

# partition: the clamp from spares, the changed nets routed and spliced, the final database
# Each step reads what the one before it wrote: the edit (1_edit), the changed nets routed in a scratch
# session (2_route.def), their wiring spliced in (3_splice) and the final database (4_final).
KEYBITS_ENV = $(ECO_ENV) SDC_DIR=$(STR8_SDC_DIR) INSTALLED_PLATFORM=$(INSTALLED_PLATFORM) KEYBITS_DIR=$(KEYBITS_LANE_DIR)
KEYBITS_COMMON = flow/keybits/level.tcl flow/spare/level.tcl flow/lane_setup.tcl flow/eco_procs.tcl tools/router_hooks.tcl \
	$(STR8_SDC_DIR)/mrtf_lane_func.sdc $(STR8_SDC_DIR)/mrtf_lane_shift.sdc
keybits-lane: keybits-base
	mkdir -p $(KEYBITS_LANE_DIR)
	$(STAGE) $(KEYBITS_STAMPS)/lane_edit "$(KEYBITS_COMMON) flow/keybits/edit.tcl $(KEYBITS_LANE_FROM)" \
		"KEYBITS_FROM=$(KEYBITS_LANE_FROM) $(KEYBITS_ENV) $(PNR_ECO) flow/keybits/edit.tcl > $(KEYBITS_LANE_DIR)/edit.log 2>&1"
	$(STAGE) $(KEYBITS_STAMPS)/lane_route "$(KEYBITS_COMMON) flow/keybits/route.sh flow/keybits/route.tcl $(KEYBITS_LANE_DIR)/1_edit.def $(KEYBITS_LANE_DIR)/changed_nets.txt" \
		"$(KEYBITS_ENV) PNR_CMD='$(PNR_ECO)' flow/keybits/route.sh > $(KEYBITS_LANE_DIR)/route.log 2>&1"
	$(STAGE) $(KEYBITS_STAMPS)/lane_splice "flow/keybits/splice_def.py flow/spare/splice_def.py $(KEYBITS_LANE_DIR)/1_edit.def $(KEYBITS_LANE_DIR)/2_route.def $(KEYBITS_LANE_DIR)/changed_nets.txt" \
		"python3 flow/keybits/splice_def.py $(KEYBITS_LANE_DIR)/1_edit.def $(KEYBITS_LANE_DIR)/2_route.def \
		$(KEYBITS_LANE_DIR)/changed_nets.txt $(KEYBITS_LANE_DIR)/3_splice.def > $(KEYBITS_LANE_DIR)/splice.log 2>&1"
	$(STAGE) $(KEYBITS_STAMPS)/lane_final "$(KEYBITS_COMMON) flow/keybits/final.tcl $(KEYBITS_LANE_DIR)/3_splice.def $(KEYBITS_LANE_DIR)/changed_nets.txt" \
		"$(KEYBITS_ENV) $(PNR_ECO) flow/keybits/final.tcl > $(KEYBITS_LANE_DIR)/final.log 2>&1"
	grep -h '^keybits:\|^eco:' $(KEYBITS_LANE_DIR)/edit.log $(KEYBITS_LANE_DIR)/route.log $(KEYBITS_LANE_DIR)/splice.log \
		$(KEYBITS_LANE_DIR)/final.log | grep -v ' island .* from the registers'

keybits-lane-gds: keybits-lane
	$(STAGE) $(KEYBITS_STAMPS)/lane_gds "flow/lane_gds.py $(KEYBITS_LANE_DIR)/mrtf_lane.def" \
		"$(GDS_TOOL) -zz -rd def_file=$(KEYBITS_LANE_DIR)/mrtf_lane.def -rd gds_file=$(KEYBITS_LANE_DIR)/mrtf_lane.gds \
		-rd platform_dir=$(INSTALLED_PLATFORM) -r flow/lane_gds.py > $(KEYBITS_LANE_DIR)/gds.log 2>&1"

# the mask layers that the change alters, from both GDS files
keybits-masks: keybits-lane-gds spare-lane-gds
	$(STAGE) $(KEYBITS_STAMPS)/lane_masks "flow/keybits/mask_diff.py $(SPARE_LANE_DIR)/mrtf_lane.gds $(KEYBITS_LANE_DIR)/mrtf_lane.gds" \
		"$(GDS_TOOL) -zz -rd old_gds=$(SPARE_LANE_DIR)/mrtf_lane.gds -rd new_gds=$(KEYBITS_LANE_DIR)/mrtf_lane.gds \
		-rd platform_dir=$(INSTALLED_PLATFORM) -rd allowed=$(KEYBITS_LAYERS) -rd report=$(KEYBITS_LANE_DIR)/mask_diff.tsv \
		-r flow/keybits/mask_diff.py > $(KEYBITS_LANE_DIR)/mask_diff.log 2>&1"
	grep '^mask diff:' $(KEYBITS_LANE_DIR)/mask_diff.log

# the mask comparison on a bad input: allowed M1 alone, it must fail on the layers that the change uses
keybits-masks-selftest: keybits-lane-gds spare-lane-gds
	mkdir -p $(KEYBITS_ROOT)/masks_selftest
	@if $(GDS_TOOL) -zz -rd old_gds=$(SPARE_LANE_DIR)/mrtf_lane.gds -rd new_gds=$(KEYBITS_LANE_DIR)/mrtf_lane.gds \
		-rd platform_dir=$(INSTALLED_PLATFORM) -rd allowed=M1 -rd report=$(KEYBITS_ROOT)/masks_selftest/mask_diff.tsv \
		-r flow/keybits/mask_diff.py > $(KEYBITS_ROOT)/masks_selftest/mask_diff.log 2>&1; then \
		echo "keybits masks self-test: FAIL the comparison passed with only M1 allowed"; exit 1; \
	elif grep -q "^mask diff: FAIL layers outside" $(KEYBITS_ROOT)/masks_selftest/mask_diff.log; then \
		echo "keybits masks self-test: PASS $$(grep '^mask diff: FAIL' $(KEYBITS_ROOT)/masks_selftest/mask_diff.log)"; \
	else \
		echo "keybits masks self-test: FAIL the comparison stopped for another reason"; tail -n 5 $(KEYBITS_ROOT)/masks_selftest/mask_diff.log; exit 1; \
	fi

# the splice on DEF cases of its own, one good and five it must refuse
keybits-splice-test:
	scripts/test_keybits_splice.sh

# setup and hold at the changed endpoints in release 1.3's database and the stage's
keybits-endpoints: keybits-lane
	$(STAGE) $(KEYBITS_STAMPS)/lane_endpoints "$(KEYBITS_COMMON) flow/keybits/endpoints.tcl $(KEYBITS_LANE_FROM) $(KEYBITS_LANE_DIR)/mrtf_lane.odb $(KEYBITS_LANE_DIR)/changed_endpoints.txt" \
		"for side in before after; do \
			database=\$$([ \$$side = before ] && echo $(KEYBITS_LANE_FROM) || echo $(KEYBITS_LANE_DIR)/mrtf_lane.odb); \
			KEYBITS_TIMING_DB=\$$database KEYBITS_TIMING_OUT=$(KEYBITS_LANE_DIR)/endpoints_\$$side.tsv $(KEYBITS_ENV) \
			$(PNR_ECO) flow/keybits/endpoints.tcl > $(KEYBITS_LANE_DIR)/endpoints_\$$side.log 2>&1 || exit 1; \
		done"
	paste $(KEYBITS_LANE_DIR)/endpoints_before.tsv $(KEYBITS_LANE_DIR)/endpoints_after.tsv \
		| awk -F'\t' 'NR > 1 && $$1 == $$6 && $$2 == $$7 && $$3 == $$8 { \
			printf "keybits: %s %s %s slack %s ps in release 1.3, %s ps now\n", $$1, $$2, $$3 == "max" ? "setup" : "hold", $$4, $$9; \
			n++ } END { if (n == 0) exit 1 }'

# partition views, one corner a session
keybits-lane-views: keybits-lane
	mkdir -p $(KEYBITS_LANE_DIR)/views
	@for corner in SS TT FF; do \
		$(STAGE) $(KEYBITS_STAMPS)/lane_view_$$corner "flow/lane_eco_views.tcl $(STR8_SDC_DIR)/mrtf_lane_func.sdc $(KEYBITS_LANE_DIR)/mrtf_lane.odb" \
			"CORNER=$$corner $(ECO_ENV) ECO_SDC_DIR=$(STR8_SDC_DIR) ECO_DIR=$(KEYBITS_LANE_DIR) $(PNR_ECO) flow/lane_eco_views.tcl \
			> $(KEYBITS_LANE_DIR)/views/$$corner.log 2>&1" || exit 1; \
	done

# top: release 1.3's layout with the partition's keybits views, whose abstract must be the one it holds
keybits-top-views: keybits-lane-views
	mkdir -p $(KEYBITS_TOP_DIR)/views
	cp $(addprefix $(KEYBITS_LANE_DIR)/views/mrtf_lane,_SS.lib _TT.lib _FF.lib) $(KEYBITS_TOP_DIR)/views/
	flow/top/clip_abstract.py $(KEYBITS_LANE_DIR)/views/mrtf_lane.lef $(KEYBITS_TOP_DIR)/views/mrtf_lane.lef
	cmp $(KEYBITS_TOP_DIR)/views/mrtf_lane.lef $(STR8_TOP_LEF) \
		|| { echo "keybits-top-views: the partition's abstract changed with the clamp"; exit 1; }

keybits-top: keybits-top-views
	$(STAGE) $(KEYBITS_STAMPS)/top "flow/keybits/top.tcl flow/top/settings.tcl $(KEYBITS_TOP_DIR)/views/mrtf_lane.lef $(KEYBITS_TOP_FROM).odb" \
		"KEYBITS_TOP_FROM=$(KEYBITS_TOP_FROM) TOP_BUILD_DIR=$(KEYBITS_TOP_DIR) $(KEYBITS_ENV) $(PNR_ECO) flow/keybits/top.tcl \
		> $(KEYBITS_TOP_DIR)/top.log 2>&1"
	cmp $(KEYBITS_TOP_DIR)/mrtf_top.def $(KEYBITS_TOP_FROM).def
	cmp $(KEYBITS_TOP_DIR)/mrtf_top.v $(KEYBITS_TOP_FROM).v
	@echo "keybits: the top's DEF and netlist are release 1.3's byte for byte"

# the top's byte comparison on a bad input: a copy with one wire segment moved by one unit must differ
keybits-top-selftest: keybits-top
	mkdir -p $(KEYBITS_ROOT)/top_selftest
	sed -E '0,/\+ ROUTED (M[0-9]) \( ([0-9]+)0 /s//+ ROUTED \1 ( \21 /' \
		$(KEYBITS_TOP_DIR)/mrtf_top.def > $(KEYBITS_ROOT)/top_selftest/moved_wire.def
	@if cmp -s $(KEYBITS_ROOT)/top_selftest/moved_wire.def $(KEYBITS_TOP_FROM).def; then \
		echo "keybits top self-test: FAIL the comparison took a copy with a moved wire"; exit 1; \
	else \
		echo "keybits top self-test: PASS the comparison fails on a copy with a moved wire ($$(cmp $(KEYBITS_ROOT)/top_selftest/moved_wire.def $(KEYBITS_TOP_FROM).def | head -n 1))"; \
	fi
	$(call FROZEN_ODB,$(KEYBITS_ROOT)/top_selftest/moved_wire.def,$(KEYBITS_TOP_DIR)/views/mrtf_lane.lef,$(KEYBITS_ROOT)/top_selftest/moved_wire.odb,$(KEYBITS_ROOT)/top_selftest/moved_wire_back.def) \
		> $(KEYBITS_ROOT)/top_selftest/moved_wire_odb.log 2>&1
	@if cmp -s $(KEYBITS_ROOT)/top_selftest/moved_wire_back.def $(KEYBITS_TOP_DIR)/mrtf_top.def; then \
		echo "keybits top self-test: FAIL a database written from the moved-wire copy writes back the final DEF"; exit 1; \
	else \
		echo "keybits top self-test: PASS a database written from the moved-wire copy does not write back the final DEF"; \
	fi

# the top's final layout as a database of the sign-off command's own layout tool
# The command compares frozen.start with files.odb where a configuration gives one. The top's final DEF is
# its predecessor's byte for byte, so the DEF cannot serve, and the router's databases are of a newer schema
# than the command reads. The database is written from the final DEF and the LEFs that the configuration
# lists, and holds the layout only if it writes back the same DEF byte for byte.
LAYOUT_DB_TOOL = openroad -no_splash -no_init -threads $(LAYOUT_THREADS) -exit
FROZEN_LEFS = build/kit/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,build/kit/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(INSTALLED_PLATFORM)/lef/fakeram_256x64.lef
# $(call FROZEN_ODB,DEF,LANE LEF,DATABASE,DEF WRITTEN BACK)
FROZEN_ODB = FROZEN_LEFS='$(FROZEN_LEFS) $(2)' FROZEN_DEF=$(1) FROZEN_ODB=$(3) FROZEN_BACK=$(4) \
	$(LAYOUT_DB_TOOL) flow/frozen/def_to_odb.tcl

keybits-top-odb: keybits-top kit
	$(STAGE) $(KEYBITS_STAMPS)/top_odb "flow/frozen/def_to_odb.tcl $(KEYBITS_TOP_DIR)/mrtf_top.def $(KEYBITS_TOP_DIR)/views/mrtf_lane.lef" \
		"$(call FROZEN_ODB,$(KEYBITS_TOP_DIR)/mrtf_top.def,$(KEYBITS_TOP_DIR)/views/mrtf_lane.lef,$(KEYBITS_TOP_DIR)/mrtf_top_frozen.odb,$(KEYBITS_TOP_DIR)/mrtf_top_frozen.def) \
		> $(KEYBITS_TOP_DIR)/frozen_odb.log 2>&1"
	cmp $(KEYBITS_TOP_DIR)/mrtf_top_frozen.def $(KEYBITS_TOP_DIR)/mrtf_top.def
	@echo "keybits: the top's frozen database writes back the final DEF byte for byte"

keybits-top-gds: keybits-top keybits-lane-gds
	$(STAGE) $(KEYBITS_STAMPS)/top_gds "flow/top/gds.py $(KEYBITS_TOP_DIR)/mrtf_top.def $(KEYBITS_TOP_DIR)/views/mrtf_lane.lef $(KEYBITS_LANE_DIR)/mrtf_lane.gds" \
		"$(GDS_TOOL) -zz -rd def_file=$(KEYBITS_TOP_DIR)/mrtf_top.def -rd gds_file=$(KEYBITS_TOP_DIR)/mrtf_top.gds \
		-rd lane_lef=$(KEYBITS_TOP_DIR)/views/mrtf_lane.lef -rd lane_gds=$(KEYBITS_LANE_DIR)/mrtf_lane.gds \
		-rd platform_dir=$(INSTALLED_PLATFORM) -r flow/top/gds.py > $(KEYBITS_TOP_DIR)/gds.log 2>&1"

keybits: keybits-lane-gds keybits-top-gds keybits-masks

# the spare check on the stage's partition with its list of used spares, and on the top, which is release 1.3's
# $(call KEYBITS_SPARE_CHECK,LEVEL,DATABASE,TABLE,ISLAND TABLE,LIST OF USED SPARES)
KEYBITS_SPARE_CHECK = SPARE_CHECK_LEVEL=$(1) SPARE_CHECK_DB=$(2) SPARE_CHECK_TABLE=$(3) SPARE_CHECK_ISLANDS=$(4) \
	SPARE_CHECK_USED=$(5) $(PNR_ECO) scripts/spare_check.tcl
keybits-check: keybits-lane keybits-top
	$(call KEYBITS_SPARE_CHECK,lane,$(KEYBITS_LANE_DIR)/mrtf_lane.odb,$(KEYBITS_LANE_DIR)/mrtf_lane_spares.tsv,$(KEYBITS_LANE_DIR)/mrtf_lane_islands.tsv,$(KEYBITS_LANE_DIR)/used_spares.tsv) 2>&1 \
		| tee $(KEYBITS_LANE_DIR)/spare_check.log | grep '^spare check:'; [ $${PIPESTATUS[0]} -eq 0 ]
	$(call KEYBITS_SPARE_CHECK,top,$(KEYBITS_TOP_DIR)/mrtf_top.odb,$(KEYBITS_TOP_DIR)/mrtf_top_spares.tsv,$(KEYBITS_TOP_DIR)/mrtf_top_islands.tsv,) 2>&1 \
		| tee $(KEYBITS_TOP_DIR)/spare_check.log | grep '^spare check:'; [ $${PIPESTATUS[0]} -eq 0 ]

# the spare check on a bad list: with one used spare left out, it must fail on that spare's pins
KEYBITS_SELFTEST_DIR := $(KEYBITS_ROOT)/check_selftest
keybits-check-selftest: keybits-lane
	mkdir -p $(KEYBITS_SELFTEST_DIR)
	head -n -1 $(KEYBITS_LANE_DIR)/used_spares.tsv > $(KEYBITS_SELFTEST_DIR)/short_list.tsv
	@left=$$(tail -n 1 $(KEYBITS_LANE_DIR)/used_spares.tsv | cut -f 1); \
	$(call KEYBITS_SPARE_CHECK,lane,$(KEYBITS_LANE_DIR)/mrtf_lane.odb,$(KEYBITS_SELFTEST_DIR)/spares.tsv,$(KEYBITS_SELFTEST_DIR)/islands.tsv,$(KEYBITS_SELFTEST_DIR)/short_list.tsv) \
		> $(KEYBITS_SELFTEST_DIR)/short_list.log 2>&1 && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^spare check: FAIL .*$$left/" $(KEYBITS_SELFTEST_DIR)/short_list.log; then \
		echo "keybits check self-test: PASS the check fails with $$left left off the list"; \
		grep "^spare check: FAIL" $(KEYBITS_SELFTEST_DIR)/short_list.log | head -n 3; \
	else \
		echo "keybits check self-test: FAIL the check did not fail on $$left (exit $$status)"; exit 1; \
	fi
include tools/keybits_equiv.mk

# the sign-off command on both levels, and the release bars
keybits-lane-signoff: keybits-src keybits-ref keybits-lane-gds keybits-lane-views
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_keybits.toml --out build/signoff/mrtf_lane_keybits $(SIGNOFF_FLAGS)

keybits-top-signoff: keybits-src keybits-ref keybits-top-gds keybits-top-odb
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_keybits.toml --out build/signoff/mrtf_top_keybits $(SIGNOFF_FLAGS)

signoff-keybits:
	scripts/signoff_keybits.sh

release-keybits:
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_keybits.toml --release --out build/signoff/release_lane_keybits
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_keybits.toml --release --out build/signoff/release_top_keybits

# release 1.3's timing at sign-off, for the table of worst paths before and after the change
keybits-before-lane: str8-src str8-ref-lane spare-lane-gds spare-lane-views
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_spare.toml --only slack --out $(KEYBITS_ROOT)/before/lane

keybits-before-top: str8-src str8-ref-top spare-top-gds
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_spare.toml --only slack --out $(KEYBITS_ROOT)/before/top

keybits-paths:
	python3 scripts/spare_paths.py --before-lane $(KEYBITS_ROOT)/before/lane --after-lane build/signoff/mrtf_lane_keybits \
		--before-top $(KEYBITS_ROOT)/before/top --after-top build/signoff/mrtf_top_keybits \
		--before-flat $(KEYBITS_ROOT)/before/flat --after-flat $(KEYBITS_ROOT)/flat --out $(KEYBITS_ROOT)/paths.rst

# the partition with the used spares and the changed nets marked
keybits-picture: keybits-lane
	QT_QPA_PLATFORM=offscreen KEYBITS_DIR=$(KEYBITS_LANE_DIR) KEYBITS_PICTURE=doc/images/mrtf_lane_keybits.png \
		PLATFORM_DIR=$(KIT_DIR) $(VIEWER) -no_splash -exit flow/keybits/picture.tcl > $(KEYBITS_LANE_DIR)/picture.log 2>&1
