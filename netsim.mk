# NETLIST SIMULATION
# NETLIST on the command line takes another netlist, such as the routed one. Without it the
# stitched netlist of ci-flow is built and simulated.
netsim_goal := $(.DEFAULT_GOAL)

ifeq ($(origin NETLIST),command line)
NETSIM_NETLIST = $(NETLIST)
NETSIM_NEEDS :=
else
NETSIM_NETLIST = $(LAYOUT_DIR)/scan_stitch.v
NETSIM_NEEDS := ci-flow
endif
NETSIM_DIR = $(BUILD)/netsim/$(basename $(notdir $(NETSIM_NETLIST)))

.PHONY: scan-sim xcheck scan-sim-selftest xcheck-selftest

scan-sim: $(NETSIM_NEEDS)
	tools/netsim.sh scan $(NETSIM_NETLIST) $(NETSIM_DIR)/scan

xcheck: $(NETSIM_NEEDS)
	tools/netsim.sh xcheck $(NETSIM_NETLIST) $(NETSIM_DIR)/xcheck

scan-sim-selftest: $(NETSIM_NEEDS)
	tests/netlist/selftest.sh scan $(NETSIM_NETLIST) $(NETSIM_DIR)/scan_selftest

xcheck-selftest: $(NETSIM_NEEDS)
	tests/netlist/selftest.sh xcheck $(NETSIM_NETLIST) $(NETSIM_DIR)/xcheck_selftest

# Included ahead of the Makefile's own rules, so its first target stays the default.
.DEFAULT_GOAL := $(netsim_goal)
