#!/usr/bin/env bash
# Bad inputs for the electromigration check
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-fmc_group}
good=build/signoff/$level/ir
scratch=build/em_faults
seconds=${EM_SECONDS:-1800}
lef=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
failures=0

for input in "$good/VDD.current.csv" "$good/VSS.current.csv" "$lef"; do
  if [ ! -f "$input" ]; then
    echo "em faults: FAIL, $input is missing"
    exit 1
  fi
done
rm -rf "$scratch"
mkdir -p "$scratch"

# Run the check on one case folder, within the time limit
run_check() {
  local name=$1 status
  shift
  timeout "${limit:-$seconds}" openroad -python -exit -no_splash -no_init -threads 4 scripts/em_check.py "$level" \
    --ir "$scratch/$name" --report "$scratch/$name.rpt" "$@" > "$scratch/$name.log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    echo "em: timed out after ${limit:-$seconds} s" >> "$scratch/$name.log"
  fi
  return "$status"
}

# Expect the check to fail on one case, for the named reason
# A crash or a time-out fails the check without a verdict line.
expect_fail() {
  local name=$1
  local reason=$2
  shift 2
  echo "em fault $name: running the check"
  if run_check "$name" "$@"; then
    echo "em fault $name: NOT caught"
    failures=$((failures + 1))
  elif ! grep -q "^EM CHECK PASS" "$scratch/$name.log" && grep -q -- "$reason" "$scratch/$name.log"; then
    echo "em fault $name: caught, $(grep -m1 -- "$reason" "$scratch/$name.log" | cut -c1-160)"
  else
    echo "em fault $name: the check failed for another reason, see $scratch/$name.log"
    failures=$((failures + 1))
  fi
}

# Copy the good VDD currents into a case folder
new_case() {
  mkdir -p "$scratch/$1"
  cp "$good/VDD.current.csv" "$scratch/$1/VDD.current.csv"
}

# Print the line number of the largest current between two layers
largest() {
  awk -F, -v from="$1" -v to="$2" \
    'NR > 1 && $1 == from && $4 == to && $7 + 0 > best { best = $7 + 0; line = NR } END { print line }' \
    "$good/VDD.current.csv"
}

# Multiply the current of one line by a factor
scale_line() {
  local file=$1 line=$2 factor=$3
  awk -F, -v OFS=, -v line="$line" -v factor="$factor" \
    'NR == line { $7 = sprintf("%.3e", $7 * factor) } { print }' "$file" > "$file.new" && mv "$file.new" "$file"
}

# Clean copy, which must pass
new_case clean
echo "em fault clean: running the check on an unchanged copy"
if run_check clean --nets VDD && grep -q "^EM CHECK PASS" "$scratch/clean.log"; then
  echo "em fault clean: passes, as it must"
else
  echo "em fault clean: FAILED on unchanged inputs, see $scratch/clean.log"
  failures=$((failures + 1))
fi

# Ten times the worst rail current
new_case wire_current
line=$(largest Metal1 Metal1)
scale_line "$scratch/wire_current/VDD.current.csv" "$line" 10
expect_fail wire_current "over limit: .*VDD.current.csv:$line VDD Metal1" --nets VDD

# Thirty times the current of the busiest Via1
new_case via_current
line=$(largest Metal1 Metal2)
scale_line "$scratch/via_current/VDD.current.csv" "$line" 30
expect_fail via_current "over limit: VDD Via1 " --nets VDD

# A coordinate that is not a number
new_case unparsed_line
echo "Metal1,10.0000,1o.0000,Metal1,12.0000,10.0000,1.000e-06" >> "$scratch/unparsed_line/VDD.current.csv"
expect_fail unparsed_line "unparsed: .*could not convert" --nets VDD

# A wire where the net has no metal
new_case off_metal
echo "Metal1,1.0000,1.0000,Metal1,3.0000,1.0000,1.000e-06" >> "$scratch/off_metal/VDD.current.csv"
expect_fail off_metal "no shape: .*is off the VDD metal" --nets VDD

# A via segment where the net has no via
new_case off_via
echo "Metal1,1.0000,1.0000,Metal2,1.0000,1.0000,1.000e-06" >> "$scratch/off_via/VDD.current.csv"
expect_fail off_via "no shape: .*0 Via1 vias of VDD" --nets VDD

# A layer outside the table
new_case unknown_layer
echo "Metal9,10.0000,10.0000,Metal9,12.0000,10.0000,1.000e-06" >> "$scratch/unknown_layer/VDD.current.csv"
expect_fail unknown_layer "no limit: .*Metal9 to Metal9" --nets VDD

# A file with its header only
mkdir -p "$scratch/empty_file"
head -1 "$good/VDD.current.csv" > "$scratch/empty_file/VDD.current.csv"
expect_fail empty_file "unparsed: .*holds no segments" --nets VDD

# No VSS currents beside the VDD ones
new_case missing_file
expect_fail missing_file "missing: .*VSS.current.csv does not exist" --nets VDD VSS

# A kit LEF whose Metal2 limit differs from the table
new_case kit_changed
awk '/^LAYER Metal2/ { inside = 1 } inside && /DCCURRENTDENSITY/ { sub(/AVERAGE 2/, "AVERAGE 2.5") } /^END Metal2/ { inside = 0 } { print }' \
  "$lef" > "$scratch/kit_changed.lef"
expect_fail kit_changed "kit: Metal2 is 2.0 in the table, 2.5" --nets VDD --lef "$scratch/kit_changed.lef"

# A layout file that is not a database, which stops the reader
new_case broken_layout
head -c 4096 "$good/VDD.current.csv" > "$scratch/broken_layout.odb"
expect_fail broken_layout "not an OpenDB Database" --nets VDD --odb "$scratch/broken_layout.odb"

# Too little time
new_case time_out
limit=3 expect_fail time_out "timed out after 3 s" --nets VDD

if [ "$failures" -ne 0 ]; then
  echo "em faults: FAIL, $failures cases did not behave"
  exit 1
fi
echo "em faults: PASS, the clean copy passed and every bad input failed the check"
