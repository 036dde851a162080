# Partition clock trees

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 3_place.odb

set block [ord::get_db_block]
set max_fanout $::env(CTS_CLUSTER_SIZE)

# Place a new cell at a point in microns
proc make_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set site 480
  set row 3780
  $inst setLocation [expr {round($x * 1000 / $site) * $site}] [expr {round($y * 1000 / $row) * $row}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Centre of a list of instance pins in microns
proc pin_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
}

# Split pins into groups of at most limit by halving the longer side
proc split_pins {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set keyed {}
  set x_list {}
  set y_list {}
  foreach iterm $iterms {
    lassign [pin_centre [list $iterm]] x y
    lappend keyed [list $x $y $iterm]
    lappend x_list $x
    lappend y_list $y
  }
  set x_list [lsort -real $x_list]
  set y_list [lsort -real $y_list]
  set axis [expr {([lindex $x_list end] - [lindex $x_list 0]) >= ([lindex $y_list end] - [lindex $y_list 0]) ? 0 : 1}]
  set keyed [lsort -real -index $axis $keyed]
  # Cut at a multiple of the limit, so that only the last group is short
  set groups [expr {int(ceil([llength $iterms] / double($limit)))}]
  set cut [expr {int(ceil($groups / 2.0)) * $limit}]
  set first [lmap item [lrange $keyed 0 [expr {$cut - 1}]] {lindex $item 2}]
  set second [lmap item [lrange $keyed $cut end] {lindex $item 2}]
  return [concat [split_pins $first $limit] [split_pins $second $limit]]
}

# Drive a group of pins from a new buffer at their centre
# The buffer's input is left on the net that fed the pins.
proc drive_group {iterms master_name name} {
  set block [ord::get_db_block]
  set parent [[lindex $iterms 0] getNet]
  lassign [pin_centre $iterms] x y
  set inst [make_cell $master_name $name $x $y]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  if {$parent ne "NULL"} {
    [$inst findITerm A] connect $parent
  }
  return [$inst findITerm A]
}

# Build a buffer tree over pins that share one net
# Leaves take at most max_fanout pins, and each level above takes at most
# max_fanout buffers, until the net's own driver sees at most top buffers.
proc build_tree {iterms prefix leaf_master {top 1}} {
  global max_fanout
  set level 0
  set count 0
  while {[llength $iterms] > $top} {
    set inputs {}
    foreach group [split_pins $iterms $max_fanout] {
      set master [expr {$level == 0 ? $leaf_master : "sg13g2_buf_16"}]
      lappend inputs [drive_group $group $master ${prefix}_${level}_[llength $inputs]]
      incr count
    }
    set iterms $inputs
    incr level
  }
  puts [format "%s: %d buffers in %d levels" $prefix $count $level]
  return $iterms
}

# Latest arrival at a pin, which is the slow corner's
proc late_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc latest {iterms} {
  set arrival 0.0
  foreach iterm $iterms {
    set arrival [expr {max($arrival, [late_arrival $iterm])}]
  }
  return $arrival
}

proc earliest {iterms} {
  set arrival 1e3
  foreach iterm $iterms {
    set arrival [expr {min($arrival, [late_arrival $iterm])}]
  }
  return $arrival
}

# Earliest and latest arrival over a clock's flops
proc flop_window {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match *u_clock_gate* [get_full_name $cell]] || [get_property $cell ref_name] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
      continue
    }
    lappend times [get_property $pin arrival_max_rise]
  }
  set times [lsort -real $times]
  return [list [lindex $times 0] [lindex $times end]]
}

# Add buffers ahead of a branch until its earliest sink reaches a target
proc pad_to {input sinks target prefix} {
  estimate_parasitics -placement
  set arrival [earliest $sinks]
  set pads 0
  while {$arrival < $target - 0.03 && $pads < 4} {
    set input [drive_group [list $input] sg13g2_buf_8 ${prefix}_pad_$pads]
    estimate_parasitics -placement
    set arrival [earliest $sinks]
    incr pads
  }
  puts [format "%s: %d pad buffers, earliest sink at %.3f ns against %.3f ns" $prefix $pads $arrival $target]
  return $input
}

# Keep the clock muxes at their pins
# The tree builder moves a mux to the middle of its sinks, which leaves the
# clock port driving a long wire. The lane mux goes on the first row and the
# core mux on the last, each below its pin and turned as its row, since a
# fixed cell is never flipped by legalization.
proc hold_at_pin {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set pin_box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {round([$pin_box xMin] / 480.0) * 480}]
  if {[$pin_box yMin] < [$core yMin]} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - 3780}]
  }
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "%s at (%.2f, %.2f) %s" $inst_name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]]
}
hold_at_pin u_lane_clock_mux.u_cell lane_clk
hold_at_pin u_core_clock_mux.u_cell core_clk

# Sort the sinks
set lane_root [[[$block findInst u_lane_clock_mux.u_cell] findITerm X] getNet]
set lane_gate_pins {}
set lane_input_pins {}
set lane_other_pins {}
foreach iterm [$lane_root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set name [[$iterm getInst] getName]
  if {[string match *u_clock_gate.u_cell $name]} {
    lappend lane_gate_pins $iterm
  } elseif {[regexp {^lane_(word|mark|valid)_q} $name]} {
    lappend lane_input_pins $iterm
  } else {
    lappend lane_other_pins $iterm
  }
}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {A_CLK B_CLK} {
      lappend sram_clock_pins [$inst findITerm $name]
    }
  }
}
puts [format "Lane sinks: %d clock gates, %d input registers, %d other registers" \
  [llength $lane_gate_pins] [llength $lane_input_pins] [llength $lane_other_pins]]

# Build the lane tree by hand
# The lane inputs may change 1.0 ns after the pin, so the whole lane domain
# is kept to the fewest levels that fanout 8 allows. Each clock gate sits at
# the middle of its own 50 flops.
foreach gate $lane_gate_pins {
  set inst [$gate getInst]
  regexp {g_entry\\?\[([0-9]+)} [$inst getName] -> entry
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set root_input [build_tree $loads lane_entry_${entry} sg13g2_buf_8]
  lassign [pin_centre [list $root_input]] x y
  $inst setLocation [expr {round(($x - 6.0) * 1000 / 480) * 480}] [expr {round($y * 1000 / 3780) * 3780}]
}
build_tree $lane_gate_pins lane_gates sg13g2_buf_16 2
set lane_input_root [build_tree $lane_input_pins lane_inputs sg13g2_buf_8]
set lane_other_root [build_tree $lane_other_pins lane_others sg13g2_buf_8]

# Drive the lane tree from a buffer next to the mux
# The mux alone is slow into the long wires up to the clock gates.
set lane_loads {}
foreach iterm [$lane_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend lane_loads $iterm
  }
}
set root_input [drive_group $lane_loads sg13g2_buf_16 lane_clock_root]
set mux_location [[$block findInst u_lane_clock_mux.u_cell] getLocation]
[$root_input getInst] setLocation [expr {[lindex $mux_location 0] + 4800}] [lindex $mux_location 1]

# Take the SRAM clock pins off the core tree
# They are tapped from the finished tree, earlier than the flops.
foreach iterm $sram_clock_pins {
  $iterm disconnect
}

# Build the core tree
# The lane mux is unhooked meanwhile, since the tree builder would buffer
# every net of the lane tree again.
set lane_mux_output [[$block findInst u_lane_clock_mux.u_cell] findITerm X]
$lane_mux_output disconnect
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $max_fanout \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_16 \
  -repair_clock_nets
$lane_mux_output connect $lane_root
set_propagated_clock [all_clocks]
detailed_placement

# Balance the lane tree
# The ungated registers get pad buffers for the clock gates' own delay, up
# to lane_window ahead of the latest gated flop. That keeps the input
# registers inside the 1.0 ns input hold window.
set lane_window 0.45
estimate_parasitics -placement
lassign [flop_window lane_clk] lane_early lane_late
pad_to $lane_input_root $lane_input_pins [expr {$lane_late - $lane_window}] lane_inputs
pad_to $lane_other_root $lane_other_pins [expr {$lane_late - $lane_window}] lane_others

# Tap the SRAM clock pins early
# The SRAM inputs need up to 1.38 ns of hold at the slow corner, so their
# clock pins come off the tree ahead of the flops, with the whole core
# window held to sram_window. Each pin band gets one buffer, fed from the
# tree net that brings it nearest the target, and pad buffers make up the
# rest. A candidate's estimate is corrected after each trial.
set sram_window 0.45
estimate_parasitics -placement
lassign [flop_window core_clk] core_early core_late
set sram_target [expr {$core_late - $sram_window}]
puts [format "Core flops from %.3f to %.3f ns, SRAM clock target %.3f ns" $core_early $core_late $sram_target]
set tree_drivers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
    set output [$inst findITerm X]
    if {![string match *lane* [[$output getNet] getName]]} {
      lappend tree_drivers $output
    }
  }
}
foreach {band pins} [list band_a [lrange $sram_clock_pins 0 3] band_b [lrange $sram_clock_pins 4 7]] {
  set tap [drive_group $pins sg13g2_buf_16 sram_${band}]
  lassign [pin_centre $pins] band_x band_y
  set offset 0.2
  set tried {}
  set best {}
  for {set trial 0} {$trial < 6} {incr trial} {
    set ranked {}
    foreach output $tree_drivers {
      if {$output in $tried || [llength [[$output getNet] getITerms]] > $max_fanout} {
        continue
      }
      lassign [pin_centre [list $output]] x y
      set distance [expr {abs($x - $band_x) + abs($y - $band_y)}]
      set estimate [expr {[late_arrival $output] + $offset + 0.0004 * $distance}]
      lappend ranked [list [expr {abs($estimate - $sram_target) + 0.0002 * $distance}] $output]
    }
    set output [lindex [lsort -real -index 0 $ranked] 0 1]
    lappend tried $output
    $tap connect [$output getNet]
    estimate_parasitics -placement
    set error [expr {[earliest $pins] - $sram_target}]
    $tap disconnect
    if {$error < 0.03 && (![llength $best] || $error > [lindex $best 0])} {
      set best [list $error $output]
    }
    if {abs($error) < 0.05} {
      break
    }
    set offset [expr {$offset - $error}]
  }
  $tap connect [[lindex $best 1] getNet]
  puts [format "%s tapped from %s" $band [[[lindex $best 1] getInst] getName]]
  pad_to $tap $pins $sram_target sram_${band}
}

# Legalize the tree
detailed_placement
check_placement -verbose

# Read the constraints against the built tree
# The core port delays count from the mean arrival at the port registers,
# which at_mean_arrival only finds once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free the scan enable and chain inputs
# Shift paths then get hold repair on the same trees. The reports further
# down hold them low again.
set scan_ports [get_ports {scan_en scan_in[*]}]
unset_case_analysis $scan_ports

# Repair setup and hold at both corners
# Hold buffers in front of the SRAM pins can break their slew limit, so
# slew is repaired after them and hold checked once more.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
repair_design -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect
set_case_analysis 0 $scan_ports

# Check that every cell reaches the rails
# A fixed cell keeps the orientation it was given, so a mux turned against
# its row would sit off both rails.
check_power_grid -net VDD
check_power_grid -net VSS

# Report the clock windows at the slow corner
# SRAM clock pins count in the core window.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_cts_summary.rpt
set channel [open $report w]
lassign [flop_window core_clk] core_early core_late
lassign [flop_window lane_clk] lane_early lane_late
set sram_early 100.0
set sram_late 0.0
foreach iterm $sram_clock_pins {
  set arrival [late_arrival $iterm]
  set sram_early [expr {min($sram_early, $arrival)}]
  set sram_late [expr {max($sram_late, $arrival)}]
}
puts $channel [format "core_clk flops %.3f to %.3f ns, SRAM pins %.3f to %.3f ns, window %.3f ns" \
  $core_early $core_late $sram_early $sram_late [expr {max($core_late, $sram_late) - min($core_early, $sram_early)}]]
puts $channel [format "lane_clk flops %.3f to %.3f ns, window %.3f ns, input registers at %.3f ns" \
  $lane_early $lane_late [expr {$lane_late - $lane_early}] [latest $lane_input_pins]]

# Report slack at both corners
foreach scene {slow fast} {
  foreach delay {max min} {
    set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
    puts $channel [format "%s %s worst slack %.3f ns" $scene [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $worst slack]]
  }
}
close $channel
report_tns -max >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]
report_design_area

save_stage 4_cts.odb
