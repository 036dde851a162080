# Partition routing

source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set diode sg13g2_antennanp

# Put a diode on every input port
# The abstract carries no antenna figures, so the top cannot see how much
# of its own wire reaches a gate inside the partition. A diode beside each
# input pin's first load protects those gates in the flat layout.
set diode_master [[ord::get_db] findMaster $diode]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set first ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set first $iterm
      break
    }
  }
  if {$first eq ""} {
    continue
  }
  set inst [odb::dbInst_create $block $diode_master input_diode_$count]
  [$inst findITerm A] connect $net
  set location [[$first getInst] getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  incr count
}
puts "Placed $count input diodes"

# Pull band-crossing gates out of the pin bands
# A net from one pin band to the other must leave the SRAM column, since
# the SRAMs block the vertical layers. The global router gives up on that
# detour, and the band's east end, where every band signal leaves on
# Metal3 or Metal5, is already full. A gate fed from the other band is
# moved to the edge of the logic column, which takes one net out of the
# band. An SRAM pin fed from the other band gets a buffer there instead.
set sram_middles {}
set column_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_middles [expr {([$box yMin] + [$box yMax]) / 2}]
    set column_left [expr {max($column_left, [$box xMax])}]
  }
}
proc sram_zone {inst} {
  global sram_middles column_left
  lassign [$inst getLocation] x y
  if {$x >= $column_left} {
    return column
  }
  set zone 0
  foreach middle $sram_middles {
    if {$y > $middle} {
      incr zone
    }
  }
  return $zone
}
set edge_x [expr {$column_left + 10000}]
set moved 0
set bridges 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [sram_zone [$driver getInst]] eq "column"} {
    continue
  }
  set driver_zone [sram_zone [$driver getInst]]
  set far_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set zone [sram_zone $inst]
    if {$iterm eq $driver || $zone eq "column" || $zone == $driver_zone} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend far_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    } else {
      $inst setLocation $edge_x [lindex [$inst getLocation] 1]
      incr moved
    }
  }
  if {[llength $far_pins]} {
    set y [expr {([lindex [[$driver getInst] getLocation] 1] + [lindex [[sta::sta_to_db_inst [get_cells -of_objects [lindex $far_pins 0]]] getLocation] 1]) / 2000.0}]
    insert_buffer -net [get_nets [$net getName]] -load_pins $far_pins -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$edge_x / 1000.0}] $y] -buffer_name band_bridge_$bridges
    incr bridges
  }
}
puts "Moved $moved gates and bridged $bridges SRAM pins out of the pin bands"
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
estimate_parasitics -global_routing
repair_design -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_timing.rpt

# Repair antennas on the global routes
repair_antennas $diode -iterations 5
check_placement -verbose
global_connect

# Report global routing
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_1_grt_summary.rpt
file delete $report
foreach scene {slow fast} {
  report_clock_latency -scenes $scene >> $report
}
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
# Detailed routing takes most of the run, and setup reads better once the
# wires are extracted, so only a miss of over 0.1 ns stops here.
if {$failing} {
  error "timing misses by more than 0.1 ns at global route, detailed routing not started"
}

# Route in detail
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Repair antennas left by detailed routing
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $diode
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt
global_connect

# Check the routed nets
if {![design_is_routed]} {
  error "some nets are not routed"
}
report_design_area

save_stage 5_2_route.odb
