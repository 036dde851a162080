#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/reset_xcheck.sh [--faults] [--netlist] [fmc_top|fmc_group ...]"
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
out=${XCHECK_OUT:-build/xcheck}
time_limit=${XCHECK_SECONDS:-300}
bench=tests/xcheck/reset_xcheck_tb.sv
group_netlist=${XCHECK_GROUP_NETLIST:-build/fmc_group/results/1_synth.v}
top_netlist=${XCHECK_TOP_NETLIST:-build/fmc_top/results/1_synth.v}
top_design=${XCHECK_TOP_DESIGN:-design.json}
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_models=(
  "$cell_dir/sg13g2_stdcell.v"
  "$cell_dir/sg13g2_udp.v"
  "$sram_dir/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
passed=0
failed=0

faults=0
netlist=0
levels=()
for argument in "$@"; do
  case $argument in
    --faults) faults=1 ;;
    --netlist) netlist=1 ;;
    fmc_top|fmc_group) levels+=("$argument") ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
if [ ${#levels[@]} -eq 0 ]; then
  levels=(fmc_group fmc_top)
fi

# Check the tools and the kit models
for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "xcheck: FAIL, $tool is not installed"
    exit 1
  fi
done

# Require Icarus 13 or later
# Earlier versions leave the delayed signals of the kit's timing checks
# undriven, which stops the clock gate cells and hides the lane storage.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "xcheck: FAIL, Icarus Verilog 13 or later is needed, found '$(iverilog -V 2>&1 | head -1)'"
  exit 1
fi
echo "xcheck: $(iverilog -V 2>&1 | head -1)"

for model in "${kit_models[@]}" "$bench"; do
  if [ ! -f "$model" ]; then
    echo "xcheck: FAIL, $model is missing"
    exit 1
  fi
done
mkdir -p "$out"

# List a level's RTL or netlists, with optional replacements given as original=copy
# The top's netlist holds the partition as a black box, so the partition's
# own netlist is read with it.
level_files() {
  local level=$1
  shift
  local design=$top_design
  if [ "$level" = fmc_group ]; then
    design=designs/fmc_group.json
  fi
  local netlists=""
  if [ $netlist -eq 1 ]; then
    netlists=$group_netlist
    if [ "$level" = fmc_top ]; then
      netlists="$top_netlist $group_netlist"
    fi
  fi
  XCHECK_NETLISTS=$netlists python3 - "$design" "$@" <<'PYTHON'
import json
import os
import sys

files = os.environ["XCHECK_NETLISTS"].split()
if not files:
    files = json.load(open(sys.argv[1]))["files"]
replacements = dict(pair.split("=", 1) for pair in sys.argv[2:])
unused = set(replacements) - set(files)
if unused:
    sys.exit("replacement for a file not in the design: " + " ".join(sorted(unused)))
print("\n".join(replacements.get(name, name) for name in files))
PYTHON
}

# Compile and run one level, and print its verdict
# Returns 0 on pass, 1 on a failed check, 2 when the bench could not run and
# 3 when an input file is missing.
run_level() {
  local level=$1
  local tag=$2
  shift 2
  local partition=0
  if [ "$level" = fmc_group ]; then
    partition=1
  fi
  local image=$out/$tag.vvp
  local log=$out/$tag.log
  local files
  local name
  if ! files=$(level_files "$level" "$@"); then
    echo "xcheck: $tag: cannot list the $view of $level"
    return 2
  fi
  for name in $files; do
    if [ ! -f "$name" ]; then
      echo "xcheck: $tag: $name is missing"
      return 3
    fi
  done

  # Name the netlists read, as the flow rewrites them during the day
  if [ $netlist -eq 1 ]; then
    for name in $files; do
      echo "xcheck: $tag: reading $name, written $(date -r "$name" '+%F %T'), $(wc -c < "$name") bytes"
    done
  fi

  # The kit's flops switch Q in zero time, which can let a flop behind a clock
  # gate take the new value. The netlists matched a copy of the models with
  # 0.1 ns on Q on every net at 1 ns resolution, so no delay is added.
  echo "xcheck: $tag: compiling the $view of $level with the kit cell and SRAM models"
  local start=$SECONDS
  # shellcheck disable=SC2086
  if ! iverilog -g2012 -s reset_xcheck_tb -P reset_xcheck_tb.PARTITION=$partition \
      -o "$image" "$bench" $files "${kit_models[@]}" > "$out/$tag.compile.log" 2>&1; then
    grep -v 'sorry:' "$out/$tag.compile.log" | head -20
    echo "xcheck: $tag: compile failed, see $out/$tag.compile.log"
    return 2
  fi
  if grep -q 'will not be driven' "$out/$tag.compile.log"; then
    echo "xcheck: $tag: the kit models have undriven timing-check signals, see $out/$tag.compile.log"
    return 2
  fi

  echo "xcheck: $tag: compiled in $((SECONDS - start)) s, simulating"
  start=$SECONDS
  timeout "$time_limit" vvp -n "$image" > "$log" 2>&1
  local status=$?
  sed 's/^/    /' "$log"
  echo "xcheck: $tag: simulated in $((SECONDS - start)) s"
  if [ $status -eq 124 ]; then
    echo "xcheck: $tag: time-out after $time_limit s"
    return 2
  fi
  if grep -q "^XCHECK FAIL $level" "$log"; then
    return 1
  fi
  if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS $level\$" "$log"; then
    echo "xcheck: $tag: no verdict from the bench (exit $status)"
    return 2
  fi
  return 0
}

# Copy an RTL file without one line, so that a control flop loses its reset
make_fault() {
  local original=$1
  local line=$2
  local copy=$out/faults/$(basename "$original")
  mkdir -p "$out/faults"
  grep -vxF -- "$line" "$original" > "$copy"
  if [ "$(wc -l < "$original")" -ne "$(($(wc -l < "$copy") + 1))" ]; then
    echo "xcheck: the line '$line' is not found exactly once in $original" >&2
    return 1
  fi
  echo "$original=$copy"
}

# Copy a netlist with the reset pin of one flop tied high
tie_reset() {
  local original=$1
  local flop=$2
  local copy=$out/faults/$3.v
  mkdir -p "$out/faults"
  if ! FLOP=$flop awk '
      $1 ~ /^sg13g2_dfrbp/ && $2 == ENVIRON["FLOP"] { inside = 1 }
      inside && /\.RESET_B\(/ && !/\.RESET_B\(1'"'"'/ {
        sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)")
        tied++
      }
      inside && /\);/ { inside = 0 }
      { print }
      END { exit tied != 1 }' "$original" > "$copy"; then
    echo "xcheck: no flop $flop with a reset net in $original" >&2
    return 1
  fi
  echo "$original=$copy"
}

view=RTL
label_suffix=""
tag_prefix=""
if [ $netlist -eq 1 ]; then
  view=netlist
  label_suffix=" netlist"
  tag_prefix=netlist_
fi

if [ $faults -eq 0 ]; then
  for level in "${levels[@]}"; do
    label=$level$label_suffix
    run_level "$level" "$tag_prefix$level"
    case $? in
      0) echo "xcheck: $label PASS"; passed=$((passed + 1)) ;;
      1) echo "xcheck: $label FAIL, an output is unknown after reset"; failed=$((failed + 1)) ;;
      3) echo "xcheck: $label FAIL, an input file is missing"; failed=$((failed + 1)) ;;
      *) echo "xcheck: $label FAIL, the bench did not run to a verdict"; failed=$((failed + 1)) ;;
    esac
  done
elif [ $netlist -eq 1 ]; then
  # Each tied reset must end in the bench's own failure, never in a compile error
  fault_names=(group_state top_slice)
  fault_levels=(fmc_group fmc_top)
  fault_files=("$group_netlist" "$top_netlist")
  fault_flops=('\u_gate_reader.state[0]$_DFF_PN0_' '\u_output.slice_count[0]$_DFF_PN0_')
  for i in "${!fault_names[@]}"; do
    name=${fault_names[$i]}
    if [ ! -f "${fault_files[$i]}" ]; then
      echo "xcheck: fault $name could not be made, ${fault_files[$i]} is missing"
      failed=$((failed + 1))
      continue
    fi
    if ! replacement=$(tie_reset "${fault_files[$i]}" "${fault_flops[$i]}" "$name"); then
      echo "xcheck: fault $name could not be made"
      failed=$((failed + 1))
      continue
    fi
    echo "xcheck: fault $name: ${fault_files[$i]} with RESET_B of ${fault_flops[$i]} tied high"
    run_level "${fault_levels[$i]}" "netlist_fault_$name" "$replacement"
    case $? in
      1) echo "xcheck: fault $name caught"; passed=$((passed + 1)) ;;
      0) echo "xcheck: fault $name NOT caught"; failed=$((failed + 1)) ;;
      *) echo "xcheck: fault $name did not run to a verdict"; failed=$((failed + 1)) ;;
    esac
  done

  # Expect a missing netlist to fail the run
  name=missing_netlist
  rm -f "$out/faults/no_such_netlist.v"
  echo "xcheck: fault $name: $group_netlist read as $out/faults/no_such_netlist.v"
  run_level fmc_group "netlist_fault_$name" "$group_netlist=$out/faults/no_such_netlist.v"
  case $? in
    3) echo "xcheck: fault $name caught"; passed=$((passed + 1)) ;;
    0) echo "xcheck: fault $name NOT caught"; failed=$((failed + 1)) ;;
    *) echo "xcheck: fault $name failed for another reason"; failed=$((failed + 1)) ;;
  esac
else
  # Each fault must end in the bench's own failure, never in a compile error
  fault_names=(group_state top_slice)
  fault_levels=(fmc_group fmc_top)
  fault_files=(rtl/fmc_gate_reader.sv rtl/fmc_frame_output.sv)
  fault_lines=("      state <= IDLE;" "      slice_count <= '0;")
  for i in "${!fault_names[@]}"; do
    name=${fault_names[$i]}
    if ! replacement=$(make_fault "${fault_files[$i]}" "${fault_lines[$i]}"); then
      echo "xcheck: fault $name could not be made"
      failed=$((failed + 1))
      continue
    fi
    echo "xcheck: fault $name: ${fault_files[$i]} without '$(sed 's/^ *//' <<< "${fault_lines[$i]}")'"
    run_level "${fault_levels[$i]}" "fault_$name" "$replacement"
    case $? in
      1) echo "xcheck: fault $name caught"; passed=$((passed + 1)) ;;
      0) echo "xcheck: fault $name NOT caught"; failed=$((failed + 1)) ;;
      *) echo "xcheck: fault $name did not run to a verdict"; failed=$((failed + 1)) ;;
    esac
  done
fi

echo "xcheck: $passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  exit 1
fi
exit 0
