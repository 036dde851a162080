#!/usr/bin/env bash
# Port trace probe: block outputs of the surviving mutants against the design
set -uo pipefail
cd "$(dirname "$0")/.."/..

flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
out=${PROBE_OUT:-build/probes/port_trace}
time_limit=${PROBE_SECONDS:-120}
cell_lib=$flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
clock_gate_model=tests/scan/sg13g2_slgcp_1.v
sram_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
  "$sram_dir/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
bench_files=(tb/fmc_top_tb.sv tests/probes/port_trace_monitor.sv)
# The design build also counts activations (port_trace_activation.sv).

# Variants: name, file, text and replacement, split at #
# Each mutation is applied to every instance of its module, which covers
# the mutant of one instance that the sign-off command draws. The last
# variant breaks the design on purpose and must change the trace.
variants=(
  "m5#fmc_predictor.sv#stage_valid <= {stage_valid[DELAY-1:0], sample_valid};#stage_valid <= {stage_valid[DELAY-1:0], sample_valid} | (DELAY + 1)'(8);"
  "m10#fmc_rice_block.sv#      read_trace_end <= 1'b0;\n#"
  "m12#fmc_gate_reader.sv#(read_wanted && !fire && !control_end)#(read_wanted && !fire)"
  "m20#fmc_group.sv#fmc_reset_sync u_core_reset_sync (#fmc_reset_sync_late u_core_reset_sync ("
  "m22#fmc_compressor.sv#.enable      (busy | start | !rst_n),#.enable      (1'b1),"
  "m108#fmc_predictor.sv#assign advance = run && (sample_valid || !sample_pending);#assign advance = run;"
  "broken#fmc_gate_reader.sv#IDLE:     read_wanted = 1'b1;#IDLE:     read_wanted = 1'b0;"
)

fail() {
  echo "port_trace: $1"
  echo "PROBE FAIL"
  exit 1
}

for tool in verilator yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for input in "$cell_lib" "$clock_gate_model" "${sram_models[@]}" "${bench_files[@]}"; do
  [ -f "$input" ] || fail "missing input: $input"
done
if ! listing=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json); then
  fail "cannot read the file list of design.json"
fi
mapfile -t rtl_files <<< "$listing"
if ! listing=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json); then
  fail "cannot read the bench runs of design.json"
fi
mapfile -t bench_runs <<< "$listing"

rm -rf "$out"
mkdir -p "$out"
if ! yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells.body.v" > "$out/cells.log" 2>&1; then
  fail "yosys could not write the cell models, see $out/cells.log"
fi
{
  echo "// Written by tests/probes/port_trace.sh from $cell_lib"
  cat "$out/cells.body.v"
} > "$out/cells.v"
rm -f "$out/cells.body.v"

# Copy the RTL, plant one variant and build the bench on it
# The late synchronizer is a copy of fmc_reset_sync whose second stage has no reset.
build_variant() {
  local name=$1
  local file=$2
  local text=$3
  local replacement=$4
  local folder=$out/$name
  mkdir -p "$folder/rtl"
  for source in "${rtl_files[@]}"; do
    [ -f "$source" ] || fail "missing input: $source"
    cp "$source" "$folder/rtl/"
  done
  local extra=()
  if [ "$name" != design ]; then
    python3 - "$folder/rtl/$file" "$text" "$replacement" << 'PYTHON' || fail "$name: $text not found once in $file"
import sys
path, text, replacement = sys.argv[1:4]
text = text.replace("\\n", "\n")
source = open(path).read()
if source.count(text) != 1:
    sys.exit(1)
open(path, "w").write(source.replace(text, replacement))
PYTHON
  fi
  if [ "$name" = m20 ]; then
    python3 - "$folder/rtl/fmc_reset_sync.sv" "$folder/rtl/fmc_reset_sync_late.sv" << 'PYTHON' || fail "m20: cannot write the late synchronizer"
import sys
source = open(sys.argv[1]).read()
late = source.replace("module fmc_reset_sync (", "module fmc_reset_sync_late (")
late = late.replace("      stage1 <= 1'b0;\n      stage2 <= 1'b0;\n", "      stage1 <= 1'b0;\n")
late = late.replace("      stage1 <= 1'b1;\n      stage2 <= stage1;\n    end\n  end\n",
                    "      stage1 <= 1'b1;\n    end\n  end\n\n  always_ff @(posedge clk) begin\n    stage2 <= stage1;\n  end\n")
if late.count("always_ff @(posedge clk) begin") != 1 or "stage2 <= 1'b0" in late:
    sys.exit(1)
open(sys.argv[2], "w").write(late)
PYTHON
    extra=("$folder/rtl/fmc_reset_sync_late.sv")
  fi
  local sources=()
  for source in "${rtl_files[@]}"; do
    sources+=("$folder/rtl/$(basename "$source")")
  done
  if [ "$name" = design ]; then
    extra=(tests/probes/port_trace_activation.sv)
  fi
  if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      -DFUNCTIONAL --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module fmc_top_tb \
      -Mdir "$folder/obj" "${sources[@]}" "${extra[@]}" "$out/cells.v" "$clock_gate_model" "${sram_models[@]}" \
      "${bench_files[@]}" > "$folder/build.log" 2>&1; then
    fail "$name: build failed, see $folder/build.log"
  fi
}

# Run every bench run from a random start and keep its port trace
# Runs without a start of their own get random register values from seed 1.
run_variant() {
  local name=$1
  local folder=$out/$name
  local number=0
  for run in "${bench_runs[@]}"; do
    number=$((number + 1))
    local arguments
    read -r -a arguments <<< "$run"
    if [[ "$run" != *rand+reset* ]]; then
      arguments+=(+verilator+rand+reset+2 +verilator+seed+1)
    fi
    timeout "$time_limit" "$folder/obj/Vfmc_top_tb" "${arguments[@]}" +period_ns=10 > "$folder/run$number.log" 2>&1
    [ $? -eq 124 ] && fail "$name: run $run timed out after $time_limit s"
    grep '^TRACE ' "$folder/run$number.log" > "$folder/run$number.trace"
    [ -s "$folder/run$number.trace" ] || fail "$name: run $run printed no trace"
  done
}

echo "port_trace: building the design and ${#variants[@]} variants with $(verilator --version)"
build_variant design "" "" ""
run_variant design
for number in $(seq 1 ${#bench_runs[@]}); do
  grep -q '^BENCH PASS' "$out/design/run$number.log" || fail "design: run ${bench_runs[$((number - 1))]} did not pass"
done

printf '%-8s %-60s %-6s %s\n' variant run bench trace > "$out/summary.txt"
changed_broken=0
for entry in "${variants[@]}"; do
  IFS='#' read -r name file text replacement <<< "$entry"
  build_variant "$name" "$file" "$text" "$replacement"
  run_variant "$name"
  for number in $(seq 1 ${#bench_runs[@]}); do
    verdict=fail
    grep -q '^BENCH PASS' "$out/$name/run$number.log" && verdict=pass
    if cmp -s "$out/design/run$number.trace" "$out/$name/run$number.trace"; then
      trace=same
    else
      first=$(diff "$out/design/run$number.trace" "$out/$name/run$number.trace" | grep -m1 '^[<>] TRACE' | awk '{print $3}')
      trace="differs from cycle $first"
      [ "$name" = broken ] && changed_broken=1
    fi
    printf '%-8s %-60s %-6s %s\n' "$name" "${bench_runs[$((number - 1))]}" "$verdict" "$trace" >> "$out/summary.txt"
  done
done
cat "$out/summary.txt"
[ $changed_broken -eq 1 ] || fail "the broken variant left every trace unchanged"
for entry in "${variants[@]}"; do
  name=${entry%%#*}
  [ "$name" = broken ] && continue
  echo "PROBE FIGURE ${name}_runs_with_changed_trace $(awk -v v="$name" '$1 == v && /differs/' "$out/summary.txt" | wc -l)"
done

# Activation of each survivor in the design runs, summed over instances
for name in m5 m12 m108; do
  total=$(cat "$out"/design/run*.log | awk -v v="$name" '$1 == "ACTIVATION" && $2 == v {sum += $4; seen++} END {if (seen == 0) print "none"; else print sum}')
  [ "$total" = none ] && fail "no activation count of $name in the design runs"
  echo "PROBE FIGURE ${name}_activations $total"
done
echo "PROBE DONE"
