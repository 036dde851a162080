# Block routing

source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set diode sg13g2_antennanp
source $::env(FLOW_SCRIPTS)/diodes.tcl

# Drive the ports in the channels strongly
# A chain port in a channel joins a partition's north-edge pin along the
# channel, where no cell may stand, so repair can only put that wire's
# buffers far away. Each such wire loses the buffers between its port
# buffer and the partition pin, gets one sg13g2_buf_16 at its north end
# (an output) or at the port (an input), and is kept from repair.
set channels {}
set group_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fmc_group"} {
    lappend group_boxes [$inst getBBox]
  }
}
set group_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $group_boxes]
foreach west [lrange $group_boxes 0 end-1] east [lrange $group_boxes 1 end] {
  lappend channels [list [$west xMax] [$east xMin]]
}
proc other_side {inst iterm} {
  set name [[$iterm getMTerm] getName]
  return [$inst findITerm [expr {$name eq "A" ? "X" : "A"}]]
}
set die_bottom [[$block getDieArea] yMin]
set driven 0
set channel_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] > $die_bottom + 2000} {
    continue
  }
  set in_channel 0
  foreach channel $channels {
    if {$x > [lindex $channel 0] && $x < [lindex $channel 1]} {
      set in_channel 1
    }
  }
  if {!$in_channel} {
    continue
  }
  # Walk from the port through single buffers to the partition pin
  set net [$bterm getNet]
  set from ""
  set buffers {}
  set group_pin ""
  for {set step 0} {$step < 20 && $group_pin eq ""} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {$iterm eq $from} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "fmc_group"} {
        set group_pin $iterm
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [llength [$net getITerms]] <= 2} {
        set next $iterm
      }
    }
    if {$group_pin ne "" || $next eq ""} {
      break
    }
    lappend buffers [$next getInst]
    set from [other_side [$next getInst] $next]
    set net [$from getNet]
  }
  if {$group_pin eq "" || [llength $buffers] == 0} {
    error "port [$bterm getName] in a channel does not reach a partition pin through buffers"
  }
  # Keep the port buffer and remove the rest
  set port_buffer [lindex $buffers 0]
  set names [lmap inst [lrange $buffers 1 end] {$inst getName}]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  set long_net [[$group_pin getNet] getName]
  if {[$bterm getIoType] eq "OUTPUT"} {
    lassign [$group_pin getAvgXY] found pin_x pin_y
    insert_buffer -net [get_nets $long_net] -load_pins [get_pins "[$port_buffer getName]/A"] \
      -buffer_cell sg13g2_buf_16 -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0 + 10.0}]] \
      -buffer_name channel_driver
    set long_net [[[$port_buffer findITerm A] getNet] getName]
  } else {
    replace_cell [get_cells [$port_buffer getName]] sg13g2_buf_16
  }
  set_dont_touch [get_nets $long_net]
  lappend channel_nets $long_net
  incr driven
}
puts "Channel ports: $driven wires driven from one end and kept from repair"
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
# The scan enable, test mode and chain inputs are free meanwhile, so that
# shift paths get hold repair too and the test mode net, which reaches the
# clock mux, the reset bypasses and all four partitions, gets buffered.
set scan_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $scan_ports

# Legalize each design repair at once
# Repair can put a long wire's buffers over a partition, where the
# legalizer inside hold repair cannot reach a row (DPL-0036), so they are
# legalized before hold repair with room to move by up to a partition's
# width.
estimate_parasitics -global_routing
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}]
global_route -start_incremental
repair_design -slew_margin 50 -cap_margin 20 -match_cell_footprint
detailed_placement -max_displacement {3000 1000}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
repair_design -slew_margin 50 -cap_margin 20 -match_cell_footprint
detailed_placement -max_displacement {3000 1000}
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint

# Legalize the new buffers and the diodes
# The channel wires are free again once repair has ended, since a
# partition input at a channel wire's end takes a diode too.
foreach name $channel_nets {
  unset_dont_touch [get_nets $name]
}
place_diodes
detailed_placement -max_displacement {3000 1000}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_timing.rpt
report_diodes $::env(REPORTS_DIR)/5_1_diodes.rpt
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
