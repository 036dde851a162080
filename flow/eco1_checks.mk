# Release 1.1 block checks

.PHONY: eco1-checks eco1-flat-timing eco1-clock-tree eco1-flat-gray eco1-scan-sim eco1-xcheck \
  eco1-xcheck-netlist eco1-release-check eco1-release-check-gates eco1-eco-timing eco1-em-check \
  eco1-antenna-check

# Inputs and outputs of the ECO'd block
# Point the first two at build/fmc_top and build/signoff/fmc_top to run the
# same checks on release 1.0's block.
ECO1_CHECK_TOP ?= build/fmc_top_eco1
ECO1_CHECK_SIGNOFF ?= build/signoff/fmc_top_eco1
ECO1_CHECK_SRC ?= build/eco1/src
ECO1_CHECK_DESIGN ?= designs/fmc_top_eco1.json
ECO1_CHECK_OUT ?= build/eco1/checks

# Run every check, each even when an earlier one fails
# The whole sign-off takes the same list as steps of its own.
ECO1_CHECKS = eco1-xcheck eco1-xcheck-netlist eco1-eco-timing eco1-scan-sim eco1-release-check \
  eco1-release-check-gates eco1-flat-timing eco1-clock-tree eco1-flat-gray eco1-em-check eco1-antenna-check
ECO1_CHECK_STEPS = $(foreach check,$(ECO1_CHECKS),"$(MAKE) $(check)")

eco1-checks:
	@failed=0; \
	for check in $(ECO1_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "== FAILED: $$check"; failed=1; }; \
	done; \
	exit $$failed

# Flat timing, clock trees and Gray buses on the sign-off layout
ECO1_FLAT = FLAT_DESIGN=fmc_top FLAT_TOP_OUT=$(ECO1_CHECK_SIGNOFF) FLAT_REPORTS=$(ECO1_CHECK_OUT)/flat $(FLAT_STA)

eco1-flat-timing:
	$(ECO1_FLAT) scripts/flat_timing.tcl

eco1-clock-tree:
	$(ECO1_FLAT) scripts/clock_tree.tcl

eco1-flat-gray:
	$(ECO1_FLAT) scripts/flat_gray.tcl

# Shift all 14 chains of the routed netlist
# The chain lengths come from the block's own report, so a report that left
# out the ECO's flops would pass the simulation. The top's chains are
# checked against ECO1_TOP_CHAINS (chain=flops) as well, and the simulation
# runs whatever that check finds.
ECO1_TOP_CHAINS ?= 12=1661 13=1663
ECO1_CHAINS = $(ECO1_CHECK_TOP)/reports/3_scan_chains.rpt

eco1-scan-sim:
	@echo "eco1-scan-sim: top chains in $(ECO1_CHAINS), expected $(ECO1_TOP_CHAINS)"
	@failed=0; \
	awk -v expected="$(ECO1_TOP_CHAINS)" ' \
	  BEGIN { count = split(expected, pairs, " "); for (i = 1; i <= count; i++) { split(pairs[i], pair, "="); length_of[pair[1]] = pair[2] } } \
	  $$1 == "chain" && $$5 == "length" { \
	    seen[$$2] = 1; \
	    if (!($$2 in length_of)) { print "eco1-scan-sim: chain " $$2 " is not expected"; wrong++ } \
	    else if ($$6 != length_of[$$2]) { print "eco1-scan-sim: chain " $$2 ", " $$6 " flops, " length_of[$$2] " expected"; wrong++ } \
	    else print "eco1-scan-sim: chain " $$2 ", " $$6 " flops"; \
	    next } \
	  NF { print "eco1-scan-sim: unparsed line: " $$0; wrong++ } \
	  END { for (chain in length_of) if (!(chain in seen)) { print "eco1-scan-sim: chain " chain " missing"; wrong++ }; exit wrong > 0 }' \
	  $(ECO1_CHAINS) || { echo "eco1-scan-sim: FAIL, the top's chains differ from $(ECO1_TOP_CHAINS)"; failed=1; }; \
	SCAN_SIM_OUT=$(ECO1_CHECK_OUT)/scan_sim GROUP_NETLIST=build/fmc_group/final.v \
	  scripts/scan_shift_sim.sh fmc_top $(ECO1_CHECK_TOP)/final.v $(ECO1_CHAINS) || failed=1; \
	exit $$failed

# Four-state reset simulation of the patched RTL
# The partition is unchanged, so only the top is run.
eco1-xcheck:
	XCHECK_OUT=$(ECO1_CHECK_OUT)/xcheck XCHECK_TOP_DESIGN=$(ECO1_CHECK_DESIGN) scripts/reset_xcheck.sh fmc_top

# Reset simulation of the resynthesized and the routed netlists, then the bad inputs
# The tied-reset faults are planted in the resynthesized netlist only,
# because the script finds the flop by its unscanned cell type.
eco1-xcheck-netlist:
	@failed=0; \
	XCHECK_OUT=$(ECO1_CHECK_OUT)/xcheck_netlist XCHECK_TOP_NETLIST=$(ECO1_CHECK_TOP)/results/1_synth.v \
	  scripts/reset_xcheck.sh --netlist fmc_top || failed=1; \
	XCHECK_OUT=$(ECO1_CHECK_OUT)/xcheck_final XCHECK_TOP_NETLIST=$(ECO1_CHECK_TOP)/final.v \
	  XCHECK_GROUP_NETLIST=build/fmc_group/final.v scripts/reset_xcheck.sh --netlist fmc_top || failed=1; \
	XCHECK_OUT=$(ECO1_CHECK_OUT)/xcheck_netlist XCHECK_TOP_NETLIST=$(ECO1_CHECK_TOP)/results/1_synth.v \
	  scripts/reset_xcheck.sh --netlist --faults || failed=1; \
	exit $$failed

# Release to write check on the patched bench and vectors
# The patched bench names its vector folder from the project root, so
# RELEASE_CASES only has to point at the same folder for the input check.
ECO1_RELEASE = RELEASE_OUT=$(ECO1_CHECK_OUT)/release RELEASE_BENCH=$(ECO1_CHECK_SRC)/tb/fmc_top_tb.sv \
  RELEASE_CASES=$(ECO1_CHECK_SRC)/tests/cases/top RELEASE_DESIGN=$(ECO1_CHECK_DESIGN)

eco1-release-check:
	$(ECO1_RELEASE) tests/release/release_check.sh

eco1-release-check-gates:
	$(ECO1_RELEASE) RELEASE_NETLIST=$(ECO1_CHECK_TOP)/final.v tests/release/release_check.sh --gates

# ECO endpoint reports against the sign-off run
eco1-eco-timing:
	python3 scripts/compare_eco_timing.py $(ECO1_CHECK_TOP)/reports $(ECO1_CHECK_SIGNOFF)/timing

# Supply grid currents against the sign-off layout
eco1-em-check:
	$(EM_CHECK) fmc_top --ir $(ECO1_CHECK_SIGNOFF)/ir --odb $(ECO1_CHECK_SIGNOFF)/layout/final.odb \
	  --report $(ECO1_CHECK_OUT)/em/fmc_top/em_check.rpt

# Strict antenna reading of the block's GDS (flow/antenna.mk)
eco1-antenna-check:
	$(MAKE) antenna-check ANTENNA_DESIGN=fmc_top_eco1 ANTENNA_GDS=$(ECO1_CHECK_TOP)/final.gds \
	  ANTENNA_OUT=$(ECO1_CHECK_OUT)/antenna
