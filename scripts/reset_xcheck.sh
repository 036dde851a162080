#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/reset_xcheck.sh [--faults] [fmc_top|fmc_group ...]"
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
out=${XCHECK_OUT:-build/xcheck}
time_limit=${XCHECK_SECONDS:-300}
bench=tests/xcheck/reset_xcheck_tb.sv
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
levels=()
for argument in "$@"; do
  case $argument in
    --faults) faults=1 ;;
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

# List a level's RTL, with optional replacements given as original=copy
level_files() {
  local level=$1
  shift
  local design=design.json
  if [ "$level" = fmc_group ]; then
    design=designs/fmc_group.json
  fi
  python3 - "$design" "$@" <<'PYTHON'
import json
import sys

files = json.load(open(sys.argv[1]))["files"]
replacements = dict(pair.split("=", 1) for pair in sys.argv[2:])
unused = set(replacements) - set(files)
if unused:
    sys.exit("replacement for a file not in the design: " + " ".join(sorted(unused)))
print("\n".join(replacements.get(name, name) for name in files))
PYTHON
}

# Compile and run one level, and print its verdict
# Returns 0 on pass, 1 on a failed check and 2 when the bench could not run.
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
    echo "xcheck: $tag: cannot list the RTL of $level"
    return 2
  fi
  for name in $files; do
    if [ ! -f "$name" ]; then
      echo "xcheck: $tag: $name is missing"
      return 2
    fi
  done

  echo "xcheck: $tag: compiling $level with the kit cell and SRAM models"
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

  echo "xcheck: $tag: simulating"
  timeout "$time_limit" vvp -n "$image" > "$log" 2>&1
  local status=$?
  sed 's/^/    /' "$log"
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

if [ $faults -eq 0 ]; then
  for level in "${levels[@]}"; do
    run_level "$level" "$level"
    case $? in
      0) echo "xcheck: $level PASS"; passed=$((passed + 1)) ;;
      1) echo "xcheck: $level FAIL, an output is unknown after reset"; failed=$((failed + 1)) ;;
      *) echo "xcheck: $level FAIL, the bench did not run to a verdict"; failed=$((failed + 1)) ;;
    esac
  done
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
