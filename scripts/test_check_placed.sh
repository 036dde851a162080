#!/usr/bin/env bash
# Bad inputs for the placed database gate
set -euo pipefail
cd "$(dirname "$0")/.."

: "${CHECK_DB:?CHECK_DB names the placed database}"
: "${CHECK_SDC:?CHECK_SDC names the constraints}"
: "${SLOW_LIB_FILES:?SLOW_LIB_FILES names the slow Liberty files}"
scratch=build/check_faults
mkdir -p "$scratch"
good_db=$CHECK_DB
good_sdc=$CHECK_SDC
failures=0

# Expect the gate to fail on one bad input, at the named rule
expect_fail() {
  local name=$1
  local rule=$2
  echo "fault $name: running the gate"
  if CHECK_OUT=$scratch/$name openroad -exit -no_init -threads 4 scripts/check_placed.tcl > "$scratch/$name.log" 2>&1; then
    echo "fault $name: NOT caught"
    failures=$((failures + 1))
  elif grep -q "^FAIL  $rule" "$scratch/$name.log"; then
    echo "fault $name: caught by rule '$rule'"
  else
    echo "fault $name: the gate failed, but not at rule '$rule'"
    failures=$((failures + 1))
  fi
}

# Write a constraint that names no object
{ cat "$good_sdc"; echo 'set_input_delay -clock core_clk 1.0 [get_ports no_such_port]'; } > $scratch/unmatched.sdc
CHECK_SDC="$scratch/unmatched.sdc" expect_fail unmatched_constraint "constraints match"

# Drop the output delays so that the output ports lose their constraints
grep -v 'set_output_delay' "$good_sdc" > $scratch/unconstrained.sdc
CHECK_SDC="$scratch/unconstrained.sdc" expect_fail unconstrained_endpoint "constrained endpoints"

# Move a macro off the core and free it
openroad -exit -no_init > $scratch/make_bad_db.log 2>&1 <<TCL
read_db $good_db
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    \$inst setPlacementStatus PLACED
    \$inst setLocation 0 0
    break
  }
}
write_db $scratch/bad_macro.odb
TCL
openroad -exit -no_init > $scratch/make_bad_supply.log 2>&1 <<TCL
read_db $good_db
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  foreach iterm [\$inst getITerms] {
    if {[[\$iterm getMTerm] getSigType] eq "POWER"} {
      \$iterm disconnect
      break
    }
  }
}
write_db $scratch/bad_supply.odb
TCL
CHECK_DB="$scratch/bad_macro.odb" expect_fail illegal_macro "macros"
CHECK_DB="$scratch/bad_supply.odb" expect_fail unconnected_supply "supply pins"

if [ "$failures" -ne 0 ]; then
  echo "FAULTS FAIL: $failures bad inputs passed the gate"
  exit 1
fi
echo "FAULTS PASS: every bad input failed the gate"
