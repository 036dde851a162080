# Partition pins

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 2_2_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]

# Find the logic column
# Pins sit only above and below the logic column, since the SRAMs block
# Metal1 to Metal4 and nothing could reach a pin over them.
set column_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_left [expr {max($column_left, [[$inst getBBox] xMax])}]
  }
}
set column_left [expr {[ord::dbu_to_microns $column_left] + $::env(MACRO_HALO)}]
set column_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
puts [format "Logic column from x = %.2f to %.2f um" $column_left $column_right]

# Sort the ports by edge
# South: the lane and the lane chain. North: control, status, stream, the
# core clock and the other test pins. Bus bits stay in ascending order.
set all_ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
proc take {pattern} {
  upvar all_ports all_ports
  set found [lsearch -all -inline -glob $all_ports $pattern]
  set all_ports [lsearch -all -inline -not -glob $all_ports $pattern]
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return $found
}
set south [concat [take {scan_in\[2\]}] [take {scan_out\[2\]}] [take lane_rst_n] \
  [take lane_mark] [take lane_valid] [take {lane_word\[*\]}]]
set south [linsert $south [expr {[llength $south] / 2}] [take lane_clk]]
set north [concat [take scan_clk] [take scan_en] [take test_mode] [take {scan_in\[*\]}] \
  [take {scan_out\[*\]}] [take core_rst_n] [take ctl_*] [take sts_*] [take grp_*]]
set north [linsert $north [expr {[llength $north] / 2}] [take core_clk]]
if {[llength $all_ports]} {
  error "ports without an edge: $all_ports"
}

# Spread pins along an edge of the logic column
# Pins go on Metal4 tracks, evenly spaced, with a quarter pitch left free
# at each end of the column.
proc spread {names y} {
  global column_left column_right
  set pitch [expr {($column_right - $column_left) / [llength $names]}]
  set x [expr {$column_left + $pitch / 2}]
  foreach name $names {
    set track [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal4 -location [list $track $y] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $pitch
}
set pitch [spread $south [expr {[ord::dbu_to_microns [$die yMin]] + 0.5}]]
puts [format "South edge: %d pins, %.2f um apart" [llength $south] $pitch]
set pitch [spread $north [expr {[ord::dbu_to_microns [$die yMax]] - 0.5}]]
puts [format "North edge: %d pins, %.2f um apart" [llength $north] $pitch]

save_stage 2_3_pins.odb
