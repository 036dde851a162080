# Placement

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 2_4_pdn.odb

set block [ord::get_db_block]

# Free the scan enable and chain inputs
# Left under case analysis, they get no port buffers, and the enable's net
# to thousands of scan flops no buffering from repair. Only the reports
# further down hold them low again.
set scan_ports [get_ports {scan_en scan_in[*]}]
unset_case_analysis $scan_ports

# Spread tie cells
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# Place globally
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# Stitch the scan chains by location
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Buffer the ports
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Repair slew, load and fanout
repair_design -match_cell_footprint

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Repair setup
# Hold waits for the clock tree, since ideal clocks give it no meaning.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect

# Hold the scan ports low for the reports
set_case_analysis 0 $scan_ports

# Report utilization
# Utilization counts standard cells over the core less the macro footprints.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]
set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
puts $report [format "die %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "core %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $report [format "cells %d" $cell_count]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Report slack at the slow corner
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  set worst [find_timing_paths -path_delay max -scenes slow -path_group $clock -group_path_count 1]
  if {![llength $worst]} {
    puts $report "$clock no paths"
    continue
  }
  set wns [get_property $worst slack]
  set tns 0.0
  set ends [find_timing_paths -path_delay max -scenes slow -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  foreach end $ends {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  puts $report [format "%s wns_ns %.3f tns_ns %.3f failing_endpoints %d" $clock $wns $tns [llength $ends]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_summary.rpt]

# Report the worst paths
file delete $::env(REPORTS_DIR)/3_place_paths.rpt
foreach clock $clocks {
  report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 5 -endpoint_path_count 1 \
    -format full -fields {fanout} -digits 3 >> $::env(REPORTS_DIR)/3_place_paths.rpt
}
report_design_area

save_stage 3_place.odb

# Write the stitched netlist for the scan shift test
write_verilog $::env(RESULTS_DIR)/3_place.v
