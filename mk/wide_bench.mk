# Release 1.6: the SRAM clock bench of the two wide macros and the faults of the change
# Included after tools/sim.mk and mk/wide.mk, whose SIM_CHECK, WIDE_ROOT and wide-src it uses.
# The netlist run takes the final partition by default. WIDE_NETLIST can name another netlist.

WIDE_BENCH_BUILD  := $(WIDE_ROOT)/clockbench
WIDE_FAULTS_BUILD := $(WIDE_ROOT)/faults
WIDE_NETLIST      ?= $(WIDE_ROOT)/spare/mrtf_lane/mrtf_lane.v
WIDE_BENCH         = $(SIM_CHECK) WIDE_SOURCE=$(WIDE_SRC) WIDE_BENCH_BUILD=$(WIDE_BENCH_BUILD) WIDE_NETLIST=$(WIDE_NETLIST)

.PHONY: wide-clock-bench-rtl wide-clock-bench wide-faults

# every run on the RTL, then the bench on two broken RTL copies
wide-clock-bench-rtl: wide-src
	$(WIDE_BENCH) tests/wide/run.sh rtl
	$(WIDE_BENCH) tests/wide/run.sh selftest

# every run on the netlist, then the bench on a netlist copy with macro 0 off its gate
wide-clock-bench: wide-src
	$(WIDE_BENCH) tests/wide/run.sh netlist
	$(WIDE_BENCH) tests/wide/run.sh selftest-netlist

# four faults of the change, each of which the testbench or the clock bench must catch
wide-faults: wide-src
	$(SIM_CHECK) WIDE_SRC=$(WIDE_SRC) WIDE_FAULTS=$(WIDE_FAULTS_BUILD) scripts/wide_faults.sh
