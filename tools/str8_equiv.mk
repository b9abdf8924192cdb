# Release 1.2 equivalence
# Included at the end of mk/str8.mk, whose folders, patched sources and stage runner it uses.

STR8_EQUIV   := $(STR8_ROOT)/equiv
STR8_LIB_DIR := $(KIT_DIR)/lib/NLDM

.PHONY: str8-equiv str8-equiv-selftest str8-equiv-refs

# references from the patched RTL
# The lanes are hardened apart, so the top's reference keeps them as black boxes with their RTL's ports.
STR8_REFERENCE_lane = $(SYNTH) ref --threads 4 --top mrtf_lane --lib $(STR8_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	--lib $(STR8_LIB_DIR)/fakeram_256x64.lib --remove-port scan_out \
	--findings $(STR8_EQUIV)/lane/ref/findings.txt -o $(STR8_EQUIV)/lane/ref/ref.v $(STR8_LANE_RTL)
STR8_REFERENCE_top = $(SYNTH) ref --threads 4 --top mrtf_top --lib $(STR8_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	--lib $(STR8_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz --lib $(STR8_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	--blackbox mrtf_lane --remove-port scan_out \
	--findings $(STR8_EQUIV)/top/ref/findings.txt -o $(STR8_EQUIV)/top/ref/ref.v $(STR8_TOP_RTL)

# netlists without scan outputs, taps and fillers: $(call STR8_NETLIST,LEVEL,NAME)
# eco is the level's ECO database, synth the synthesized patched RTL and base release 1.1's final database.
STR8_FROM_lane_eco   = $(STR8_LANE_DIR)/mrtf_lane.odb
STR8_FROM_lane_synth = $(STR8_REF_LANE)/synth.v
STR8_FROM_lane_base  = $(STR8_LANE_FROM)
STR8_FROM_top_eco    = $(STR8_TOP_DIR)/mrtf_top.odb
STR8_FROM_top_synth  = $(STR8_REF_TOP)/synth.v
STR8_FROM_top_base   = $(STR8_TOP_FROM)
STR8_NETLIST_ENV = PLATFORM_DIR=$(KIT_DIR) INSTALLED_PLATFORM=$(INSTALLED_PLATFORM) SDC_DIR=$(STR8_SDC_DIR) \
	LANE_BUILD=$(STR8_EQUIV)/lane TOP_BUILD_DIR=$(STR8_TOP_DIR)
STR8_NETLIST = STR8_LEVEL=$(1) STR8_NETLIST_FROM=$(STR8_FROM_$(1)_$(2)) STR8_NETLIST_TO=$(STR8_EQUIV)/$(1)/$(2)/net.v \
	$(STR8_NETLIST_ENV) $(PNR) -threads $(LAYOUT_THREADS) -no_splash -exit flow/str8/netlist.tcl

# job settings by level
# The top has two clocks (clk and scan_clk), so its control rule is off and glitches and crossings go
# unchecked there. scan_en and scan_mode are held at 0, their functional values.
STR8_MODULE_lane    := mrtf_lane
STR8_MODULE_top     := mrtf_top
STR8_CLOCKS_lane    := ['clk']
STR8_CLOCKS_top     := ['clk', 'scan_clk']
STR8_CONTROL_lane   := on
STR8_CONTROL_top    := off
STR8_CONSTANTS_lane := {scan_en: 0}
STR8_CONSTANTS_top  := {scan_en: 0, scan_mode: 0}
STR8_HINTS_lane     := $(STR8_REF_LANE:$(STR8_ROOT)/%=%)/synth/stages
STR8_HINTS_top      := $(STR8_REF_TOP:$(STR8_ROOT)/%=%)/synth/stages

# libraries by absolute path free of the build link
STR8_JOB_LIB_DIR = $(realpath $(STR8_LIB_DIR))
STR8_JOB_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
	AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,'$(STR8_JOB_LIB_DIR)/asap7sc7p5t_$(group).lib.gz',)) \
	'$(STR8_JOB_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib', '$(STR8_JOB_LIB_DIR)/fakeram_256x64.lib'

# $(call STR8_JOB,LEVEL,NAME), with paths from the real folder of STR8_ROOT
# Each reference holds one x, which may take any value (dont_care): the lane's is a read of the result FIFO
# past its 15 entries, the top's the default of a select in the block counter of u_pstat.
define STR8_JOB
input_paths:
  - ['equiv/$(1)/ref/ref.v', 'equiv/$(1)/ref/ref.v.boxes']
  - ['equiv/$(1)/$(2)/net.v', 'equiv/$(1)/ref/ref.v.boxes']
verilog_design1_top: '$(STR8_MODULE_$(1))'
verilog_design2_top: '$(STR8_MODULE_$(1))'
liberty_files: [$(strip $(STR8_JOB_LIBS))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(STR8_CLOCKS_$(1))
control_rule: $(STR8_CONTROL_$(1))
constants: $(STR8_CONSTANTS_$(1))
hints: ['$(STR8_HINTS_$(1))']
threads: 4
budget_wall_s: 900
report_json: 'equiv/$(1)/$(2)/report.json'
log_file: 'equiv/$(1)/$(2)/eqcheck.log'
endef

# $(call STR8_PROVE,LABEL,LEVEL,NAME,EXIT): run a job and print its result line
# A job passes only when eqcheck ends with EXIT (0 equivalent, 1 proved different). Any other exit fails in
# both targets, because 2 is no answer and 3 to 5 a refused input or a tool that could not run.
define STR8_PROVE
{ \
	run=$(STR8_EQUIV)/$(2)/$(3); start=$$(date +%s); status=0; \
	(cd $$(realpath $(STR8_ROOT)) && $(EQUIV) --config equiv/$(2)/$(3).yaml) > $$run/run.txt 2>&1 || status=$$?; \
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

# folders, references and netlists
# Each is redone only when its inputs change.
STR8_NETLIST_INPUTS_lane = flow/str8/netlist.tcl flow/lane_setup.tcl
STR8_NETLIST_INPUTS_top  = flow/str8/netlist.tcl flow/top/settings.tcl $(STR8_TOP_DIR)/views/mrtf_lane.lef
# $(call STR8_NETLIST_STEP,LEVEL,NAME)
STR8_NETLIST_STEP = $(STAGE) $(STR8_EQUIV)/stamps/$(1)_$(2) "$(STR8_NETLIST_INPUTS_$(1)) $(STR8_FROM_$(1)_$(2))" \
	"$(call STR8_NETLIST,$(1),$(2)) > $(STR8_EQUIV)/$(1)/$(2)/netlist.log 2>&1"

$(STR8_EQUIV)/.folders:
	mkdir -p $(foreach level,lane top,$(addprefix $(STR8_EQUIV)/$(level)/,ref eco synth base))
	touch $@

str8-equiv-refs: str8-src kit $(STR8_EQUIV)/.folders
	$(STAGE) $(STR8_EQUIV)/stamps/lane_ref "$(STR8_LANE_RTL)" "$(STR8_REFERENCE_lane) > $(STR8_EQUIV)/lane/ref/ref.log 2>&1"
	$(STAGE) $(STR8_EQUIV)/stamps/top_ref "$(STR8_TOP_RTL)" "$(STR8_REFERENCE_top) > $(STR8_EQUIV)/top/ref/ref.log 2>&1"

# proofs of the ECO and of the synthesized patched RTL
str8-equiv: str8-equiv-refs str8-ref str8-lane-eco str8-top-eco
	$(call STR8_NETLIST_STEP,lane,eco)
	$(call STR8_NETLIST_STEP,lane,synth)
	$(call STR8_NETLIST_STEP,top,eco)
	$(call STR8_NETLIST_STEP,top,synth)
	$(foreach level,lane top,$(foreach name,eco synth,$(file >$(STR8_EQUIV)/$(level)/$(name).yaml,$(call STR8_JOB,$(level),$(name)))))
	@failed=0; \
	$(call STR8_PROVE,str8-equiv,lane,eco,0) || failed=1; \
	$(call STR8_PROVE,str8-equiv,lane,synth,0) || failed=1; \
	$(call STR8_PROVE,str8-equiv,top,eco,0) || failed=1; \
	$(call STR8_PROVE,str8-equiv,top,synth,0) || failed=1; \
	exit $$failed

# the check on a bad input: release 1.1's final netlists must be proved different from the patched RTL
str8-equiv-selftest: str8-equiv-refs str8-ref str8-base
	$(call STR8_NETLIST_STEP,lane,base)
	$(call STR8_NETLIST_STEP,top,base)
	$(foreach level,lane top,$(file >$(STR8_EQUIV)/$(level)/base.yaml,$(call STR8_JOB,$(level),base)))
	@failed=0; \
	$(call STR8_PROVE,str8-equiv-selftest,lane,base,1) || failed=1; \
	$(call STR8_PROVE,str8-equiv-selftest,top,base,1) || failed=1; \
	exit $$failed
