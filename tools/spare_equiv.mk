# Release 1.3 equivalence
# Included at the end of mk/spare.mk. It proves the spare layouts' netlists against release 1.2's patched
# RTL with the jobs, references and runner of tools/str8_equiv.mk.

STR8_FROM_lane_spare = $(SPARE_LANE_DIR)/mrtf_lane.odb
STR8_FROM_top_spare  = $(SPARE_TOP_DIR)/mrtf_top.odb

.PHONY: spare-equiv

spare-equiv: str8-equiv-refs spare-lane spare-top
	mkdir -p $(STR8_EQUIV)/lane/spare $(STR8_EQUIV)/top/spare
	$(call STR8_NETLIST_STEP,lane,spare)
	$(call STR8_NETLIST_STEP,top,spare)
	$(foreach level,lane top,$(file >$(STR8_EQUIV)/$(level)/spare.yaml,$(call STR8_JOB,$(level),spare)))
	@failed=0; \
	$(call STR8_PROVE,spare-equiv,lane,spare,0) || failed=1; \
	$(call STR8_PROVE,spare-equiv,top,spare,0) || failed=1; \
	exit $$failed
