#!/usr/bin/env bash
# Bound block bench checks
set -uo pipefail
cd "$(dirname "$0")/.."/..

usage="usage: tests/bind_checks/run.sh [--faults | --flat]"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
out=build/bind_checks
time_limit=${BIND_SECONDS:-120}
cell_lib=$flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
clock_gate_model=tests/scan/sg13g2_slgcp_1.v
sram_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
  "$sram_dir/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
bench_files=(tb/fmc_top_tb.sv tests/bind_checks/fmc_bind_checks.sv)

mode=rtl
case ${1:-} in
  "") ;;
  --faults) mode=faults ;;
  --flat) mode=flat ;;
  *) echo "$usage"; exit 2 ;;
esac

# Stop with the verdict line
fail() {
  echo "bind checks: $1"
  echo "BIND CHECKS FAIL"
  exit 1
}

# Check the tools and inputs
for tool in verilator yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
echo "bind checks: $(verilator --version)"
for input in "$cell_lib" "$clock_gate_model" "${sram_models[@]}" "${bench_files[@]}" design.json; do
  [ -f "$input" ] || fail "missing input: $input"
done
if ! listing=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json); then
  fail "cannot read the file list of design.json"
fi
mapfile -t rtl_files <<< "$listing"
for name in "${rtl_files[@]}"; do
  [ -f "$name" ] || fail "missing input: $name"
done
if ! listing=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json); then
  fail "cannot read the bench runs of design.json"
fi
mapfile -t bench_runs <<< "$listing"
[ ${#bench_runs[@]} -ge 12 ] || fail "design.json lists ${#bench_runs[@]} bench runs, 12 expected"

# Write cell models from the kit's Liberty
# The clock gate has no Liberty function and takes the scan simulation's model.
mkdir -p "$out"
echo "bind checks: writing cell models from $(basename "$cell_lib")"
if ! yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells.body.v" > "$out/cells.log" 2>&1; then
  cat "$out/cells.log"
  fail "yosys could not write the cell models"
fi
{
  echo "// Written by tests/bind_checks/run.sh from $cell_lib"
  cat "$out/cells.body.v"
} > "$out/cells.v"
rm -f "$out/cells.body.v"

# Build the bench on one set of design files
# Arguments: build name, then the design files
build() {
  local name=$1
  shift
  local folder=$out/$name
  local begin
  mkdir -p "$folder"
  echo "bind checks: $name: building with Verilator, $# design files"
  begin=$(date +%s)
  if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      -DFUNCTIONAL --timescale 1ns/1ps --top-module fmc_top_tb -Mdir "$folder/obj" \
      "$@" "$out/cells.v" "$clock_gate_model" "${sram_models[@]}" "${bench_files[@]}" \
      > "$folder/build.log" 2>&1; then
    grep '%Error' "$folder/build.log" | head -20
    fail "$name build failed, see $folder/build.log"
  fi
  echo "bind checks: $name: built in $(($(date +%s) - begin)) s"
}

# Run the bench once and judge its log
# Arguments: build name, run tag, then the plusargs. Returns 0 on a pass.
run_bench() {
  local name=$1
  local tag=$2
  shift 2
  local log=$out/$name/$tag.log
  local status
  local begin
  begin=$(date +%s%N)
  timeout "$time_limit" "$out/$name/obj/Vfmc_top_tb" "$@" +period_ns=10 > "$log" 2>&1
  status=$?
  echo "bind checks: $name $tag: ran in $((($(date +%s%N) - begin) / 1000000)) ms, exit $status"
  grep -E '^(bind checks|BENCH)' "$log" | sed 's/^/    /'
  if [ $status -eq 124 ]; then
    echo "bind checks: $name $tag: time-out after $time_limit s"
    return 1
  fi
  if grep -q '^BENCH FAIL' "$log"; then
    echo "bind checks: $name $tag: failed"
    return 1
  fi
  if grep -qE '%Error|\$error' "$log"; then
    echo "bind checks: $name $tag: error printed, see $log"
    return 1
  fi
  # Verilator's own report lines start with a dash and are not counted
  if [ "$(grep -vE '^[[:space:]]*$|^- ' "$log" | tail -1)" != "BENCH PASS" ]; then
    echo "bind checks: $name $tag: the last line is not BENCH PASS, see $log"
    return 1
  fi
  if ! grep -qE '^bind checks: 18 SRAMs, [0-9]+ port edges checked' "$log" ||
     [ "$(grep -cE '^bind checks: u_group[0-3] compressor gate, 1 found' "$log")" -ne 4 ]; then
    echo "bind checks: $name $tag: the counts do not show 18 SRAMs and 4 compressor gates"
    return 1
  fi
  if [ $status -ne 0 ]; then
    echo "bind checks: $name $tag: the simulation exited with $status"
    return 1
  fi
  return 0
}

# Expect one run to fail for the named reason
# Arguments: build name, run tag, text expected after BENCH FAIL, then the plusargs
unexpected=0
expect_fail() {
  local name=$1
  local tag=$2
  local expected=$3
  shift 3
  if run_bench "$name" "$tag" "$@"; then
    echo "bind checks: fault $name $tag: NOT caught"
    unexpected=1
  elif grep -qE "^BENCH FAIL .*$expected" "$out/$name/$tag.log"; then
    echo "bind checks: fault $name $tag: caught"
  else
    echo "bind checks: fault $name $tag: failed for another reason, see $out/$name/$tag.log"
    unexpected=1
  fi
}

# Split one design.json run into a tag and its plusargs
run_tag() {
  sed -n 's/^+test=\([a-z_]*\).*/\1/p' <<< "$1"
}

case $mode in
  rtl)
    build rtl "${rtl_files[@]}"
    for run in "${bench_runs[@]}"; do
      read -r -a plusargs <<< "$run"
      run_bench rtl "$(run_tag "$run")" "${plusargs[@]}" || unexpected=1
    done
    ;;

  faults)
    fault_dir=$out/fault_sources
    mkdir -p "$fault_dir/late_sync" "$fault_dir/gate_on" "$fault_dir/men_high"

    # Release the group's core reset at the next clock edge
    # Only u_core_reset_sync takes the late copy, the other synchronizers keep theirs.
    sed 's/^  fmc_reset_sync u_core_reset_sync (/  fmc_reset_sync_late u_core_reset_sync (/' rtl/fmc_group.sv \
      > "$fault_dir/late_sync/fmc_group.sv"
    cat > "$fault_dir/late_sync/fmc_reset_sync_late.sv" << 'EOF'
// Reset synchronizer, fault copy written by tests/bind_checks/run.sh
module fmc_reset_sync_late (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage1 <= 1'b0;
    else stage1 <= 1'b1;
  end

  always_ff @(posedge clk) stage2 <= stage1;

  assign rst_sync_n = stage2 | test_mode;

endmodule
EOF
    grep -q 'fmc_reset_sync_late u_core_reset_sync' "$fault_dir/late_sync/fmc_group.sv" ||
      fail "the late synchronizer was not placed in the fmc_group copy"
    late_files=()
    for name in "${rtl_files[@]}"; do
      case $name in
        rtl/fmc_group.sv) late_files+=("$fault_dir/late_sync/fmc_reset_sync_late.sv" "$fault_dir/late_sync/fmc_group.sv") ;;
        *) late_files+=("$name") ;;
      esac
    done

    # Hold the compressor's clock gate enabled
    sed 's/\.enable      (busy | start | !rst_n),/.enable      (1'"'"'b1),/' rtl/fmc_compressor.sv \
      > "$fault_dir/gate_on/fmc_compressor.sv"
    grep -q "\.enable      (1'b1)," "$fault_dir/gate_on/fmc_compressor.sv" ||
      fail "the enable was not tied in the fmc_compressor copy"
    gate_files=("${rtl_files[@]/#rtl\/fmc_compressor.sv/$fault_dir/gate_on/fmc_compressor.sv}")

    # Tie the trace SRAMs' port A memory enable high
    sed 's/\.A_MEN       (read_enable),/.A_MEN       (1'"'"'b1),/' rtl/fmc_sram_1024x32.sv \
      > "$fault_dir/men_high/fmc_sram_1024x32.sv"
    grep -q "\.A_MEN       (1'b1)," "$fault_dir/men_high/fmc_sram_1024x32.sv" ||
      fail "A_MEN was not tied in the fmc_sram_1024x32 copy"
    men_files=("${rtl_files[@]/#rtl\/fmc_sram_1024x32.sv/$fault_dir/men_high/fmc_sram_1024x32.sv}")

    build late_sync "${late_files[@]}"
    build gate_on "${gate_files[@]}"
    build men_high "${men_files[@]}"
    expect_fail late_sync resets "port [AB] enabled at its clock edge" \
      +test=resets +verilator+rand+reset+2 +verilator+seed+7
    expect_fail late_sync phases "port [AB] enabled at its clock edge" +test=phases
    expect_fail gate_on marker "compressor clock ran [0-9]+ times" +test=marker
    expect_fail men_high marker "port A enabled at its clock edge" +test=marker
    ;;

  flat)
    # Write the flat netlist with the kit cells and macros as black boxes
    # write_verilog leaves $bwmux as a cell that Verilator cannot resolve, so
    # bwmuxmap turns it into plain logic first.
    sram_libs=()
    for macro in RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
      lib=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
      [ -f "$lib" ] || fail "missing input: $lib"
      sram_libs+=("$lib")
    done
    mkdir -p "$out/flat"
    echo "bind checks: flat: writing the flat netlist with yosys"
    begin=$(date +%s)
    if ! yosys -q -l "$out/flat/yosys.log" -p "
        read_liberty -lib $cell_lib ${sram_libs[*]}
        read_slang ${rtl_files[*]}
        hierarchy -top fmc_top
        proc
        flatten
        opt_clean
        bwmuxmap
        write_verilog -noattr $out/flat/fmc_top.body.v" > /dev/null 2>&1; then
      tail -20 "$out/flat/yosys.log"
      fail "yosys could not write the flat netlist"
    fi
    {
      echo "// Written by tests/bind_checks/run.sh, fmc_top flattened by yosys"
      cat "$out/flat/fmc_top.body.v"
    } > "$out/flat/fmc_top.v"
    rm -f "$out/flat/fmc_top.body.v"
    echo "bind checks: flat: netlist written in $(($(date +%s) - begin)) s, $(grep -c '^module ' "$out/flat/fmc_top.v") module"
    build flat "$out/flat/fmc_top.v"
    run_bench flat marker +test=marker || unexpected=1
    run_bench flat resets +test=resets +verilator+rand+reset+2 +verilator+seed+7 || unexpected=1
    ;;
esac

if [ $unexpected -ne 0 ]; then
  echo "BIND CHECKS FAIL"
  exit 1
fi
echo "BIND CHECKS PASS"
