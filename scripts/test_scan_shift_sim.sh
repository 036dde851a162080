#!/usr/bin/env bash
# Scan shift test on a broken chain
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/fmc_group/results/3_place.v}
chains=${2:-build/fmc_group/reports/3_scan_chains.rpt}
out=${SCAN_SIM_OUT:-build/fmc_group/scan_sim_fault}
mkdir -p "$out"

# Swap the scan inputs of two flops
# The chain through them then skips a stretch and loops the rest, so the
# lengths and the shifted pattern both change.
python3 - "$netlist" "$out/swapped.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
inputs = list(re.finditer(r"sg13g2_sdfrbpq_\d \S+\s+\([^;]*?\.SCD\(([^)]*)\)", text))
first, second = inputs[100], inputs[1000]
nets = (first.group(1), second.group(1))
edited = text[:first.start(1)] + nets[1] + text[first.end(1):second.start(1)] + nets[0] + text[second.end(1):]
open(sys.argv[2], "w").write(edited)
print(f"Fault: scan inputs {nets[0]} and {nets[1]} swapped")
PYTHON

# Expect the shift to fail
if SCAN_SIM_OUT=$out scripts/scan_shift_sim.sh fmc_group "$out/swapped.v" "$chains"; then
  echo "FAULT TEST FAIL: the swapped chain shifted clean"
  exit 1
fi
echo "FAULT TEST PASS: the swapped chain was caught"
