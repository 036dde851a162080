#!/usr/bin/env bash
# Bad inputs for the cell kind table
set -euo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
scratch=build/cells/faults
mkdir -p "$scratch"
netlist=build/fmc_group/results/1_synth.v
placed=build/fmc_group/results/3_place.odb
final=build/fmc_group/final.odb
failures=0

# Expect the script to fail on one bad input, with the given message
expect_fail() {
  local name=$1
  local message=$2
  shift 2
  echo "fault $name: running the table"
  if "$@" --scratch "$scratch/$name" > "$scratch/$name.log" 2>&1; then
    echo "fault $name: NOT caught"
    failures=$((failures + 1))
  elif grep -q "^CELL KINDS FAIL: .*$message" "$scratch/$name.log"; then
    echo "fault $name: caught, $(grep '^CELL KINDS FAIL' "$scratch/$name.log" | cut -c1-100)"
  else
    echo "fault $name: the script failed, but not with '$message'"
    failures=$((failures + 1))
  fi
}

# Point at a database that does not exist
expect_fail missing_database "is missing" \
  "$python" scripts/cell_kinds.py --level fmc_group $netlist $placed $scratch/no_such.odb

# Put a line into an instance that the reader cannot take
awk 'NR == 30002 { print "    .A(stray;" } { print }' $netlist > $scratch/stray_line.v
expect_fail unread_line "not understood" \
  "$python" scripts/cell_kinds.py --level fmc_group $scratch/stray_line.v $placed $final

# Cut the netlist off in the middle
head -n 60000 $netlist > $scratch/short.v
expect_fail short_netlist "incomplete" \
  "$python" scripts/cell_kinds.py --level fmc_group $scratch/short.v $placed $final

# Cut the database off in the middle
head -c 2000000 $placed > $scratch/short.odb
expect_fail broken_database "ended with code" \
  "$python" scripts/cell_kinds.py --level fmc_group $netlist $scratch/short.odb $final

# Give the dump no time
expect_fail time_out "timed out" \
  "$python" scripts/cell_kinds.py --level fmc_group $netlist $placed $final --timeout 1

# Hide the database tool
expect_fail no_openroad "not installed" \
  env PATH=/usr/bin:/bin "$python" scripts/cell_kinds.py --level fmc_group $netlist $placed $final

# Rename one repair buffer, which must then count as other
echo "fault unknown_name: renaming one buffer of the placed database"
openroad -exit -no_init > $scratch/rename.log 2>&1 <<TCL
read_db $placed
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[string match fanout* [\$inst getName]]} {
    \$inst rename mystery_cell
    break
  }
}
write_db $scratch/renamed.odb
TCL
if "$python" scripts/cell_kinds.py --level fmc_group $netlist $scratch/renamed.odb $final \
    --scratch $scratch/unknown_name > $scratch/unknown_name.log 2>&1 &&
    grep -q "^  placed: 24,357 instances, 1 other$" $scratch/unknown_name.log &&
    grep -Eq "^other +0 +1 +0" $scratch/unknown_name.log; then
  echo "fault unknown_name: caught, the buffer is counted as other and the total holds"
else
  echo "fault unknown_name: NOT caught, see $scratch/unknown_name.log"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "FAULTS FAIL: $failures bad inputs were not caught"
  exit 1
fi
echo "FAULTS PASS: every bad input was caught"
