# Block routing

source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set diode sg13g2_antennanp

# Put a diode beside every gate that a partition drives
# The partition's abstract carries no antenna figures, so the router cannot
# count the driver's diffusion on the far side of the pin.
set diode_master [[ord::get_db] findMaster $diode]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fmc_group"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      set cell [odb::dbInst_create $block $diode_master partition_diode_$count]
      [$cell findITerm A] connect $net
      set location [[$load getInst] getLocation]
      $cell setLocation [lindex $location 0] [lindex $location 1]
      $cell setPlacementStatus PLACED
      incr count
    }
  }
}
puts "Placed $count diodes at gates that the partitions drive"
detailed_placement
global_connect

# Set the routing layers
# Metal2 and Metal3 are reduced hard, since crowding them slows detailed
# routing far more than it helps global routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route globally
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

# Repair on global-route parasitics
# The scan enable and chain inputs are free meanwhile, so that shift paths
# get hold repair too.
set scan_ports [get_ports {scan_en scan_in[*]}]
unset_case_analysis $scan_ports
estimate_parasitics -global_routing
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}]
repair_design -slew_margin 50 -cap_margin 20 -match_cell_footprint
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
repair_design -slew_margin 50 -cap_margin 20 -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_timing.rpt
set_case_analysis 0 $scan_ports

# Repair antennas on the global routes
repair_antennas $diode -iterations 5
check_placement -verbose
global_connect

# Report global routing
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_1_grt_summary.rpt
file delete $report
set failing 0
foreach scene {slow fast} {
  foreach delay {max min} {
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack]
    exec echo [format "%s %s worst slack %.3f ns" $scene [expr {$delay eq "max" ? "setup" : "hold"}] $worst] >> $report
    if {$worst < -0.1} {
      set failing 1
    }
  }
}
report_tns -max >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]
save_stage 5_1_grt.odb

# Stop short of detailed routing when timing is far off
if {$failing} {
  error "timing misses by more than 0.1 ns at global route, detailed routing not started"
}

# Route in detail
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -verbose 1

# Repair antennas left by detailed routing
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $diode
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt
global_connect

# Check the routed nets
if {![design_is_routed]} {
  error "some nets are not routed"
}

# Report the routed block
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cell_count
  }
}
set violations 0
set markers [open $::env(REPORTS_DIR)/5_2_route_drc.rpt]
foreach line [split [read $markers] "\n"] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $markers
set channel [open $::env(REPORTS_DIR)/5_2_route_summary.rpt w]
puts $channel [format "cells %d" $cell_count]
puts $channel [format "cell_area_um2 %.0f" $cell_area]
puts $channel [format "router_violations %d" $violations]
puts $channel [format "antenna_violations %d" [check_antennas]]
close $channel
puts [exec cat $::env(REPORTS_DIR)/5_2_route_summary.rpt]
report_design_area

save_stage 5_2_route.odb
