# Release 1.5: the SRAM clock bench and the faults of the clock gating
# Included at the end of the Makefile, after tools/sim.mk and mk/lp.mk, whose SIM_CHECK and lp-src it uses.
# The netlist run takes the final partition, with its spare islands; LP_NETLIST can name another one.

LP_BENCH_BUILD := $(LP_ROOT)/clockbench
LP_FAULTS_BUILD := $(LP_ROOT)/faults
LP_NETLIST     ?= $(LP_LANE_DIR)/mrtf_lane.v
LP_BENCH        = $(SIM_CHECK) LP_SOURCE=$(LP_SRC) LP_BENCH_BUILD=$(LP_BENCH_BUILD) LP_NETLIST=$(LP_NETLIST)

.PHONY: lp-clock-bench lp-clock-bench-rtl lp-clock-bench-netlist lp-clock-bench-selftest lp-faults lp-repair-cases

lp-clock-bench: lp-clock-bench-rtl lp-clock-bench-netlist lp-clock-bench-selftest

lp-clock-bench-rtl: lp-src
	$(LP_BENCH) tests/lp/run.sh rtl

lp-clock-bench-netlist: lp-src lp-lane
	$(LP_BENCH) tests/lp/run.sh netlist

lp-clock-bench-selftest: lp-src
	$(LP_BENCH) tests/lp/run.sh selftest

# three faults of the gating, each of which the testbench or the clock bench must catch
lp-faults: lp-src
	$(SIM_CHECK) LP_SRC=$(LP_SRC) LP_FAULTS=$(LP_FAULTS_BUILD) scripts/lp_faults.sh

# the bench's own cases of the owed-beat count, rows held behind a full result FIFO and late page decisions
lp-repair-cases: lp-src
	$(SIM_CHECK) REPAIR_SOURCE=$(LP_SRC) REPAIR_BUILD=$(LP_ROOT)/repair tests/repair/run.sh repair
