# Release 1.5 equivalence

LP_EQUIV := $(LP_ROOT)/equiv

.PHONY: lp-equiv lp-equiv-refs lp-equiv-rtl lp-equiv-selftest

# lane RTL of both releases
# The list is mk/grade.mk's for GRADE=lp, taken by file name, so that it holds under any grade.
LP_EQUIV_LANE_FILES = $(filter-out sram_clock_gate.v,$(notdir $(LANE_RTL)))
LP_EQUIV_RTL_r15    = $(addprefix $(LP_SRC)/rtl/,$(LP_EQUIV_LANE_FILES) sram_clock_gate.v)
LP_EQUIV_RTL_r14    = $(addprefix $(KEYBITS_SRC)/rtl/,$(LP_EQUIV_LANE_FILES))

# units that the patch changes
# lane_align and lane_result get clock gates in place of enables, lane_bloom the gated SRAMs. The other
# units are compared by file, and the lane's wiring not at all. Release 1.5's netlists are built from the
# tops named here.
LP_EQUIV_UNIT_RTL_align_r14  = $(addprefix $(KEYBITS_SRC)/rtl/,lane_align.v clock_gate.v)
LP_EQUIV_UNIT_RTL_align_r15  = $(addprefix $(LP_SRC)/rtl/,lane_align.v clock_gate.v)
LP_EQUIV_UNIT_RTL_result_r14 = $(KEYBITS_SRC)/rtl/lane_result.v
LP_EQUIV_UNIT_RTL_result_r15 = $(LP_EQUIV)/unit/lane_result_functional.v \
	$(addprefix $(LP_SRC)/rtl/,lane_result.v clock_gate.v)
LP_EQUIV_UNIT_RTL_bloom_r14  = $(addprefix $(KEYBITS_SRC)/rtl/,lane_bloom.v bloom_sram.v clock_gate.v) \
	$(KEYBITS_SRC)/sim/fakeram_256x64.v
LP_EQUIV_UNIT_RTL_bloom_r15  = $(addprefix $(LP_SRC)/rtl/,lane_bloom.v bloom_sram.v clock_gate.v sram_clock_gate.v) \
	$(LP_SRC)/sim/fakeram_256x64.v
LP_EQUIV_UNIT_TOP_align      = lane_align
LP_EQUIV_UNIT_TOP_result     = lane_result_functional
LP_EQUIV_UNIT_TOP_bloom      = lane_bloom
LP_EQUIV_UNCHANGED = lane_config.v lane_ingress.v lane_keys.v key_normalize.v lane_hash.v lane_minmax.v \
	skid_buffer.v clock_gate.v

# lane_result with scan_en at 0
# Release 1.5 adds the input scan_en to lane_result, and the checker refuses a port that one side lacks, so
# the unit is compared through this wrapper, which holds scan_en at its functional value.
define LP_EQUIV_RESULT_WRAPPER
// lane_result with scan_en at 0

module lane_result_functional (
    input  wire        clk,
    input  wire        reset,
    input  wire        port_reset,
    input  wire        in_valid,
    input  wire        in_filter_valid,
    input  wire        in_range_ok,
    input  wire        in_hit,
    input  wire [15:0] in_offset,
    output wire        res_valid,
    output wire        res_pass,
    output wire [15:0] res_offset,
    input  wire        res_ready,
    output wire        credit_return
);

    lane_result u_result (.scan_en(1'b0), .*);

endmodule
endef

# references: $(call LP_EQUIV_REFERENCE,NAME,TOP,FILES,OPTIONS)
# lane_bloom's take the SRAM's simulation model in place of its Liberty box.
LP_EQUIV_REFERENCE = $(SYNTH) ref --threads 4 --top $(2) --lib $(STR8_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(4) \
	--findings $(LP_EQUIV)/ref/$(1)/findings.txt -o $(LP_EQUIV)/ref/$(1)/ref.v $(3)
LP_EQUIV_LANE_OPTIONS = --lib $(STR8_LIB_DIR)/fakeram_256x64.lib --remove-port scan_out
LP_EQUIV_REFERENCE_STEP = $(STAGE) $(LP_EQUIV)/stamps/ref_$(1) "$(3)" \
	"$(call LP_EQUIV_REFERENCE,$(1),$(2),$(3),$(4)) > $(LP_EQUIV)/ref/$(1)/ref.log 2>&1"

# netlists of the lane without scan outputs, taps and fillers
# final is release 1.5's partition with its spare islands, synth release 1.5's synthesized RTL.
LP_EQUIV_FROM_final = $(LP_LANE_DIR)/mrtf_lane.odb
LP_EQUIV_FROM_synth = $(LP_LANE_BUILD)/synth.v
LP_EQUIV_NETLIST = STR8_LEVEL=lane STR8_NETLIST_FROM=$(LP_EQUIV_FROM_$(1)) STR8_NETLIST_TO=$(LP_EQUIV)/lane/$(1)/net.v \
	PLATFORM_DIR=$(KIT_DIR) INSTALLED_PLATFORM=$(INSTALLED_PLATFORM) SDC_DIR=$(STR8_SDC_DIR) LANE_BUILD=$(LP_EQUIV)/lane \
	$(PNR) -threads $(LAYOUT_THREADS) -no_splash -exit flow/str8/netlist.tcl
LP_EQUIV_NETLIST_STEP = $(STAGE) $(LP_EQUIV)/stamps/netlist_$(1) \
	"flow/str8/netlist.tcl flow/lane_setup.tcl $(LP_EQUIV_FROM_$(1))" \
	"$(call LP_EQUIV_NETLIST,$(1)) > $(LP_EQUIV)/lane/$(1)/netlist.log 2>&1"

# netlists of release 1.5's units: $(call LP_EQUIV_UNIT_NETLIST,NAME)
# The SRAM model has 16384 bits, four times the default memory limit, and is built from registers. The
# period only steers the mapping, since the netlist serves the proofs alone.
LP_EQUIV_UNIT_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
	AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(STR8_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
	$(STR8_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
LP_EQUIV_UNIT_NETLIST = $(SYNTH) --run-record $(LP_EQUIV)/unit/$(1)/run.json -e 'set_thread_count 4' \
	'read_liberty $(LP_EQUIV_UNIT_LIBS)' 'set_memory_limit 16384' 'set_register_policy keep' 'set_keep_registers' \
	'set_design_rules -same_polarity' 'set_reset_inputs reset' \
	'read_rtl -top $(LP_EQUIV_UNIT_TOP_$(1)) $(LP_EQUIV_UNIT_RTL_$(1)_r15)' \
	'link_design $(LP_EQUIV_UNIT_TOP_$(1))' 'synthesize -effort low -period 1000 -stages $(LP_EQUIV)/unit/$(1)/stages' \
	'report_results' 'write_netlist -flat $(LP_EQUIV)/unit/$(1)/net.v'
LP_EQUIV_UNIT_STEP = $(STAGE) $(LP_EQUIV)/stamps/unit_$(1) "$(LP_EQUIV_UNIT_RTL_$(1)_r15)" \
	"rm -rf $(LP_EQUIV)/unit/$(1) && mkdir -p $(LP_EQUIV)/unit/$(1) \
	&& $(call LP_EQUIV_UNIT_NETLIST,$(1)) > $(LP_EQUIV)/unit/$(1)/synth.log 2>&1"

# job settings by run
# A run is named by its folder (rtl/pins), and its settings by the same name with _ for /. Golden and
# candidate count from LP_EQUIV, hints from LP_ROOT. Where a run has no setting of its own, it compares the
# lane with scan_en at 0 and no reset, within 900 s.
LP_EQUIV_SCAN_OFF   := constants: {scan_en: 0}
LP_EQUIV_RESET_LANE  = reset: {rst_n: 0}$(LP_EQUIV_NEWLINE)reset_cycles: 2
LP_EQUIV_RESET_UNIT  = reset: {reset: 1}$(LP_EQUIV_NEWLINE)reset_cycles: 2
LP_EQUIV_HINTS_LANE := $(LP_LANE_BUILD:$(LP_ROOT)/%=%)/synth/stages

LP_EQUIV_GOLDEN_lane_final       := ref/r15/ref.v
LP_EQUIV_CANDIDATE_lane_final    := lane/final/net.v
LP_EQUIV_GOLDEN_lane_synth       := ref/r15/ref.v
LP_EQUIV_CANDIDATE_lane_synth    := lane/synth/net.v
LP_EQUIV_GOLDEN_lane_selftest    := ref/r15/ref.v
LP_EQUIV_CANDIDATE_lane_selftest := lane/selftest/net.v

LP_EQUIV_GOLDEN_rtl_pins         := ref/r14/ref.v
LP_EQUIV_CANDIDATE_rtl_pins      := lane/synth/net.v
LP_EQUIV_KEYS_rtl_pins            = $(LP_EQUIV_RESET_LANE)$(LP_EQUIV_NEWLINE)$(LP_EQUIV_SCAN_OFF)

LP_EQUIV_GOLDEN_rtl_align_link    := ref/align_r15/ref.v
LP_EQUIV_GOLDEN_rtl_align         := ref/align_r14/ref.v
LP_EQUIV_CANDIDATE_rtl_align_link := unit/align/net.v
LP_EQUIV_CANDIDATE_rtl_align      := unit/align/net.v
LP_EQUIV_TOPS_rtl_align_link      := lane_align lane_align
LP_EQUIV_TOPS_rtl_align           := lane_align lane_align
LP_EQUIV_KEYS_rtl_align_link       = $(LP_EQUIV_RESET_UNIT)$(LP_EQUIV_NEWLINE)$(LP_EQUIV_SCAN_OFF)
LP_EQUIV_KEYS_rtl_align            = $(LP_EQUIV_RESET_UNIT)$(LP_EQUIV_NEWLINE)$(LP_EQUIV_SCAN_OFF)
LP_EQUIV_HINTS_rtl_align_link     := equiv/unit/align/stages
LP_EQUIV_HINTS_rtl_align          := equiv/unit/align/stages

LP_EQUIV_GOLDEN_rtl_result_link    := ref/result_r15/ref.v
LP_EQUIV_GOLDEN_rtl_result         := ref/result_r14/ref.v
LP_EQUIV_CANDIDATE_rtl_result_link := unit/result/net.v
LP_EQUIV_CANDIDATE_rtl_result      := unit/result/net.v
LP_EQUIV_TOPS_rtl_result_link      := lane_result_functional lane_result_functional
LP_EQUIV_TOPS_rtl_result           := lane_result lane_result_functional
LP_EQUIV_KEYS_rtl_result_link       = $(LP_EQUIV_RESET_UNIT)
LP_EQUIV_KEYS_rtl_result            = $(LP_EQUIV_RESET_UNIT)
LP_EQUIV_HINTS_rtl_result_link     := equiv/unit/result/stages
LP_EQUIV_HINTS_rtl_result          := equiv/unit/result/stages

LP_EQUIV_GOLDEN_rtl_bloom    := ref/bloom_r14/ref.v
LP_EQUIV_CANDIDATE_rtl_bloom := unit/bloom/net.v
LP_EQUIV_TOPS_rtl_bloom      := lane_bloom lane_bloom
LP_EQUIV_KEYS_rtl_bloom       = $(LP_EQUIV_RESET_UNIT)$(LP_EQUIV_NEWLINE)$(LP_EQUIV_SCAN_OFF)
LP_EQUIV_HINTS_rtl_bloom     := equiv/unit/bloom/stages
LP_EQUIV_BUDGET_rtl_bloom    := 1800

# $(call LP_EQUIV_JOB,RUN), with paths from the real folder of LP_ROOT
# The references of the lane and of lane_result hold one x, a read of the result FIFO past its 15 entries,
# which may take any value (dont_care).
LP_EQUIV_ID = $(subst /,_,$(1))
define LP_EQUIV_JOB
input_paths:
  - ['equiv/$(LP_EQUIV_GOLDEN_$(LP_EQUIV_ID))', 'equiv/$(LP_EQUIV_GOLDEN_$(LP_EQUIV_ID)).boxes']
  - ['equiv/$(LP_EQUIV_CANDIDATE_$(LP_EQUIV_ID))', 'equiv/$(LP_EQUIV_GOLDEN_$(LP_EQUIV_ID)).boxes']
verilog_design1_top: '$(firstword $(or $(LP_EQUIV_TOPS_$(LP_EQUIV_ID)),mrtf_lane))'
verilog_design2_top: '$(lastword $(or $(LP_EQUIV_TOPS_$(LP_EQUIV_ID)),mrtf_lane))'
liberty_files: [$(strip $(STR8_JOB_LIBS))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
control_rule: on
$(or $(LP_EQUIV_KEYS_$(LP_EQUIV_ID)),$(LP_EQUIV_SCAN_OFF))
hints: ['$(or $(LP_EQUIV_HINTS_$(LP_EQUIV_ID)),$(LP_EQUIV_HINTS_LANE))']
threads: 4
budget_wall_s: $(or $(LP_EQUIV_BUDGET_$(LP_EQUIV_ID)),900)
report_json: 'equiv/$(1)/report.json'
log_file: 'equiv/$(1)/eqcheck.log'
endef
define LP_EQUIV_NEWLINE


endef

# $(call LP_EQUIV_PROVE,LABEL,RUN,EXIT,FIRST DIFFERENCE): run a job from the release's folder
# A job passes only when the checker ends with EXIT (0 equivalent, 1 proved different, 2 no answer) and
# leaves its report; 3 to 5 are a refused input or a checker that could not run. Where EXIT is 1, the first
# difference must also match the extended pattern FIRST DIFFERENCE. The result line goes to RUN/result.txt.
define LP_EQUIV_PROVE
{ \
	run=$(LP_EQUIV)/$(2); start=$$(date +%s); status=0; rm -f $$run/report.json $$run/result.txt; \
	(cd $$(realpath $(LP_ROOT)) && $(EQUIV) --config equiv/$(2).yaml) > $$run/run.txt 2>&1 || status=$$?; \
	case $$status in 0) result=equivalent;; 1) result="not equivalent";; 2) result="no answer";; \
		3|4) result="input refused";; *) result="could not run";; esac; \
	verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\) (exit.*/\1/p' $$run/run.txt | tail -n 1); \
	first=$$(sed -n 's/.*Found difference for PO: \([^ ]*\) .*/\1/p' $$run/run.txt | head -n 1); \
	outcome=pass; \
	[ $$status -eq $(3) ] || outcome=FAIL; \
	[ -s $$run/report.json ] || { outcome=FAIL; result="$$result, no report"; }; \
	[ $$status -ne 1 ] || [ -z "$(4)" ] || echo "$$first" | grep -qxE '$(4)' || outcome=FAIL; \
	echo "$(1): $(2): $$result (exit $$status, $${verdict:-no verdict}) in $$(( $$(date +%s) - start )) s, $$outcome" \
		| tee $$run/result.txt; \
	[ -z "$$first" ] || echo "  first difference at $$first" | tee -a $$run/result.txt; \
	[ $$outcome = pass ] || tail -n 12 $$run/run.txt; \
	[ $$outcome = pass ]; \
}
endef

# make the folders, the wrapper and the references of both releases
$(LP_EQUIV)/.folders:
	mkdir -p $(addprefix $(LP_EQUIV)/,stamps unit lane/final lane/synth lane/selftest \
		$(addprefix ref/,r14 r15 align_r14 align_r15 result_r14 result_r15 bloom_r14) \
		$(addprefix rtl/,pins align align_link result result_link bloom))
	touch $@

lp-equiv-refs: lp-src keybits-src kit $(LP_EQUIV)/.folders
	$(file >$(LP_EQUIV)/unit/lane_result_functional.v,$(LP_EQUIV_RESULT_WRAPPER))
	$(call LP_EQUIV_REFERENCE_STEP,r15,mrtf_lane,$(LP_EQUIV_RTL_r15),$(LP_EQUIV_LANE_OPTIONS))
	$(call LP_EQUIV_REFERENCE_STEP,r14,mrtf_lane,$(LP_EQUIV_RTL_r14),$(LP_EQUIV_LANE_OPTIONS))
	$(call LP_EQUIV_REFERENCE_STEP,align_r14,lane_align,$(LP_EQUIV_UNIT_RTL_align_r14))
	$(call LP_EQUIV_REFERENCE_STEP,align_r15,lane_align,$(LP_EQUIV_UNIT_RTL_align_r15))
	$(call LP_EQUIV_REFERENCE_STEP,result_r14,lane_result,$(LP_EQUIV_UNIT_RTL_result_r14))
	$(call LP_EQUIV_REFERENCE_STEP,result_r15,lane_result_functional,$(LP_EQUIV_UNIT_RTL_result_r15))
	$(call LP_EQUIV_REFERENCE_STEP,bloom_r14,lane_bloom,$(LP_EQUIV_UNIT_RTL_bloom_r14))

# prove the final partition and the synthesized RTL against release 1.5's RTL
lp-equiv: lp-equiv-refs lp-lane
	$(call LP_EQUIV_NETLIST_STEP,final)
	$(call LP_EQUIV_NETLIST_STEP,synth)
	$(foreach run,lane/final lane/synth,$(file >$(LP_EQUIV)/$(run).yaml,$(call LP_EQUIV_JOB,$(run))))
	@failed=0; \
	$(call LP_EQUIV_PROVE,lp-equiv,lane/final,0) || failed=1; \
	$(call LP_EQUIV_PROVE,lp-equiv,lane/synth,0) || failed=1; \
	exit $$failed

# compare release 1.5's RTL with release 1.4's
# Each comparison takes release 1.4's RTL as golden and a netlist synthesized from release 1.5's RTL as
# candidate, which a link job proves equal to that RTL first. The lane with its SRAMs as boxes must differ
# at an SRAM pin, because each SRAM has a chip enable and a clock gate of its own. lane_align and
# lane_result must be equivalent. lane_bloom with the SRAM model found no relation between the registers
# within 1800 s, so no answer is its expected verdict. A difference there fails the target, and a proof
# means that the expectation is out of date.
LP_EQUIV_RTL_RUNS = lane/synth rtl/pins rtl/align_link rtl/align rtl/result_link rtl/result rtl/bloom
LP_EQUIV_COMPARED_lane_synth       := release 1.5 RTL, the lane against its synthesized netlist
LP_EQUIV_COMPARED_rtl_pins         := the lane, SRAMs as boxes compared at their pins
LP_EQUIV_COMPARED_rtl_align_link   := release 1.5 RTL, lane_align against its netlist
LP_EQUIV_COMPARED_rtl_align        := lane_align
LP_EQUIV_COMPARED_rtl_result_link  := release 1.5 RTL, lane_result (scan_en at 0) against its netlist
LP_EQUIV_COMPARED_rtl_result       := lane_result, scan_en at 0
LP_EQUIV_COMPARED_rtl_bloom        := lane_bloom with the SRAM model, its outputs alone
LP_EQUIV_SRAM_PIN := u_bloom\.u_sram[0-7]\.u_ram\..*

# $(call LP_EQUIV_ROW,RUN,EXPECTED): the job's line of the summary table, from its report
LP_EQUIV_ROW = { python3 -c 'import json, sys; \
	report = json.load(open(sys.argv[1] + "/report.json")); counted = report["counted"]; \
	first = [item["golden"] for item in report["comparison"]["differences"]][:1]; \
	verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(report["exit_code"], "refused or failed"); \
	verdict += "".join(", first difference at " + name for name in first); \
	why = report["why"] if report["why"].startswith("no answer") else "no answer: " + report["why"]; \
	verdict = why if report["exit_code"] == 2 else verdict; \
	compared = "%s (%d output bits, %d box pins)" % (sys.argv[3], counted["outputs_compared"], counted["box_pins_compared"]); \
	print("| %s | %s | %s | %s | %.0f s |" % (sys.argv[2], compared, sys.argv[4], verdict, report["resources"]["wall_s"]))' \
	$(LP_EQUIV)/$(1) $(1) "$(LP_EQUIV_COMPARED_$(LP_EQUIV_ID))" "$(2)" \
	|| { echo "| $(1) | $(LP_EQUIV_COMPARED_$(LP_EQUIV_ID)) | $(2) | no report that could be read | |"; false; }; }

LP_EQUIV_SUMMARY := $(LP_EQUIV)/rtl_summary.txt
lp-equiv-rtl: lp-equiv-refs
	$(LP_MAKE) lane-synth
	$(call LP_EQUIV_NETLIST_STEP,synth)
	$(call LP_EQUIV_UNIT_STEP,align)
	$(call LP_EQUIV_UNIT_STEP,result)
	$(call LP_EQUIV_UNIT_STEP,bloom)
	$(foreach run,$(LP_EQUIV_RTL_RUNS),$(file >$(LP_EQUIV)/$(run).yaml,$(call LP_EQUIV_JOB,$(run))))
	@failed=0; rows=$(LP_EQUIV)/rtl_rows.txt; : > $$rows; \
	for file in $(LP_EQUIV_UNCHANGED); do \
		if cmp -s $(KEYBITS_SRC)/rtl/$$file $(LP_SRC)/rtl/$$file; then \
			echo "lp-equiv-rtl: $$file is the same in both releases"; \
		else \
			echo "lp-equiv-rtl: $$file differs between the releases, FAIL"; failed=1; \
		fi; \
	done; \
	$(call LP_EQUIV_PROVE,lp-equiv-rtl,lane/synth,0) || failed=1; \
	$(call LP_EQUIV_ROW,lane/synth,equivalent) >> $$rows || failed=1; \
	$(call LP_EQUIV_PROVE,lp-equiv-rtl,rtl/pins,1,$(LP_EQUIV_SRAM_PIN)) || failed=1; \
	$(call LP_EQUIV_ROW,rtl/pins,not equivalent at an SRAM pin) >> $$rows || failed=1; \
	$(call LP_EQUIV_PROVE,lp-equiv-rtl,rtl/align_link,0) || failed=1; \
	$(call LP_EQUIV_ROW,rtl/align_link,equivalent) >> $$rows || failed=1; \
	$(call LP_EQUIV_PROVE,lp-equiv-rtl,rtl/align,0) || failed=1; \
	$(call LP_EQUIV_ROW,rtl/align,equivalent) >> $$rows || failed=1; \
	$(call LP_EQUIV_PROVE,lp-equiv-rtl,rtl/result_link,0) || failed=1; \
	$(call LP_EQUIV_ROW,rtl/result_link,equivalent) >> $$rows || failed=1; \
	$(call LP_EQUIV_PROVE,lp-equiv-rtl,rtl/result,0) || failed=1; \
	$(call LP_EQUIV_ROW,rtl/result,equivalent) >> $$rows || failed=1; \
	$(call LP_EQUIV_PROVE,lp-equiv-rtl,rtl/bloom,2) || failed=1; \
	$(call LP_EQUIV_ROW,rtl/bloom,no answer) >> $$rows || failed=1; \
	{ \
		echo "Release 1.5 RTL against release 1.4 RTL"; \
		echo; \
		echo "In the jobs that compare the releases, the golden is release 1.4's RTL and the candidate a netlist"; \
		echo "synthesized from release 1.5's RTL, which the link job before it proves equal to that RTL. scan_en is"; \
		echo "held at 0, and the jobs that compare the releases start after 2 ticks of reset (rst_n at 0 for the"; \
		echo "lane, reset at 1 for a unit)."; \
		echo "The units $$(echo $(LP_EQUIV_UNCHANGED:.v=) | sed 's/ /, /g') are the same file in both releases."; \
		echo "The lane's own wiring (mrtf_lane.v), whose only change takes scan_en to u_result, is not compared."; \
		echo; \
		echo "| Job | Compared | Expected | Verdict | Time |"; \
		echo "|---|---|---|---|---|"; \
		cat $$rows; \
		echo; \
		if [ $$failed -eq 0 ]; then \
			echo "Every job ended as expected. The releases differ at the SRAM pins, lane_align and lane_result keep"; \
			echo "release 1.4's function, and lane_bloom's outputs, and with them the lane's, are left undecided."; \
		else \
			echo "FAIL: a job did not end as expected."; \
		fi; \
	} > $(LP_EQUIV_SUMMARY); \
	echo "lp-equiv-rtl: wrote $(LP_EQUIV_SUMMARY)"; \
	exit $$failed

# check a bad input: release 1.5's final netlist with u_sram0's clock gate held open
# The copy must be found different at that SRAM's clock pin and nowhere before it.
LP_EQUIV_TIE_ENABLE = awk '/u_bloom\.u_sram0\.u_gate\.u_icg / { inside = 1 } \
	inside && sub(/\.ENA\([^)]*\)/, ".ENA(1\047b1)") { tied++; inside = 0 } \
	inside && /;/ { inside = 0 } { print } END { exit tied != 1 }'
lp-equiv-selftest: lp-equiv-refs lp-lane
	$(call LP_EQUIV_NETLIST_STEP,final)
	$(LP_EQUIV_TIE_ENABLE) $(LP_EQUIV)/lane/final/net.v > $(LP_EQUIV)/lane/selftest/net.v
	@echo "lp-equiv-selftest: tied the enable of u_sram0's clock gate high in a copy of the final netlist"
	$(file >$(LP_EQUIV)/lane/selftest.yaml,$(call LP_EQUIV_JOB,lane/selftest))
	@$(call LP_EQUIV_PROVE,lp-equiv-selftest,lane/selftest,1,u_bloom\.u_sram0\.u_ram\.clk)
