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

# Hold one flop's scan enable low
# That flop then stores its D pin in shift mode, which the enable probes
# must report on their own line.
python3 - "$netlist" "$out/enable_low.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
flop = re.search(r"sg13g2_sdfrbpq_\d \S*u_write_sync\.stage1\S*\s+\([^;]*?\.SCE\(([^)]*)\)", text)
edited = text[:flop.start(1)] + "1'b0" + text[flop.end(1):]
open(sys.argv[2], "w").write(edited)
print(f"Fault: scan enable {flop.group(1)} of a write pointer synchronizer flop tied low")
PYTHON
if SCAN_SIM_OUT=$out/enable scripts/scan_shift_sim.sh fmc_group "$out/enable_low.v" "$chains"; then
  echo "FAULT TEST FAIL: the flop with its scan enable low shifted clean"
  exit 1
fi
if ! grep -Eq "^Scan enables: [0-9]+ scan flop edges with the enable high, [1-9][0-9]* with it low" \
  "$out/enable/scan_shift.log"; then
  echo "FAULT TEST FAIL: the enable probes did not report the flop"
  exit 1
fi
echo "FAULT TEST PASS: the flop with its scan enable low was reported"
