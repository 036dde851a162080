#!/usr/bin/env bash
# Release-fill probe: lane buffer fill at release and lost words in released firings
set -uo pipefail
cd "$(dirname "$0")/.."/..

usage="usage: tests/probes/release_fill.sh [--fault]"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
out=${PROBE_OUT:-build/probes/release_fill}
seeds=${PROBE_SEEDS:-$(seq -s ' ' 1 24)}
time_limit=${PROBE_SECONDS:-60}
cell_lib=$flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
clock_gate_model=tests/scan/sg13g2_slgcp_1.v
sram_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
  "$sram_dir/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
bench_files=(tb/fmc_top_tb.sv tests/probes/release_fill_monitor.sv)

mode=design
case ${1:-} in
  "") ;;
  --fault) mode=fault ;;
  *) echo "$usage"; exit 2 ;;
esac

fail() {
  echo "release_fill: $1"
  echo "PROBE FAIL"
  exit 1
}

for tool in verilator yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for input in "$cell_lib" "$clock_gate_model" "${sram_models[@]}" "${bench_files[@]}"; do
  [ -f "$input" ] || fail "missing input: $input"
done
if ! rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json); then
  fail "cannot read the file list of design.json"
fi
mapfile -t rtl_files <<< "$rtl"

build=$out/$mode
rm -rf "$build"
mkdir -p "$build/rtl" "$build/run/tests/cases"
for name in "${rtl_files[@]}"; do
  [ -f "$name" ] || fail "missing input: $name"
  cp "$name" "$build/rtl/"
done

# The fault run raises the high-water mark to the buffer depth, so that a held
# lane fills up and drops words before its release. The probe must then count
# gap words at the head of released readers.
if [ "$mode" = fault ]; then
  sed -i 's/LANE_HIGH_WATER = 14;/LANE_HIGH_WATER = 16;/' "$build/rtl/fmc_pkg.sv"
  grep -q 'LANE_HIGH_WATER = 16;' "$build/rtl/fmc_pkg.sv" || fail "could not plant the fault in fmc_pkg.sv"
fi
sources=()
for name in "${rtl_files[@]}"; do
  sources+=("$build/rtl/$(basename "$name")")
done

# Cell models from the kit's Liberty, and the scan simulation's clock gate model
if ! yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $build/cells.body.v" > "$build/cells.log" 2>&1; then
  fail "yosys could not write the cell models, see $build/cells.log"
fi
{
  echo "// Written by tests/probes/release_fill.sh from $cell_lib"
  cat "$build/cells.body.v"
} > "$build/cells.v"
rm -f "$build/cells.body.v"

echo "release_fill: $mode: building with $(verilator --version)"
if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    -DFUNCTIONAL --timescale 1ns/1ps --top-module fmc_top_tb -Mdir "$build/obj" \
    "${sources[@]}" "$build/cells.v" "$clock_gate_model" "${sram_models[@]}" "${bench_files[@]}" \
    > "$build/build.log" 2>&1; then
  grep '%Error' "$build/build.log" | head -20
  fail "build failed, see $build/build.log"
fi

# Cases, then one bench run per seed from a folder whose tests/cases/top holds them
# shellcheck disable=SC2086
python3 tests/probes/release_fill_cases.py "$build/cases" $seeds > "$build/cases.log" 2>&1 ||
  fail "the case generator failed, see $build/cases.log"
ln -sfn "$(realpath "$build/cases")" "$build/run/tests/cases/top"
bench=$(realpath "$build/obj/Vfmc_top_tb")

printf '%-6s %9s %-28s %11s %13s %9s\n' seed releases "fill at release (count)" high_water gap_released overflow > "$build/summary.txt"
total_release=0
total_high=0
total_gap=0
total_overflow=0
for seed in $seeds; do
  log=$build/fill_$seed.log
  (cd "$build/run" && timeout "$time_limit" "$bench" +test=fill_"$seed" +period_ns=10) > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "seed $seed: run timed out after $time_limit s"
  grep -q '^BENCH PASS' "$log" || fail "seed $seed: run did not end with BENCH PASS (status $status), see $log"
  unknown=$(grep '^PROBE ' "$log" | grep -cv '^PROBE \(release\|high_water\|gap_released\|overflow\) ')
  [ "$unknown" -eq 0 ] || fail "seed $seed: $unknown probe lines not parsed in $log"
  releases=$(grep -c '^PROBE release ' "$log")
  high=$(grep -c '^PROBE high_water ' "$log")
  gap=$(grep -c '^PROBE gap_released ' "$log")
  overflow=$(grep -c '^PROBE overflow ' "$log")
  fills=$(grep '^PROBE release ' "$log" | awk '{print $5}' | sort -n | uniq -c | awk '{printf "%s:%s ", $2, $1}')
  [ "$releases" -gt 0 ] || fail "seed $seed: no release seen in $log"
  printf '%-6s %9s %-28s %11s %13s %9s\n' "$seed" "$releases" "$fills" "$high" "$gap" "$overflow" >> "$build/summary.txt"
  total_release=$((total_release + releases))
  total_high=$((total_high + high))
  total_gap=$((total_gap + gap))
  total_overflow=$((total_overflow + overflow))
done
cat "$build/summary.txt"
echo "PROBE FIGURE releases $total_release"
echo "PROBE FIGURE high_water_losses $total_high"
echo "PROBE FIGURE gap_words_at_released_head $total_gap"
echo "PROBE FIGURE overflow_words $total_overflow"
echo "PROBE FIGURE worst_fill_at_release $(grep -h '^PROBE release ' "$build"/fill_*.log | awk '{print $5}' | sort -n | tail -1)"

if [ "$mode" = fault ] && [ "$total_gap" -eq 0 ]; then
  fail "the planted high-water fault dropped no word that a released reader saw"
fi
echo "PROBE DONE ($mode)"
