# Release 1.4 equivalence
# Included by mk/keybits.mk. It proves the keybits netlists against the patched RTL with the job settings of
# tools/str8_equiv.mk, whose paths count from the release's folder, and release 1.3's partition netlist
# different from it.

KEYBITS_EQUIV := $(KEYBITS_ROOT)/equiv

.PHONY: keybits-equiv keybits-equiv-refs keybits-equiv-selftest

# references from the patched RTL, as release 1.2's are made
KEYBITS_REFERENCE_lane = $(SYNTH) ref --threads 4 --top mrtf_lane --lib $(STR8_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	--lib $(STR8_LIB_DIR)/fakeram_256x64.lib --remove-port scan_out \
	--findings $(KEYBITS_EQUIV)/lane/ref/findings.txt -o $(KEYBITS_EQUIV)/lane/ref/ref.v $(KEYBITS_LANE_RTL)
KEYBITS_REFERENCE_top = $(SYNTH) ref --threads 4 --top mrtf_top --lib $(STR8_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	--lib $(STR8_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz --lib $(STR8_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	--blackbox mrtf_lane --remove-port scan_out \
	--findings $(KEYBITS_EQUIV)/top/ref/findings.txt -o $(KEYBITS_EQUIV)/top/ref/ref.v $(KEYBITS_TOP_RTL)

# netlists without scan outputs, taps and fillers
# keybits is the level's stage database, synth the synthesized patched RTL and spare release 1.3's database.
KEYBITS_FROM_lane_keybits = $(KEYBITS_LANE_DIR)/mrtf_lane.odb
KEYBITS_FROM_lane_synth   = $(KEYBITS_REF_LANE)/synth.v
KEYBITS_FROM_lane_spare   = $(KEYBITS_LANE_FROM)
KEYBITS_FROM_top_keybits  = $(KEYBITS_TOP_DIR)/mrtf_top.odb
KEYBITS_NETLIST_INPUTS_lane = flow/str8/netlist.tcl flow/lane_setup.tcl
KEYBITS_NETLIST_INPUTS_top  = flow/str8/netlist.tcl flow/top/settings.tcl $(KEYBITS_TOP_DIR)/views/mrtf_lane.lef
KEYBITS_NETLIST = STR8_LEVEL=$(1) STR8_NETLIST_FROM=$(KEYBITS_FROM_$(1)_$(2)) STR8_NETLIST_TO=$(KEYBITS_EQUIV)/$(1)/$(2)/net.v \
	PLATFORM_DIR=$(KIT_DIR) INSTALLED_PLATFORM=$(INSTALLED_PLATFORM) SDC_DIR=$(STR8_SDC_DIR) \
	LANE_BUILD=$(KEYBITS_EQUIV)/lane TOP_BUILD_DIR=$(KEYBITS_TOP_DIR) $(PNR) -threads $(LAYOUT_THREADS) -no_splash -exit flow/str8/netlist.tcl
KEYBITS_NETLIST_STEP = mkdir -p $(KEYBITS_EQUIV)/$(1)/$(2) && $(STAGE) $(KEYBITS_EQUIV)/stamps/$(1)_$(2) \
	"$(KEYBITS_NETLIST_INPUTS_$(1)) $(KEYBITS_FROM_$(1)_$(2))" \
	"$(call KEYBITS_NETLIST,$(1),$(2)) > $(KEYBITS_EQUIV)/$(1)/$(2)/netlist.log 2>&1"

# $(call KEYBITS_PROVE,LABEL,LEVEL,NAME,EXIT): run a job from the release's folder and print its result line
# A job passes only when the checker ends with EXIT (0 equivalent, 1 proved different); 2 is no answer and
# 3 to 5 a refused input or a checker that could not run, which fail in every target.
define KEYBITS_PROVE
{ \
	run=$(KEYBITS_EQUIV)/$(2)/$(3); start=$$(date +%s); status=0; \
	(cd $$(realpath $(KEYBITS_ROOT)) && $(EQUIV) --config equiv/$(2)/$(3).yaml) > $$run/run.txt 2>&1 || status=$$?; \
	case $$status in 0) result=equivalent;; 1) result="not equivalent";; 2) result="no answer";; \
		3|4) result="input refused";; *) result="could not run";; esac; \
	verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\) (exit.*/\1/p' $$run/run.txt | tail -n 1); \
	[ $$status -eq $(4) ] && outcome=pass || outcome=FAIL; \
	echo "$(1): $(2) $(3): $$result (exit $$status, $${verdict:-no verdict}) in $$(( $$(date +%s) - start )) s, $$outcome"; \
	[ $$status -ne 1 ] || sed -n 's/.*Found difference for PO: /  first difference at /p' $$run/run.txt; \
	[ $$outcome = pass ] || tail -n 12 $$run/run.txt; \
	[ $$outcome = pass ]; \
}
endef

keybits-equiv-refs: keybits-src kit
	mkdir -p $(addprefix $(KEYBITS_EQUIV)/lane/,ref keybits synth spare) $(addprefix $(KEYBITS_EQUIV)/top/,ref keybits)
	$(STAGE) $(KEYBITS_EQUIV)/stamps/lane_ref "$(KEYBITS_LANE_RTL)" "$(KEYBITS_REFERENCE_lane) > $(KEYBITS_EQUIV)/lane/ref/ref.log 2>&1"
	$(STAGE) $(KEYBITS_EQUIV)/stamps/top_ref "$(KEYBITS_TOP_RTL)" "$(KEYBITS_REFERENCE_top) > $(KEYBITS_EQUIV)/top/ref/ref.log 2>&1"

# proofs of the stage's netlists and of the synthesized patched RTL
keybits-equiv: keybits-equiv-refs keybits-ref keybits-lane keybits-top
	$(call KEYBITS_NETLIST_STEP,lane,keybits)
	$(call KEYBITS_NETLIST_STEP,lane,synth)
	$(call KEYBITS_NETLIST_STEP,top,keybits)
	$(foreach job,lane.keybits lane.synth top.keybits,$(file >$(KEYBITS_EQUIV)/$(basename $(job))/$(subst .,,$(suffix $(job))).yaml,$(call STR8_JOB,$(basename $(job)),$(subst .,,$(suffix $(job))))))
	@failed=0; \
	$(call KEYBITS_PROVE,keybits-equiv,lane,keybits,0) || failed=1; \
	$(call KEYBITS_PROVE,keybits-equiv,lane,synth,0) || failed=1; \
	$(call KEYBITS_PROVE,keybits-equiv,top,keybits,0) || failed=1; \
	exit $$failed

# the check on a bad input: release 1.3's partition netlist must be proved different from the patched RTL
# With no reset named, eqcheck pairs no registers across the changed clamp and ends with no answer (exit 2),
# which fails the proof but proves nothing. Held in reset for 2 ticks first, it finds the trace to res_pass
# (about 10 minutes), so the self-test's job names the reset and has twice the budget.
define KEYBITS_NEWLINE


endef
KEYBITS_SELFTEST_JOB = $(subst budget_wall_s: 900,budget_wall_s: 1800,$(subst mode: replace,mode: replace$(KEYBITS_NEWLINE)reset: {rst_n: 0}$(KEYBITS_NEWLINE)reset_cycles: 2,$(call STR8_JOB,lane,spare)))
keybits-equiv-selftest: keybits-equiv-refs keybits-ref keybits-base
	$(call KEYBITS_NETLIST_STEP,lane,spare)
	$(file >$(KEYBITS_EQUIV)/lane/spare.yaml,$(KEYBITS_SELFTEST_JOB))
	@$(call KEYBITS_PROVE,keybits-equiv-selftest,lane,spare,1)
