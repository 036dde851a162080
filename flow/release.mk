# Release to accumulator write check on the block bench

.PHONY: release-check release-check-gates release-check-faults

# Workload run at RTL and on the top's netlist, then the bad inputs
# The gate run reads build/fmc_top/final.v as it stands, since a dependency
# on top-finish would start the top's flow. Set RELEASE_NETLIST for another.
release-check:
	tests/release/release_check.sh

release-check-gates:
	tests/release/release_check.sh --gates

release-check-faults:
	tests/release/release_check.sh --faults
