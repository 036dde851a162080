#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/scan_shift_sim.sh fmc_group|fmc_top [netlist] [chain report]}
netlist=${2:-build/$level/results/3_place.v}
chains=${3:-build/$level/reports/3_scan_chains.rpt}
out=${SCAN_SIM_OUT:-build/$level/scan_sim}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
sram_lib=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib
mkdir -p "$out"

# Pick the level's netlists and chains
# The top holds the partition's own placed netlist, so all 14 chains are
# shifted there.
sources=("$netlist")
length_args=()
defines=()
srams=("$sram_lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib")
if [ "$level" = fmc_top ]; then
  group_netlist=${GROUP_NETLIST:-build/fmc_group/results/3_place.v}
  group_chains=${GROUP_CHAINS:-build/fmc_group/reports/3_scan_chains.rpt}
  sources+=("$group_netlist")
  defines+=(-DTOP_LEVEL)
  srams+=("$sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib")
  while read -r _ chain _ _ _ length _; do
    for copy in 0 1 2 3; do
      length_args+=("+length_$((3 * copy + chain))=$length")
    done
  done < "$group_chains"
fi
while read -r _ chain _ _ _ length _; do
  length_args+=("+length_$chain=$length")
done < "$chains"
echo "Scan sim: $level from $netlist, chains ${length_args[*]}"

# Write cell models from the kit's Liberty
# The clock gate has no Liberty function, so it has a model of its own, and
# the SRAMs stay black boxes because shifting never reads them.
yosys -q -p "read_liberty -ignore_miss_func $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $out/cells.v"
read_srams=$(printf 'read_liberty -lib %s; ' "${srams[@]}")
yosys -q -p "$read_srams write_verilog -noattr -blackboxes $out/srams.v"
# Watch the scan enable of every flop
# The shift constraints drop hold into flops' D pins on the lane buffer's
# crossings, since no flop stores its D pin in shift mode. Each flop model
# reports to the bench at every clock edge, and the bench fails if any
# scan flop had its enable low or any flop without a scan input was clocked.
python3 - "$out/cells.v" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
count = {"scan": 0, "plain": 0}

def watch(match):
    name, body = match.group(1), match.group(2)
    if not re.search(r"always @\(posedge CLK", body):
        return match.group(0)
    if re.search(r"\binput SCE;", body):
        count["scan"] += 1
        probe = "  always @(posedge CLK) scan_shift_tb.flop_edge(1'b1, SCE);\n"
    else:
        count["plain"] += 1
        probe = "  always @(posedge CLK) scan_shift_tb.flop_edge(1'b0, 1'b0);\n"
    return f"module {name}{body}{probe}endmodule"

text = re.sub(r"module (\w+)(\(.*?)endmodule", watch, text, flags=re.S)
if count["scan"] == 0:
    sys.exit("no scan flop model found in the cell models")
open(path, "w").write(text)
print(f"Scan sim: enable probes in {count['scan']} scan flop and {count['plain']} other flop models")
PYTHON
echo "Scan sim: cell models in $out/cells.v and $out/srams.v"

# Compile and run
if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "${defines[@]}" tests/scan/scan_shift_tb.sv \
  tests/scan/sg13g2_slgcp_1.v "$out/cells.v" "$out/srams.v" "${sources[@]}" > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  exit 1
fi
echo "Scan sim: compiled, shifting"
vvp -n "$out/scan_shift.vvp" "${length_args[@]}" | tee "$out/scan_shift.log"
grep -q "^SCAN SHIFT PASS" "$out/scan_shift.log"
