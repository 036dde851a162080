# Partition routing

source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set diode sg13g2_antennanp
source $::env(FLOW_SCRIPTS)/diodes.tcl

# Bridge nets between the pin bands
# A net from one pin band to the other must leave the SRAM column, since
# the SRAMs block the vertical layers. The global router gives up on that
# detour and reports overflow over the SRAMs, so the far loads get a buffer
# at the edge of the logic column, and each half routes as an L.
set sram_middles {}
set column_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_middles [expr {([$box yMin] + [$box yMax]) / 2}]
    set column_left [expr {max($column_left, [$box xMax])}]
  }
}
proc sram_zone {iterm} {
  global sram_middles column_left
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
  }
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
set edge_x [expr {$column_left / 1000.0 + 10.0}]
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
  if {$driver eq "" || [sram_zone $driver] eq "column"} {
    continue
  }
  set driver_zone [sram_zone $driver]
  set far_pins {}
  set far_y 0
  foreach iterm [$net getITerms] {
    set zone [sram_zone $iterm]
    if {$iterm ne $driver && $zone ne "column" && $zone != $driver_zone} {
      lappend far_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set far_y [lindex [[$iterm getInst] getLocation] 1]
    }
  }
  if {[llength $far_pins]} {
    set y [expr {([lindex [[$driver getInst] getLocation] 1] + $far_y) / 2000.0}]
    insert_buffer -net [get_nets [$net getName]] -load_pins $far_pins -buffer_cell sg13g2_buf_4 \
      -location [list $edge_x $y] -buffer_name band_bridge_$bridges
    incr bridges
  }
}
puts "Bridged $bridges nets between the pin bands"

# Delay the chain ports
# Shift mode times the chain ports against the mean scan_clk arrival, which
# the deeper core tree sets, and this flow repairs hold in functional mode
# only. One delay cell behind each chain input buffer and ahead of each
# chain output buffer covers the 0.13 ns that shift mode missed at the
# slow corner.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set net [[$buffer findITerm X] getNet]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
  } else {
    set net [[$buffer findITerm A] getNet]
    set loads [get_pins "[$buffer getName]/A"]
  }
  lassign [$buffer getLocation] x y
  insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell sg13g2_dlygate4sd3_1 \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name chain_delay
}

# Drive every SRAM input strongly
# The SRAM inputs allow 0.6 ns of slew, and their wires cross the crowded
# pin bands, where the extracted slew came out up to 70% above the
# estimate and repair_design left them alone. A weak buffer in front of
# an SRAM input becomes a sg13g2_buf_4, and any other weak driver gets one.
proc drive_sram_inputs {} {
  set block [ord::get_db_block]
  set strong {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  set buffered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isBlock]} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_tie* $master] || $master in $strong} {
        continue
      }
      if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
        replace_cell [get_cells [$driver getName]] sg13g2_buf_4
        incr resized
      } else {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        lassign [$driver getLocation] x y
        insert_buffer -net [get_nets [$net getName]] -load_pins $pin -buffer_cell sg13g2_buf_4 \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name sram_input
        incr buffered
      }
    }
  }
  puts "SRAM inputs: $resized drivers resized, $buffered buffers added"
}
drive_sram_inputs
detailed_placement
global_connect

# Set the routing layers
# Metal2 and Metal3 are reduced hard, since crowding them slows detailed
# routing far more than it helps global routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Keep more Metal3 in the pin bands
# Every signal of a band leaves sideways through the band's east end, which
# overflowed by a few tracks at 0.5. A region adjustment only reduces
# further, so Metal3 is set to 0.3 and the logic column is taken down again
# to about 0.5.
set core [$block getCoreArea]
set logic_column [list [expr {$column_left / 1000.0 + 20.0}] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_region_adjustment $logic_column -layer Metal3 -adjustment 0.29

# Route globally
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

# Repair on global-route parasitics
# The scan enable and chain inputs are free meanwhile, so that shift paths
# get hold repair too. Slew keeps a margin of half the limit, and hold is
# repaired once more after the last slew repair, whose new drivers can
# take delay off SRAM input paths. The SRAM inputs get strong drivers
# again at the end, in case hold repair put a delay cell in front of one.
set scan_ports [get_ports {scan_en scan_in[*]}]
unset_case_analysis $scan_ports
estimate_parasitics -global_routing

# Keep 0.05 ns more hold margin than the clock stage
# The extracted SRAM data inputs read a few picoseconds of hold worse than
# the global-route estimate, from coupling in the pin bands.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}]
repair_design -slew_margin 50 -cap_margin 20 -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
repair_design -slew_margin 50 -cap_margin 20 -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
drive_sram_inputs
global_route -start_incremental
place_diodes
detailed_placement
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
report_design_area

# Report the routed partition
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
set violations 0
set markers [open $::env(REPORTS_DIR)/5_2_route_drc.rpt]
foreach line [split [read $markers] "\n"] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $markers
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set channel [open $::env(REPORTS_DIR)/5_2_route_summary.rpt w]
puts $channel [format "cells %d" $cell_count]
puts $channel [format "cell_area_um2 %.0f" $cell_area]
puts $channel [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $channel [format "router_violations %d" $violations]
puts $channel [format "antenna_violations %d" [check_antennas]]
close $channel
puts [exec cat $::env(REPORTS_DIR)/5_2_route_summary.rpt]

save_stage 5_2_route.odb
