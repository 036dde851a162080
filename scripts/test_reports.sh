#!/bin/bash
# Fault test of the hand-off report generators
set -u
work=$(realpath -m "${1:?fault folder}")
signoff=${REPORTS_SIGNOFF:-build/signoff}
top_signoff=${REPORTS_TOP_SIGNOFF:-$signoff/fmc_top}
flat=${REPORTS_FLAT:-build/reports/flat}
em=${REPORTS_EM:-build/reports/em}
top_em=${REPORTS_TOP_EM:-$em/fmc_top/em_check.rpt}
eco=${REPORTS_ECO:-}
counts=${REPORTS_COUNTS:-build/reports/handoff/exceptions}
libraries=${REPORTS_LIBS:?slow libraries of fmc_group}
cd "$(dirname "$0")/.."
rm -rf "$work"
mkdir -p "$work"
status=0

# Run a generator that must pass or fail, and name what it said
# Arguments: name, text expected in the FAIL line (empty to expect a pass), command
expect() {
  local name=$1 text=$2
  shift 2
  echo "reports fault $name: running"
  if "$@" > "$work/$name.log" 2>&1; then
    if [ -z "$text" ]; then
      echo "reports fault $name: passed as it should"
    else
      echo "reports fault $name: NOT caught"
      status=1
    fi
  elif [ -z "$text" ]; then
    echo "reports fault $name: the clean inputs failed, see $work/$name.log"
    grep -E -m1 "(^|: )FAIL " "$work/$name.log"
    status=1
  elif grep -Eq "(^|: )FAIL .*$text" "$work/$name.log"; then
    echo "reports fault $name: caught, $(grep -E -m1 "(^|: )FAIL .*$text" "$work/$name.log")"
  else
    echo "reports fault $name: failed for another reason, see $work/$name.log"
    status=1
  fi
}

# Change a copied file in place and keep its time, which the freshness checks read
# Arguments: file, then a command that reads the file on its standard input
edit() {
  local file=$1
  shift
  "$@" < "$file" > "$file.new" && touch -r "$file" "$file.new" && mv "$file.new" "$file"
}

# Copy the inputs with their times
# The layouts are linked, because the reports name the layouts they read.
copy_inputs() {
  local to=$1
  local -A runs=([fmc_group]=$signoff/fmc_group [fmc_top]=$top_signoff)
  local -A reports=([fmc_group]=$em/fmc_group/em_check.rpt [fmc_top]=$top_em)
  for level in fmc_group fmc_top; do
    mkdir -p "$to/signoff/$level" "$to/em/$level"
    (cd "${runs[$level]}" && cp -p --parents report.json ir/*.log timing/*/*/sta.tsv timing/*/*/audit.tsv \
      "$to/signoff/$level/") || return 1
    ln -s "$(realpath "${runs[$level]}/layout")" "$to/signoff/$level/layout" || return 1
    cp -p "${reports[$level]}" "$to/em/$level/" || return 1
  done
  mkdir -p "$to/flat" "$to/sdc" "$to/counts"
  cp -p "$flat"/*.txt "$to/flat/" && cp -p sdc/*.sdc "$to/sdc/" && cp -p "$counts"/*.tsv "$to/counts/" \
    && cp -p signoff/fmc_group.toml signoff/fmc_group.limits.toml "$to/"
}

summary() {
  local tree=$1
  shift
  python3 scripts/timing_summary.py --signoff "$tree/signoff" --flat "$tree/flat" --em "$tree/em" \
    --counts "$counts" --out "$tree/timing_summary.rst" ${eco:+--eco "$eco"} "$@"
}

# The Gray-bus trees hold the flat reports alone
gray() {
  python3 scripts/gray_doc.py --flat "$tree/flat" --signoff "$signoff" --top-signoff "$top_signoff" \
    --out "$tree/gray_buses.rst" ${eco:+--eco "$eco"} "$@"
}

# A fresh copy of the inputs for each fault, in $tree
# Arguments: fault name, and "flat" to copy the flat reports alone
fault_tree() {
  tree=$work/$1
  rm -rf "$tree"
  if [ "${2:-}" = flat ]; then
    mkdir -p "$tree/flat" && cp -p "$flat"/flat_gray*.txt "$tree/flat/"
  else
    copy_inputs "$tree"
  fi || { echo "reports fault $1: the inputs could not be copied"; echo "REPORTS FAULTS FAIL"; exit 1; }
}

echo "== timing summary"
fault_tree clean
expect summary_clean "" summary "$tree"

fault_tree missing_em
rm "$tree/em/fmc_top/em_check.rpt"
expect summary_missing_em "missing input: .*em_check.rpt" summary "$tree"

fault_tree cut_sta
edit "$tree/signoff/fmc_group/timing/func/slow_1p08V_125C/sta.tsv" head -n -1
expect summary_cut_sta "no end line" summary "$tree"

fault_tree unparsed_slack
edit "$tree/signoff/fmc_top/timing/shift/fast_1p32V_m40C/sta.tsv" sed '0,/^slack\t/s/^\(slack\t[a-z]*\t[a-z_]*\t[01]\t\)[-0-9.]*/\1x/'
expect summary_unparsed_slack "is not a number" summary "$tree"

fault_tree figure_off
edit "$tree/signoff/fmc_group/report.json" python3 -c '
import json, sys
report = json.load(sys.stdin)
report["figures"]["setup_slack_func_slow_1p08V_125C_ns"] += 0.1
json.dump(report, sys.stdout)'
expect summary_figure_off "setup WNS .* report.json" summary "$tree"

fault_tree cut_flat
edit "$tree/flat/flat_timing.txt" head -n -1
expect summary_cut_flat "no verdict line" summary "$tree"

fault_tree cut_em
edit "$tree/em/fmc_group/em_check.rpt" head -n -1
expect summary_cut_em "no EM CHECK verdict line" summary "$tree"

fault_tree no_budget
edit "$tree/fmc_group.toml" grep -v '_ns = '
expect summary_no_budget "no \[\[timing.port\]\] budget" summary "$tree" --partition "$tree/fmc_group.toml" \
  "$tree/fmc_group.limits.toml"

fault_tree no_reason
edit "$tree/sdc/fmc_group.func.sdc" awk 'NR > 1 && /^#/ && !done { print ""; next } /^set_max_delay/ { done = 1 } { print }'
expect summary_no_reason "has no comment block" summary "$tree" --sdc "$tree/sdc"

fault_tree old_count
touch -d '2000-01-01' "$tree/counts/fmc_top.shift.tsv"
expect summary_old_count "count again" summary "$tree" --counts "$tree/counts"

fault_tree other_flat_layout
edit "$tree/flat/flat_timing.txt" sed 's#^top: .*#top: build/signoff/fmc_top_old/layout/final.v#'
expect summary_other_flat_layout "the top layout is build/signoff/fmc_top_old" summary "$tree"

fault_tree other_em_layout
edit "$tree/em/fmc_top/em_check.rpt" sed 's#^\(em: fmc_top: read \)\S*#\1build/signoff/fmc_top_old/layout/final.odb#'
expect summary_other_em_layout "the check read build/signoff/fmc_top_old" summary "$tree"

fault_tree missing_patch
expect summary_missing_patch "missing input: .*no_such.patch" summary "$tree" --eco "$tree/no_such.patch"

# Name a patch that the block's run was not built with
if [ -n "$eco" ]; then
  fault_tree other_patch
  awk '!done && /^\+[^+]/ { $0 = $0 " // changed"; done = 1 } { print }' "$eco" > "$tree/other.patch"
  expect summary_other_patch "cannot be taken out of the patched sources" summary "$tree" --eco "$tree/other.patch"

  fault_tree no_patch
  expect summary_no_patch "so give its patch with --eco" summary "$tree" --eco ""
fi

echo "== Gray buses"
fault_tree gray flat
expect gray_clean "" gray

rm "$tree/flat/flat_gray_fast.txt"
expect gray_missing_corner "missing input: .*flat_gray_fast.txt" gray

fault_tree gray_cut flat
edit "$tree/flat/flat_gray_slow.txt" head -n 20
expect gray_cut_corner "no session line" gray

fault_tree gray_unparsed flat
edit "$tree/flat/flat_gray_fast.txt" sed '5a bit u_group1 write 3 0.2'
expect gray_unparsed "unparsed line" gray

fault_tree gray_moved_bit flat
edit "$tree/flat/flat_gray_slow.txt" sed '0,/^bit u_group2 read 3 /s/^\(bit u_group2 read 3 \)[0-9.]*/\19.500/'
expect gray_moved_bit "disagrees with its bit lines" gray

fault_tree gray_limits flat
edit "$tree/flat/flat_gray.txt" sed '1s/spread 2.0 ns/spread 4.0 ns/'
expect gray_other_limits "limits \\[4.0, 8.0\\] ns" gray

fault_tree gray_layout flat
edit "$tree/flat/flat_gray.txt" sed 's#^top: .*#top: build/signoff/fmc_top_old/layout/final.v#'
expect gray_other_layout "the top layout is build/signoff/fmc_top_old" gray

fault_tree gray_patch flat
expect gray_missing_patch "missing input: .*no_such.patch" gray --eco "$tree/no_such.patch"

echo "== exception counts"
mkdir -p "$work/counts"
expect counts_missing_odb "missing input: .*no_such.odb" env COUNT_LEVEL=fmc_group COUNT_MODE=func \
  COUNT_LIBS="$libraries" COUNT_ODB="$work/no_such.odb" COUNT_OUT="$work/counts/missing_odb.tsv" \
  openroad -exit -no_init -no_splash -threads 4 scripts/exception_counts.tcl
cp sdc/fmc_group.func.sdc "$work/counts/disabled.sdc"
echo "set_disable_timing [get_cells u_core_reset_sync.stage1*]" >> "$work/counts/disabled.sdc"
expect counts_other_command "set_disable_timing is not counted" env COUNT_LEVEL=fmc_group COUNT_MODE=func \
  COUNT_LIBS="$libraries" COUNT_SDC="$work/counts/disabled.sdc" COUNT_OUT="$work/counts/disabled.tsv" \
  openroad -exit -no_init -no_splash -threads 4 scripts/exception_counts.tcl

echo "== document check"
expect rst_broken "does not parse" python3 -c '
import sys
sys.path.insert(0, "scripts")
from doc_tables import Failure, check_rst
try:
    check_rst("Title\n=====\n\nAn *unclosed emphasis.\n", "broken.rst")
except Failure as error:
    print(f"FAIL {error}")
    sys.exit(1)'

# Keep the logs, drop the copied inputs
rm -rf "$work"/*/

if [ $status -eq 0 ]; then
  echo "REPORTS FAULTS SEEN: every bad input failed its generator"
else
  echo "REPORTS FAULTS FAIL"
fi
exit $status
