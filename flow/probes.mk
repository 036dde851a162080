# Probes: runs that report what the design does and judge nothing
# The release-fill probe counts the lane buffer fill at each release and any
# lost word that reaches a released gate reader (runs/mutant_survivors.rst).
.PHONY: probe-release-fill probe-release-fill-fault probe-port-trace

probe-release-fill:
	tests/probes/release_fill.sh

probe-release-fill-fault:
	tests/probes/release_fill.sh --fault

# Each surviving block mutant planted in a copy of the RTL, its port trace
# compared cycle by cycle with the design's on every bench run
probe-port-trace:
	tests/probes/port_trace.sh
