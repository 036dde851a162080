# Block endpoint slacks on the ECO's wires, one mode and corner

# Read one corner, as sign-off does
set corner $::env(REPORT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_DIR)/5_2_route.odb
read_spef $::env(OBJECTS_DIR)/eco_$corner.spef

# Read the mode's constraints against the built trees
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Write the worst endpoints of each side
# One line an endpoint: side, slack in ns, endpoint pin.
set channel [open $::env(REPORT_FILE) w]
foreach side {max min} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    lappend slacks [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  foreach entry [lrange [lsort -real -index 0 $slacks] 0 399] {
    puts $channel [format "%s %.4f %s" $side {*}$entry]
  }
}
close $channel
puts "Wrote $::env(REPORT_FILE)"
