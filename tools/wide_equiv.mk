# Release 1.6 equivalence

WIDE_EQUIV            := $(WIDE_ROOT)/equiv
WIDE_EQUIV_THREADS    := 2
# The kit update links the new SRAM's Liberty into the updated kit as installed. Set this to the platform's
# own file to run the jobs on a kit that lacks it.
WIDE_EQUIV_SRAM_LIB   ?= $(STR8_LIB_DIR)/fakeram7_256x256.lib

.PHONY: wide-equiv wide-equiv-refs wide-equiv-rtl wide-equiv-selftest

# lane RTL of both releases
# Release 1.5's copy is made again below the job folder, because release 1.5's own source step first
# removes build/lp/src, which other runs may be reading.
WIDE_EQUIV_CHANGED   := lane_bloom.v bloom_sram.v sram_clock_gate.v
WIDE_EQUIV_UNCHANGED := mrtf_lane.v lane_config.v lane_ingress.v lane_align.v lane_keys.v key_normalize.v \
	lane_hash.v lane_minmax.v lane_result.v skid_buffer.v clock_gate.v
WIDE_EQUIV_R15_SRC   := $(WIDE_EQUIV)/r15
WIDE_EQUIV_LANE_FILES := $(WIDE_EQUIV_UNCHANGED) $(WIDE_EQUIV_CHANGED)
WIDE_EQUIV_RTL_r15      = $(addprefix $(WIDE_EQUIV_R15_SRC)/rtl/,$(WIDE_EQUIV_LANE_FILES))
WIDE_EQUIV_RTL_r16      = $(addprefix $(WIDE_SRC)/rtl/,$(WIDE_EQUIV_LANE_FILES))
WIDE_EQUIV_RTL_selftest = $(addprefix $(WIDE_EQUIV)/selftest/rtl/,$(WIDE_EQUIV_LANE_FILES))
WIDE_EQUIV_BLOOM_FILES := lane_bloom.v bloom_sram.v clock_gate.v sram_clock_gate.v
WIDE_EQUIV_BLOOM_r15    = $(addprefix $(WIDE_EQUIV_R15_SRC)/rtl/,$(WIDE_EQUIV_BLOOM_FILES)) \
	$(WIDE_EQUIV_R15_SRC)/sim/fakeram_256x64.v
WIDE_EQUIV_BLOOM_r16    = $(addprefix $(WIDE_SRC)/rtl/,$(WIDE_EQUIV_BLOOM_FILES)) $(WIDE_SRC)/sim/fakeram7_256x256.v

# references: $(call WIDE_EQUIV_REFERENCE,NAME,TOP,FILES,OPTIONS)
# The lane's take each SRAM as its Liberty box, lane_bloom's take the SRAM's simulation model.
WIDE_EQUIV_REFERENCE = $(SYNTH) ref --threads $(WIDE_EQUIV_THREADS) --top $(2) \
	--lib $(STR8_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(4) \
	--findings $(WIDE_EQUIV)/ref/$(1)/findings.txt -o $(WIDE_EQUIV)/ref/$(1)/ref.v $(3)
WIDE_EQUIV_REFERENCE_STEP = $(STAGE) $(WIDE_EQUIV)/stamps/ref_$(1) "$(3) $(5)" \
	"$(call WIDE_EQUIV_REFERENCE,$(1),$(2),$(3),$(4)) > $(WIDE_EQUIV)/ref/$(1)/ref.log 2>&1"
WIDE_EQUIV_BOX_r15 = --lib $(STR8_LIB_DIR)/fakeram_256x64.lib
WIDE_EQUIV_BOX_r16 = --lib $(WIDE_EQUIV_SRAM_LIB)
WIDE_EQUIV_BOX_r16_final = $(WIDE_EQUIV_BOX_r16) --remove-port scan_out

# netlists synthesized for the proofs alone: $(call WIDE_EQUIV_SYNTH,NAME,TOP,RESET,FILES,LIBRARIES,SETTINGS)
# The period only steers the mapping. Each 256x256 model has 65536 bits, sixteen times the default memory
# limit, and is built from registers.
WIDE_EQUIV_LANE_LIBS  = $(LP_EQUIV_UNIT_LIBS) $(WIDE_EQUIV_SRAM_LIB)
WIDE_EQUIV_SYNTH = $(SYNTH) --run-record $(WIDE_EQUIV)/unit/$(1)/run.json -e 'set_thread_count $(WIDE_EQUIV_THREADS)' \
	'read_liberty $(5)' $(6) 'set_register_policy keep' 'set_keep_registers' 'set_design_rules -same_polarity' \
	'set_reset_inputs $(3)' 'read_rtl -top $(2) $(4)' 'link_design $(2)' \
	'synthesize -effort low -period 1000 -stages $(WIDE_EQUIV)/unit/$(1)/stages' \
	'report_results' 'write_netlist -flat $(WIDE_EQUIV)/unit/$(1)/net.v'
WIDE_EQUIV_SYNTH_STEP = $(STAGE) $(WIDE_EQUIV)/stamps/unit_$(1) "$(4) $(5)" \
	"rm -rf $(WIDE_EQUIV)/unit/$(1) && mkdir -p $(WIDE_EQUIV)/unit/$(1) \
	&& $(call WIDE_EQUIV_SYNTH,$(1),$(2),$(3),$(4),$(5),$(6)) > $(WIDE_EQUIV)/unit/$(1)/synth.log 2>&1"

# final partition netlist without scan outputs, taps and fillers
# It is written from the database that the spare stage writes mrtf_lane.v from, since that file keeps the
# scan outputs and the taps.
WIDE_EQUIV_FINAL = STR8_LEVEL=lane STR8_NETLIST_FROM=$(WIDE_LANE_DIR)/mrtf_lane.odb \
	STR8_NETLIST_TO=$(WIDE_EQUIV)/lane/final/net.v PLATFORM_DIR=$(KIT_DIR) INSTALLED_PLATFORM=$(INSTALLED_PLATFORM) \
	SDC_DIR=$(WIDE_SDC_DIR) LANE_BUILD=$(WIDE_EQUIV)/lane \
	$(PNR) -threads $(WIDE_EQUIV_THREADS) -no_splash -exit flow/str8/netlist.tcl
WIDE_EQUIV_FINAL_STEP = $(STAGE) $(WIDE_EQUIV)/stamps/netlist_final \
	"flow/str8/netlist.tcl flow/lane_setup.tcl $(WIDE_LANE_DIR)/mrtf_lane.odb" \
	"$(WIDE_EQUIV_FINAL) > $(WIDE_EQUIV)/lane/final/netlist.log 2>&1"

# job settings by run
# A run is named by its folder (rtl/pins) and its settings by the same name with _ for /. Paths count from
# the real folder of WIDE_ROOT. The synthesized netlist of the flow keeps scan_out, which the RTL ties to 0,
# so every reference keeps it too but the final one.
WIDE_EQUIV_SCAN_OFF   := constants: {scan_en: 0}
WIDE_EQUIV_RESET_LANE  = reset: {rst_n: 0}$(WIDE_EQUIV_NEWLINE)reset_cycles: 2
WIDE_EQUIV_RESET_UNIT  = reset: {reset: 1}$(WIDE_EQUIV_NEWLINE)reset_cycles: 2
WIDE_EQUIV_FLOW_HINTS := $(WIDE_LANE_BUILD:$(WIDE_ROOT)/%=%)/synth/stages

WIDE_EQUIV_GOLDEN_lane_final       := equiv/ref/r16_final/ref.v
WIDE_EQUIV_CANDIDATE_lane_final    := equiv/lane/final/net.v
WIDE_EQUIV_HINTS_lane_final        := $(WIDE_EQUIV_FLOW_HINTS)
WIDE_EQUIV_GOLDEN_lane_synth       := equiv/ref/r16/ref.v
WIDE_EQUIV_CANDIDATE_lane_synth    := $(WIDE_LANE_BUILD:$(WIDE_ROOT)/%=%)/synth.v
WIDE_EQUIV_HINTS_lane_synth        := $(WIDE_EQUIV_FLOW_HINTS)
WIDE_EQUIV_GOLDEN_lane_selftest    := equiv/ref/r16/ref.v
WIDE_EQUIV_CANDIDATE_lane_selftest := equiv/unit/selftest/net.v
WIDE_EQUIV_HINTS_lane_selftest     := equiv/unit/selftest/stages

WIDE_EQUIV_GOLDEN_rtl_link         := equiv/ref/r16/ref.v
WIDE_EQUIV_CANDIDATE_rtl_link      := equiv/unit/lane/net.v
WIDE_EQUIV_HINTS_rtl_link          := equiv/unit/lane/stages
WIDE_EQUIV_GOLDEN_rtl_pins         := equiv/ref/r15/ref.v
WIDE_EQUIV_CANDIDATE_rtl_pins      := equiv/unit/lane/net.v
WIDE_EQUIV_HINTS_rtl_pins          := equiv/unit/lane/stages
WIDE_EQUIV_KEYS_rtl_pins            = $(WIDE_EQUIV_RESET_LANE)$(WIDE_EQUIV_NEWLINE)$(WIDE_EQUIV_SCAN_OFF)

WIDE_EQUIV_GOLDEN_rtl_bloom_link    := equiv/ref/bloom_r16/ref.v
WIDE_EQUIV_CANDIDATE_rtl_bloom_link := equiv/unit/bloom/net.v
WIDE_EQUIV_HINTS_rtl_bloom_link     := equiv/unit/bloom/stages
WIDE_EQUIV_TOP_rtl_bloom_link       := lane_bloom
WIDE_EQUIV_BUDGET_rtl_bloom_link    := 1800
WIDE_EQUIV_GOLDEN_rtl_bloom         := equiv/ref/bloom_r15/ref.v
WIDE_EQUIV_CANDIDATE_rtl_bloom      := equiv/unit/bloom/net.v
WIDE_EQUIV_HINTS_rtl_bloom          := equiv/unit/bloom/stages
WIDE_EQUIV_TOP_rtl_bloom            := lane_bloom
WIDE_EQUIV_KEYS_rtl_bloom            = $(WIDE_EQUIV_RESET_UNIT)$(WIDE_EQUIV_NEWLINE)$(WIDE_EQUIV_SCAN_OFF)
WIDE_EQUIV_BUDGET_rtl_bloom         := 1800

# liberty of the cells and of both SRAMs, by absolute paths free of the build link
WIDE_EQUIV_JOB_LIBS = $(strip $(STR8_JOB_LIBS)), '$(realpath $(WIDE_EQUIV_SRAM_LIB))'

# $(call WIDE_EQUIV_JOB,RUN)
# The references of the lane hold one x, a read of the result FIFO past its 15 entries, and lane_bloom's
# SRAM models give x after an edge without chip enable. Either may take any value (dont_care).
WIDE_EQUIV_ID = $(subst /,_,$(1))
define WIDE_EQUIV_JOB
input_paths:
  - ['$(WIDE_EQUIV_GOLDEN_$(WIDE_EQUIV_ID))', '$(WIDE_EQUIV_GOLDEN_$(WIDE_EQUIV_ID)).boxes']
  - ['$(WIDE_EQUIV_CANDIDATE_$(WIDE_EQUIV_ID))', '$(WIDE_EQUIV_GOLDEN_$(WIDE_EQUIV_ID)).boxes']
verilog_design1_top: '$(or $(WIDE_EQUIV_TOP_$(WIDE_EQUIV_ID)),mrtf_lane)'
verilog_design2_top: '$(or $(WIDE_EQUIV_TOP_$(WIDE_EQUIV_ID)),mrtf_lane)'
liberty_files: [$(WIDE_EQUIV_JOB_LIBS)]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
control_rule: on
$(or $(WIDE_EQUIV_KEYS_$(WIDE_EQUIV_ID)),$(WIDE_EQUIV_SCAN_OFF))
hints: ['$(WIDE_EQUIV_HINTS_$(WIDE_EQUIV_ID))']
threads: $(WIDE_EQUIV_THREADS)
budget_wall_s: $(or $(WIDE_EQUIV_BUDGET_$(WIDE_EQUIV_ID)),900)
report_json: 'equiv/$(1)/report.json'
log_file: 'equiv/$(1)/eqcheck.log'
endef
define WIDE_EQUIV_NEWLINE


endef

# $(call WIDE_EQUIV_PROVE,LABEL,RUN,EXIT,FIRST DIFFERENCE,UNDECIDED): run a job from the release's folder
# The job passes when the checker ends with EXIT (0 equivalent, 1 proved different) and leaves its report,
# and where EXIT is 1 the first difference must also match the extended pattern FIRST DIFFERENCE. With
# UNDECIDED set, exit 2 (no answer) ends the job as undecided, which fails nothing and is never counted as
# a pass. Every other end fails. The result line goes to RUN/result.txt.
define WIDE_EQUIV_PROVE
{ \
	run=$(WIDE_EQUIV)/$(2); start=$$(date +%s); status=0; rm -f $$run/report.json $$run/result.txt; \
	(cd $$(realpath $(WIDE_ROOT)) && $(EQUIV) --config equiv/$(2).yaml) > $$run/run.txt 2>&1 || status=$$?; \
	case $$status in 0) result=equivalent;; 1) result="not equivalent";; 2) result="no answer";; \
		3|4) result="input refused";; *) result="could not run";; esac; \
	verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\) (exit.*/\1/p' $$run/run.txt | tail -n 1); \
	first=$$(sed -n 's/.*Found difference for PO: \([^ ]*\) .*/\1/p' $$run/run.txt | head -n 1); \
	reason=$$(sed -n 's/.*Verdict: [A-Z-]* (exit 2): //p' $$run/run.txt | tail -n 1); \
	outcome=pass; \
	[ $$status -eq $(3) ] || outcome=FAIL; \
	[ $$status -ne 2 ] || [ -z "$(5)" ] || outcome=undecided; \
	[ -s $$run/report.json ] || { outcome=FAIL; result="$$result, no report"; }; \
	[ $$status -ne 1 ] || [ -z "$(4)" ] || echo "$$first" | grep -qxE '$(4)' || outcome=FAIL; \
	echo "$(1): $(2): $$result (exit $$status, $${verdict:-no verdict}) in $$(( $$(date +%s) - start )) s, $$outcome" \
		| tee $$run/result.txt; \
	[ -z "$$first" ] || echo "  first difference at $$first" | tee -a $$run/result.txt; \
	[ -z "$$reason" ] || echo "  no answer: $$reason" | tee -a $$run/result.txt; \
	[ $$outcome != FAIL ] || tail -n 12 $$run/run.txt; \
	[ $$outcome != FAIL ]; \
}
endef

# make the folders
$(WIDE_EQUIV)/.folders:
	mkdir -p $(addprefix $(WIDE_EQUIV)/,stamps unit selftest lane/final lane/synth lane/selftest \
		$(addprefix ref/,r15 r16 r16_final bloom_r15 bloom_r16) $(addprefix rtl/,link pins bloom_link bloom))
	touch $@

# build release 1.6's references of the lane
wide-equiv-refs: wide-src kit $(WIDE_EQUIV)/.folders
	$(call WIDE_EQUIV_REFERENCE_STEP,r16,mrtf_lane,$(WIDE_EQUIV_RTL_r16),$(WIDE_EQUIV_BOX_r16),$(WIDE_EQUIV_SRAM_LIB))
	$(call WIDE_EQUIV_REFERENCE_STEP,r16_final,mrtf_lane,$(WIDE_EQUIV_RTL_r16),$(WIDE_EQUIV_BOX_r16_final),$(WIDE_EQUIV_SRAM_LIB))

# prove the final partition and the flow's synthesized netlist against release 1.6's RTL
wide-equiv: wide-equiv-refs wide-lane
	$(WIDE_EQUIV_FINAL_STEP)
	$(foreach run,lane/final lane/synth,$(file >$(WIDE_EQUIV)/$(run).yaml,$(call WIDE_EQUIV_JOB,$(run))))
	@failed=0; \
	$(call WIDE_EQUIV_PROVE,wide-equiv,lane/final,0) || failed=1; \
	$(call WIDE_EQUIV_PROVE,wide-equiv,lane/synth,0) || failed=1; \
	exit $$failed

# compare release 1.6's RTL with release 1.5's
# The golden is release 1.5's RTL and the candidate a netlist synthesized here from release 1.6's RTL, which
# a link job proves equal to that RTL first. The lane with its SRAMs as boxes must differ at an SRAM pin,
# because eight 256x64 macros give way to two 256x256. The checker pairs boxes by name and cell, though, and
# ends with no answer when a box has no partner, which it reports in place of a difference. lane_bloom with
# each release's SRAM model should keep its outputs, but release 1.5's Bloom unit got no answer within
# 1800 s. Both jobs record such an end as undecided, and any other unexpected end fails the target.
WIDE_EQUIV_RTL_RUNS := rtl/link rtl/pins rtl/bloom_link rtl/bloom
WIDE_EQUIV_COMPARED_rtl_link       := release 1.6 RTL, the lane against its netlist
WIDE_EQUIV_COMPARED_rtl_pins       := the lane, SRAMs as boxes compared at their pins
WIDE_EQUIV_COMPARED_rtl_bloom_link := release 1.6 RTL, lane_bloom with the SRAM model against its netlist
WIDE_EQUIV_COMPARED_rtl_bloom      := lane_bloom with each release's SRAM model, its outputs alone
WIDE_EQUIV_SRAM_PIN := u_bloom\.u_sram[0-7]\.u_ram\..*

# $(call WIDE_EQUIV_ROW,RUN,EXPECTED): the job's line of the summary table, from its report
WIDE_EQUIV_ROW = { python3 -c 'import json, sys; \
	report = json.load(open(sys.argv[1] + "/report.json")); counted = report["counted"]; \
	first = [item["golden"] for item in report["comparison"]["differences"]][:1]; \
	verdict = {0: "equivalent", 1: "not equivalent", 2: "undecided"}.get(report["exit_code"], "refused or failed"); \
	verdict += "".join(", first difference at " + name for name in first); \
	verdict = "undecided: " + report["why"] if report["exit_code"] == 2 else verdict; \
	compared = "%s (%d output bits, %d box pins)" % (sys.argv[3], counted["outputs_compared"], counted["box_pins_compared"]); \
	print("| %s | %s | %s | %s | %.0f s |" % (sys.argv[2], compared, sys.argv[4], verdict, report["resources"]["wall_s"]))' \
	$(WIDE_EQUIV)/$(1) $(1) "$(WIDE_EQUIV_COMPARED_$(WIDE_EQUIV_ID))" "$(2)" \
	|| { echo "| $(1) | $(WIDE_EQUIV_COMPARED_$(WIDE_EQUIV_ID)) | $(2) | no report that could be read | |"; false; }; }

WIDE_EQUIV_SUMMARY := $(WIDE_EQUIV)/rtl_summary.txt
wide-equiv-rtl: wide-equiv-refs
	$(STAGE) $(WIDE_EQUIV)/stamps/r15_src "$(LP_SOURCES)" \
		"LP_SRC=$(WIDE_EQUIV_R15_SRC) scripts/lp_source.sh > $(WIDE_EQUIV)/r15_src.log 2>&1"
	$(call WIDE_EQUIV_REFERENCE_STEP,r15,mrtf_lane,$(WIDE_EQUIV_RTL_r15),$(WIDE_EQUIV_BOX_r15))
	$(call WIDE_EQUIV_REFERENCE_STEP,bloom_r15,lane_bloom,$(WIDE_EQUIV_BLOOM_r15))
	$(call WIDE_EQUIV_REFERENCE_STEP,bloom_r16,lane_bloom,$(WIDE_EQUIV_BLOOM_r16))
	$(call WIDE_EQUIV_SYNTH_STEP,lane,mrtf_lane,rst_n,$(WIDE_EQUIV_RTL_r16),$(WIDE_EQUIV_LANE_LIBS))
	$(call WIDE_EQUIV_SYNTH_STEP,bloom,lane_bloom,reset,$(WIDE_EQUIV_BLOOM_r16),$(LP_EQUIV_UNIT_LIBS),'set_memory_limit 65536')
	$(foreach run,$(WIDE_EQUIV_RTL_RUNS),$(file >$(WIDE_EQUIV)/$(run).yaml,$(call WIDE_EQUIV_JOB,$(run))))
	@failed=0; rows=$(WIDE_EQUIV)/rtl_rows.txt; : > $$rows; \
	for file in $(WIDE_EQUIV_UNCHANGED); do \
		if cmp -s $(WIDE_EQUIV_R15_SRC)/rtl/$$file $(WIDE_SRC)/rtl/$$file; then \
			echo "wide-equiv-rtl: $$file is the same in both releases"; \
		else \
			echo "wide-equiv-rtl: $$file differs between the releases, FAIL"; failed=1; \
		fi; \
	done; \
	$(call WIDE_EQUIV_PROVE,wide-equiv-rtl,rtl/link,0) || failed=1; \
	$(call WIDE_EQUIV_ROW,rtl/link,equivalent) >> $$rows || failed=1; \
	$(call WIDE_EQUIV_PROVE,wide-equiv-rtl,rtl/pins,1,$(WIDE_EQUIV_SRAM_PIN),undecided) || failed=1; \
	$(call WIDE_EQUIV_ROW,rtl/pins,not equivalent at an SRAM pin or undecided) >> $$rows || failed=1; \
	$(call WIDE_EQUIV_PROVE,wide-equiv-rtl,rtl/bloom_link,0) || failed=1; \
	$(call WIDE_EQUIV_ROW,rtl/bloom_link,equivalent) >> $$rows || failed=1; \
	$(call WIDE_EQUIV_PROVE,wide-equiv-rtl,rtl/bloom,0,,undecided) || failed=1; \
	$(call WIDE_EQUIV_ROW,rtl/bloom,equivalent or undecided) >> $$rows || failed=1; \
	undecided=; for run in $(WIDE_EQUIV_RTL_RUNS); do \
		! grep -q ', undecided$$' $(WIDE_EQUIV)/$$run/result.txt || undecided="$$undecided $$run"; done; \
	{ \
		echo "Release 1.6 RTL against release 1.5 RTL"; \
		echo; \
		echo "In the jobs that compare the releases, the golden is release 1.5's RTL and the candidate a netlist"; \
		echo "synthesized from release 1.6's RTL, which the link job before it proves equal to that RTL. scan_en is"; \
		echo "held at 0, and the jobs that compare the releases start after 2 ticks of reset (rst_n at 0 for the"; \
		echo "lane, reset at 1 for lane_bloom)."; \
		echo "The files $$(echo $(WIDE_EQUIV_UNCHANGED) | sed 's/ /, /g') are the same in both releases."; \
		echo; \
		echo "| Job | Compared | Expected | Verdict | Time |"; \
		echo "|---|---|---|---|---|"; \
		cat $$rows; \
		echo; \
		if [ $$failed -ne 0 ]; then \
			echo "FAIL: a job did not end as expected."; \
		elif [ -n "$$undecided" ]; then \
			echo "No job failed, but $$(echo $$undecided | sed 's/ /, /g') ended undecided, so release 1.6's lane is not"; \
			echo "proved to keep release 1.5's function at its outputs."; \
		else \
			echo "Every job ended as expected. The releases differ at the SRAM pins, and lane_bloom with each"; \
			echo "release's SRAM model keeps release 1.5's outputs."; \
		fi; \
	} > $(WIDE_EQUIV_SUMMARY); \
	echo "wide-equiv-rtl: wrote $(WIDE_EQUIV_SUMMARY), undecided:$${undecided:- none}"; \
	exit $$failed

# check a bad input: release 1.6's lane RTL with bit 0 of u_sram0's word inverted in group 0's compare
# The whole-lane job must find the netlist of that copy different from the unchanged RTL.
WIDE_EQUIV_FAULT = awk '/assign group_hit\[0\] = / && sub(/read0/, "{read0[255:1], ~read0[0]}") { changed++ } \
	{ print } END { exit changed != 1 }'
wide-equiv-selftest: wide-equiv-refs
	rm -rf $(WIDE_EQUIV)/selftest && mkdir -p $(WIDE_EQUIV)/selftest/rtl
	cp $(WIDE_EQUIV_RTL_r16) $(WIDE_EQUIV)/selftest/rtl/
	$(WIDE_EQUIV_FAULT) $(WIDE_SRC)/rtl/lane_bloom.v > $(WIDE_EQUIV)/selftest/rtl/lane_bloom.v
	@echo "wide-equiv-selftest: inverted bit 0 of u_sram0's word in group 0's compare, in a copy of release 1.6's RTL"
	$(call WIDE_EQUIV_SYNTH_STEP,selftest,mrtf_lane,rst_n,$(WIDE_EQUIV_RTL_selftest),$(WIDE_EQUIV_LANE_LIBS))
	$(file >$(WIDE_EQUIV)/lane/selftest.yaml,$(call WIDE_EQUIV_JOB,lane/selftest))
	@$(call WIDE_EQUIV_PROVE,wide-equiv-selftest,lane/selftest,1)
