#!/usr/bin/env bash
# Release to write check
set -uo pipefail
cd "$(dirname "$0")/.."/..

usage="usage: tests/release/release_check.sh [--gates | --faults]"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
out=${RELEASE_OUT:-build/release}
netlist=${RELEASE_NETLIST:-build/fmc_top/final.v}
time_limit=${RELEASE_SECONDS:-120}
cell_lib=$flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
clock_gate_model=tests/scan/sg13g2_slgcp_1.v
sram_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
  "$sram_dir/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
bench_files=("${RELEASE_BENCH:-tb/fmc_top_tb.sv}" tests/release/release_monitor.sv tests/release/release_bind.sv)
rtl_design=${RELEASE_DESIGN:-design.json}
cases=${RELEASE_CASES:-tests/cases/top}
run_args=(+test=workload +period_ns=10)

mode=rtl
case ${1:-} in
  "") ;;
  --gates) mode=gates ;;
  --faults) mode=faults ;;
  *) echo "$usage"; exit 2 ;;
esac

# Stop with the verdict line
fail() {
  echo "release: $1"
  echo "RELEASE CHECK FAIL"
  exit 1
}

# Check the tools and inputs
for tool in verilator yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
echo "release: $(verilator --version)"
for input in "$cell_lib" "$clock_gate_model" "${sram_models[@]}" "${bench_files[@]}" "$cases/workload/script.hex"; do
  [ -f "$input" ] || fail "missing input: $input"
done

# List the sources of one level
# The gate level reads the top's netlist with the partitions as RTL.
level=rtl
if [ "$mode" = gates ]; then
  level=gates
  [ -f "$netlist" ] || fail "missing input: $netlist"
fi
build=$out/$level
mkdir -p "$build"
if [ "$level" = gates ]; then
  sources=("$netlist")
  design=designs/fmc_group.json
else
  sources=()
  design=$rtl_design
fi
if ! rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"); then
  fail "cannot read the file list of $design"
fi
mapfile -t rtl_files <<< "$rtl"
for name in "${rtl_files[@]}"; do
  [ -f "$name" ] || fail "missing input: $name"
done
sources+=("${rtl_files[@]}")
if [ "$level" = gates ]; then
  echo "release: gate level on $netlist, written $(date -r "$netlist" '+%Y-%m-%d %H:%M')"
  # Name the top's own RTL changed after the netlist was written
  # File times follow the checkout, so the commit times are compared.
  for name in rtl/*.sv; do
    grep -qxF "$name" <<< "$rtl" && continue
    changed=$(git log -1 --format=%ct -- "$name" 2> /dev/null)
    if [ -z "$changed" ] || [ "$changed" -gt "$(date -r "$netlist" +%s)" ] || ! git diff --quiet -- "$name" 2> /dev/null; then
      echo "release: note, $name may have changed since the netlist was written"
    fi
  done
fi

# Write cell models from the kit's Liberty
# The RTL instantiates the clock gate and clock mux cells, so both levels
# need them. The clock gate has no Liberty function and takes the scan
# simulation's model.
echo "release: $level: writing cell models from $(basename "$cell_lib")"
if ! yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $build/cells.body.v" > "$build/cells.log" 2>&1; then
  cat "$build/cells.log"
  fail "yosys could not write the cell models"
fi
{
  echo "// Written by tests/release/release_check.sh from $cell_lib"
  cat "$build/cells.body.v"
} > "$build/cells.v"
rm -f "$build/cells.body.v"

# Build the bench with the monitor bound in
# FUNCTIONAL drops the SRAM models' specify blocks, which Verilator skips.
echo "release: $level: building with Verilator, ${#sources[@]} design files"
start=$(date +%s)
if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    -DFUNCTIONAL --timescale 1ns/1ps --top-module fmc_top_tb -Mdir "$build/obj" \
    "${sources[@]}" "$build/cells.v" "$clock_gate_model" "${sram_models[@]}" "${bench_files[@]}" \
    > "$build/build.log" 2>&1; then
  grep '%Error' "$build/build.log" | head -20
  fail "$level build failed, see $build/build.log"
fi
echo "release: $level: built in $(($(date +%s) - start)) s, $(grep -c '%Warning' "$build/build.log") warnings in $build/build.log"

# Run the workload and judge its log
# Returns 0 on pass and 1 on a failure of any kind.
run_check() {
  local tag=$1
  shift
  local log=$build/$tag.log
  local status
  local begin
  echo "release: $tag: running the workload $*"
  begin=$(date +%s%N)
  timeout "$time_limit" "$build/obj/Vfmc_top_tb" "${run_args[@]}" "$@" > "$log" 2>&1
  status=$?
  echo "release: $tag: ran in $((($(date +%s%N) - begin) / 1000000)) ms, exit $status"
  grep -E '^(release:|\[release|RELEASE CHECK|BENCH|FIGURE)' "$log" | sed 's/^/    /'
  if [ $status -eq 124 ]; then
    echo "release: $tag: time-out after $time_limit s"
    return 1
  fi
  if grep -q '^RELEASE CHECK FAIL' "$log"; then
    echo "release: $tag: the monitor failed"
    return 1
  fi
  if ! grep -q '^RELEASE CHECK PASS$' "$log"; then
    echo "release: $tag: no verdict from the monitor (exit $status)"
    return 1
  fi
  if ! grep -q '^BENCH PASS$' "$log"; then
    echo "release: $tag: the workload run did not pass, see $log"
    return 1
  fi
  if [ $status -ne 0 ]; then
    echo "release: $tag: the simulation exited with $status"
    return 1
  fi
  if ! grep -q '^FIGURE release_to_write_cycles [0-9]*$' "$log"; then
    echo "release: $tag: no figure in $log"
    return 1
  fi
  return 0
}

# Run once and print the figure and the verdict
check() {
  local tag=$1
  if ! run_check "$@"; then
    echo "RELEASE CHECK FAIL"
    return 1
  fi
  grep '^FIGURE release_to_write_cycles' "$build/$tag.log"
  echo "RELEASE CHECK PASS"
}

if [ "$mode" != faults ]; then
  check "$level"
  exit
fi

# Expect one bad input to fail the check for the named reason
# Arguments: fault name, text expected in the output, then the command
faults_failed=0
expect_fail() {
  local name=$1
  local expected=$2
  shift 2
  echo "release fault $name: running"
  if "$@" > "$out/faults/$name.out" 2>&1; then
    echo "release fault $name: NOT caught"
    faults_failed=1
  elif ! grep -q '^RELEASE CHECK FAIL$' "$out/faults/$name.out"; then
    echo "release fault $name: failed without the verdict line, see $out/faults/$name.out"
    faults_failed=1
  elif grep -q -- "$expected" "$out/faults/$name.out"; then
    echo "release fault $name: caught, $(grep -m1 -o -- "$expected.*" "$out/faults/$name.out")"
  else
    echo "release fault $name: the check failed for another reason, see $out/faults/$name.out"
    faults_failed=1
  fi
}

# Run the good input first, so each fault is seen against a passing check
mkdir -p "$out/faults"
if ! check "$level"; then
  echo "release faults: the good input fails, so the faults prove nothing"
  exit 1
fi
measured=$(sed -n 's/^FIGURE release_to_write_cycles //p' "$build/$level.log")
lowered=$((measured - 1))

# Stop the simulation long before the end of the workload
short_run() {
  local time_limit=0.2
  check time_out
}

expect_fail low_limit "written $measured cycles after release, limit $lowered" \
  check low_limit "+release_limit=$lowered"
expect_fail late_group "ctl_release differs between partitions" \
  check late_group +release_late_group=2
expect_fail time_out "time-out after" short_run
expect_fail missing_netlist "missing input: .*no_such.v" \
  env RELEASE_NETLIST="$out/faults/no_such.v" RELEASE_OUT="$out/faults" tests/release/release_check.sh --gates
if [ $faults_failed -ne 0 ]; then
  echo "release faults: a bad input passed or failed for another reason"
  echo "RELEASE CHECK FAIL"
  exit 1
fi
echo "release faults: every bad input failed the check"
