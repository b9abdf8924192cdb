# Simulator of the scan shift and reset X checks
# Included by the Makefile after tools/tools.mk and tools/top.mk, whose SIM, PNR, THREADS and INSTALLED_PLATFORM
# it uses.

# The check scripts run this with SIM_TOP, SIM_INCLUDE, SIM_FILES and SIM_ARGS set. Every run is four-state
# from X. The cell models' specify blocks are off, since their delays and limits are all zero.
SIM_RUN      = $(SIM) sim -nospecify --threads $(THREADS) --top $$SIM_TOP +incdir+$$SIM_INCLUDE $$SIM_FILES $$SIM_ARGS
# The cell models are the installed kit's, which the kit update leaves as they are.
SIM_CHECK    = SIMULATE='$(SIM_RUN)' KIT=$(INSTALLED_PLATFORM)

# $(call WRITE_TOP_NETLIST,DATABASE,NETLIST): the top's netlist for simulation, without taps
WRITE_TOP_NETLIST = TOP_PLACED_DB=$(1) TOP_NETLIST=$(2) $(PNR) -threads $(THREADS) -no_splash -exit \
               scripts/scan_shift/top_netlist.tcl
