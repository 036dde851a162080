# Reset check on the netlists

.PHONY: xcheck-netlist

XCHECK_NETLIST_OUT ?= build/xcheck_netlist

# Four-state reset simulation on both synthesized netlists, then its bad inputs
xcheck-netlist:
	XCHECK_OUT=$(XCHECK_NETLIST_OUT) scripts/reset_xcheck.sh --netlist
	XCHECK_OUT=$(XCHECK_NETLIST_OUT) scripts/reset_xcheck.sh --netlist --faults
