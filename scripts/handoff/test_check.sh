#!/usr/bin/env bash
# Bad views for the hand-off check
set -euo pipefail
cd "$(dirname "$0")/../.."

good=$(realpath "${HANDOFF_GOOD:-build/handoff}")
scratch=${HANDOFF_FAULTS:-build/handoff_faults/faults}
python=${PYTHON_EXE:-python3}
passed=0
failed=0
if [ ! -s "$good/MANIFEST.txt" ]; then
  echo "faults: no views in $good, run make handoff first"
  exit 1
fi
mkdir -p "$scratch"

# Link the good views into a tree of their own
# Links keep the copies cheap. A file that a fault changes is copied first,
# so that the good views are never written through a link.
new_tree() {
  tree=$scratch/$1
  rm -rf "$tree"
  for level in fmc_group fmc_top fmc_top_eco1; do
    mkdir -p "$tree/work/$level"
    cp -rs "$good/$level" "$tree/$level"
    cp "$good/work/$level/stage.json" "$tree/work/$level/"
  done
}

own_copy() {
  cp --remove-destination "$(readlink -f "$1")" "$1"
}

list_views() {
  python3 scripts/handoff/manifest.py "$tree" > "$tree.manifest.log"
}

# Expect the check to fail on the tree, with the named text
expect_fail() {
  local name=$1
  local text=$2
  echo "fault $name: running the check"
  if "$python" scripts/handoff/check.py "$tree" > "$scratch/$name.log" 2>&1; then
    echo "fault $name: NOT caught"
    failed=$((failed + 1))
  elif grep -q -- "$text" "$scratch/$name.log"; then
    echo "fault $name: caught, $(grep -m1 -- "$text" "$scratch/$name.log")"
    passed=$((passed + 1))
  else
    echo "fault $name: the check failed for another reason, see $scratch/$name.log"
    failed=$((failed + 1))
  fi
}

# Plant a build machine path in an SDC
new_tree sdc_path
own_copy "$tree/fmc_group/fmc_group.func.sdc"
echo "read_sdc /tmp/fmc_group.extra.sdc" >> "$tree/fmc_group/fmc_group.func.sdc"
list_views
expect_fail sdc_path "FAIL  sdc fmc_group.func stands alone: line [0-9]* contains '/tmp'"

# Plant the sign-off procedures in an SDC
new_tree sdc_sourced
own_copy "$tree/fmc_top/fmc_top.shift.sdc"
sed -i '/^current_design/a source /opt/signoff/sdc.tcl' "$tree/fmc_top/fmc_top.shift.sdc"
list_views
expect_fail sdc_sourced "FAIL  sdc fmc_top.shift stands alone: line [0-9]* contains 'source'"

# Move one input budget off the sign-off number
new_tree sdc_budget
own_copy "$tree/fmc_group/fmc_group.func.sdc"
sed -i '0,/^set_input_delay 6.000000/s//set_input_delay 5.000000/' "$tree/fmc_group/fmc_group.func.sdc"
list_views
expect_fail sdc_budget "differs from the budget 6.0"

# Name a port that does not exist
new_tree sdc_unmatched
own_copy "$tree/fmc_group/fmc_group.func.sdc"
echo "set_load 0.020000 [get_ports {no_such_port}]" >> "$tree/fmc_group/fmc_group.func.sdc"
list_views
expect_fail sdc_unmatched "FAIL  sdc fmc_group.func read on fmc_group.v: .*no_such_port"

# Give the fast view the slow corner's library
new_tree lib_corner
rm "$tree/fmc_group/fmc_group_fast.lib"
sed 's/^library (fmc_group_slow)/library (fmc_group_fast)/' "$good/fmc_group/fmc_group_slow.lib" > "$tree/fmc_group/fmc_group_fast.lib"
list_views
expect_fail lib_corner "nom_voltage 1.08 is not the fast corner's 1.32"

# Drop a view
new_tree missing_view
rm "$tree/fmc_top/fmc_top.lef"
list_views
expect_fail missing_view "fmc_top/fmc_top.lef missing"

# Empty a view
new_tree empty_view
rm "$tree/fmc_group/fmc_group.v"
touch "$tree/fmc_group/fmc_group.v"
list_views
expect_fail empty_view "fmc_group/fmc_group.v empty"

# Move a pin off the edges
new_tree lef_pin
own_copy "$tree/fmc_group/fmc_group.lef"
sed -i '0,/^\( *\)RECT .*/s//\1RECT  500 500 500.2 501 ;/' "$tree/fmc_group/fmc_group.lef"
list_views
expect_fail lef_pin "is off the edges"

# Change a view after the manifest was written
new_tree stale_manifest
list_views
own_copy "$tree/fmc_top/fmc_top.shift.sdc"
echo "# edited" >> "$tree/fmc_top/fmc_top.shift.sdc"
expect_fail stale_manifest "fmc_top/fmc_top.shift.sdc does not match its sha256"

# Move a budget of release 1.1's block off its sign-off number
new_tree eco_sdc_budget
own_copy "$tree/fmc_top_eco1/fmc_top.func.sdc"
sed -i '0,/^set_input_delay 4.000000/s//set_input_delay 3.000000/' "$tree/fmc_top_eco1/fmc_top.func.sdc"
list_views
expect_fail eco_sdc_budget "FAIL  sdc fmc_top_eco1/fmc_top.func budgets: .*differs from the budget 4.0"

# Slide a pin of release 1.1's block along its edge
# The pin stays on the edge, so only the comparison with release 1.0 sees it.
new_tree eco_abstract
own_copy "$tree/fmc_top_eco1/fmc_top.lef"
sed -i '0,/^\( *\)RECT  2240.06 2229.2 2240.26 2230.2 ;/s//\1RECT  2250.06 2229.2 2250.26 2230.2 ;/' \
  "$tree/fmc_top_eco1/fmc_top.lef"
list_views
expect_fail eco_abstract "fmc_top_eco1/fmc_top.lef differs from fmc_top/fmc_top.lef"

# Rename a register that the ECO adds
new_tree eco_register
own_copy "$tree/fmc_top_eco1/fmc_top.v"
sed -i 's/u_regfile\.keep_all\b/u_regfile.keep_every/g' "$tree/fmc_top_eco1/fmc_top.v"
list_views
expect_fail eco_register "fmc_top_eco1/fmc_top.v has no register u_regfile.keep_all"

# Build release 1.1's views from release 1.0's run
new_tree eco_same_run
"$python" - "$tree/work/fmc_top_eco1/stage.json" "$tree/work/fmc_top/stage.json" <<'PY'
import json, sys
eco = json.load(open(sys.argv[1]))
release = json.load(open(sys.argv[2]))
eco.update({key: release[key] for key in ("run", "report_sha256", "report_written") if key in release})
json.dump(eco, open(sys.argv[1], "w"), indent=2)
PY
list_views
expect_fail eco_same_run "fmc_top_eco1/ and fmc_top/ come from the same sign-off run"

# Change the patch after the views were built
new_tree eco_patch_changed
list_views
sed -i 's/^\(eco fmc_top_eco1\/ patch \S* sha256 \)[0-9a-f]*/\1'"$(printf '0%.0s' {1..64})"'/' "$tree/MANIFEST.txt"
expect_fail eco_patch_changed "eco/eco1.patch changed since the views were built"

# Merge the partition into a block whose GDS lacks it
# The block's GDS already holds the partition, so this branch of the GDS
# step is tried on a copy with the partition's cell emptied.
echo "gds merge: emptying fmc_group in a copy of the block's GDS"
"$python" - "$good/fmc_top/fmc_top.gds" "$scratch/hollow_top.gds" "$good/fmc_group/fmc_group.gds" "$scratch/changed_group.gds" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("fmc_group")
layout.prune_subcells(cell.cell_index(), -1)
cell.clear()
layout.write(sys.argv[2])
group = db.Layout()
group.read(sys.argv[3])
group.top_cell().shapes(group.layer(8, 0)).insert(db.Box(10000, 10000, 10400, 10400))
group.write(sys.argv[4])
PY
if "$python" scripts/handoff/gds.py fmc_top "$scratch/hollow_top.gds" "$scratch/merged_top.gds" \
    --partition "$good/fmc_group/fmc_group.gds" > "$scratch/gds_merge.log" 2>&1 \
  && grep -q "holds no cells in fmc_top, merging" "$scratch/gds_merge.log" \
  && grep -q "matches the partition's GDS" "$scratch/gds_merge.log"; then
  echo "gds merge: merged and matched, $(grep -m1 matches "$scratch/gds_merge.log")"
  passed=$((passed + 1))
else
  echo "gds merge: FAILED, see $scratch/gds_merge.log"
  failed=$((failed + 1))
fi

# Refuse a partition that differs from the one in the block
echo "gds fault changed_partition: running the GDS step"
if "$python" scripts/handoff/gds.py fmc_top "$good/fmc_top/fmc_top.gds" "$scratch/unused_top.gds" \
    --partition "$scratch/changed_group.gds" > "$scratch/changed_partition.log" 2>&1; then
  echo "gds fault changed_partition: NOT caught"
  failed=$((failed + 1))
elif grep -q "fmc_group differs: fmc_group shapes" "$scratch/changed_partition.log"; then
  echo "gds fault changed_partition: caught, $(grep -m1 FAIL "$scratch/changed_partition.log")"
  passed=$((passed + 1))
else
  echo "gds fault changed_partition: failed for another reason, see $scratch/changed_partition.log"
  failed=$((failed + 1))
fi

echo "handoff faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
