#!/bin/bash
# Fault test of scripts/compare_eco_timing.py
# Plants a 50 ps gap on one endpoint, then a missing report, and expects
# the comparison to fail on each.
set -u
reports=${1:?ECO reports folder}
timing=${2:?sign-off timing folder}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

echo "Fault 1: one endpoint 50 ps off"
cp "$reports"/eco_timing_*.txt "$work"/
endpoint=$(awk -F'\t' '$1 == "slack" && $2 == "max" {print $5, $6}' "$timing/func/slow_1p08V_125C/sta.tsv" | sort -g | head -1 | cut -d' ' -f2)
awk -v pin="$endpoint" '$1 == "max" && $3 == pin {$2 = sprintf("%.4f", $2 + 0.05)} {print}' \
  "$reports/eco_timing_func_slow.txt" > "$work/eco_timing_func_slow.txt"
if python3 scripts/compare_eco_timing.py "$work" "$timing" > "$work/fault1.log"; then
  echo "FAULT NOT SEEN: the comparison passed with a 50 ps gap on $endpoint"
  status=1
else
  grep "OVER" "$work/fault1.log" | head -1
fi

echo "Fault 2: a missing report"
rm "$work/eco_timing_shift_fast.txt"
if python3 scripts/compare_eco_timing.py "$work" "$timing" > "$work/fault2.log"; then
  echo "FAULT NOT SEEN: the comparison passed without a report"
  status=1
else
  tail -1 "$work/fault2.log"
fi

if [ $status -eq 0 ]; then
  echo "ECO TIMING FAULTS SEEN"
fi
exit $status
