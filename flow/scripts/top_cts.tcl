# Block clock trees

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 3_place.odb

set block [ord::get_db_block]
set max_fanout $::env(CTS_CLUSTER_SIZE)

# Place a new cell at a point in microns
proc make_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * 1000 / 480) * 480}] [expr {round($y * 1000 / 3780) * 3780}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Location of an instance pin in microns
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Put a new buffer between a net and some of its loads
proc insert_driver {iterms master_name name x y} {
  set block [ord::get_db_block]
  set parent [[lindex $iterms 0] getNet]
  set inst [make_cell $master_name $name $x $y]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $parent
  return $inst
}

# Drive pins through a chain of buffers along an L from a point
# The chain runs across first, then down to the pins' centre, with a
# buffer at least every step microns. A sg13g2_buf_16 drives 600 um of
# clock wire with a slew well inside the limit, and each stage costs about
# 0.15 ns at the slow corner. Returns the chain's first input.
proc chain_to {iterms x0 y0 name {step 600.0}} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x1 [expr {$sum_x / [llength $iterms]}]
  set y1 [expr {$sum_y / [llength $iterms]}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set loads $iterms
  for {set k $count} {$k >= 1} {incr k -1} {
    set along [expr {$length * ($k - 1) / $count}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set inst [insert_driver $loads sg13g2_buf_16 ${name}_$k $x $y]
    set loads [list [$inst findITerm A]]
  }
  return [lindex $loads 0]
}

# Latest arrival at a pin, which is the slow corner's
proc late_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Earliest, mean and latest arrival over the top's own flops
proc flop_window {{clock core_clk}} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "fmc_group" || [string match RM_IHPSG13* $master] || [string match *u_clock_gate* [get_full_name $cell]]} {
      continue
    }
    lappend times [get_property $pin arrival_max_rise]
  }
  set times [lsort -real $times]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [lindex $times 0] [expr {$sum / [llength $times]}] [lindex $times end]]
}

# Partition latency from the slow view
# The view gives the partition's own tree as a range from its core_clk pin
# to its registers and SRAM clock pins. The top's flops aim near the middle.
proc group_latency {{clock_pin core_clk}} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *fmc_group_slow.lib $lib]} {
      set text [read [open $lib]]
    }
  }
  set start [string first "pin(\"$clock_pin\")" $text]
  set section [string range $text $start [expr {$start + 2000}]]
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $section -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $section -> late
  return [list $early $late]
}

# Keep the clock mux below its pin
# The tree builder would move it to the middle of its sinks.
set mux [$block findInst u_core_clock_mux.u_cell]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set mux_y [expr {[$core yMax] - 3780}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $mux_y} {
    $mux setOrient [$row getOrient]
  }
}
$mux setLocation [expr {round([$pin_box xMin] / 480.0) * 480}] $mux_y
$mux setPlacementStatus FIRM
set core_root [[$mux findITerm X] getNet]

# Take the partitions off the core and scan clock nets
set core_pins {}
set scan_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fmc_group"} {
    lappend core_pins [$inst findITerm core_clk]
    lappend scan_pins [$inst findITerm scan_clk]
  }
}
set scan_net [[lindex $scan_pins 0] getNet]
foreach iterm $core_pins {
  $iterm disconnect
}
puts "Partitions: [llength $core_pins] core_clk pins taken off [$core_root getName]"

# Build the top's own tree
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $max_fanout \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_16 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# Build an H-tree to the four partition pins
# The pins lie along the partitions' north edges. A trunk runs from the
# net's driver to the middle of the row, each half to the middle of its
# pair, and each branch down to its pin, so all four see the same length of
# wire. The pins must be on the source net already.
proc pin_x {iterm} {
  return [lindex [pin_point $iterm] 0]
}
proc h_tree {pins prefix} {
  set source_net [[lindex $pins 0] getNet]
  set pins [lsort -command {apply {{a b} {expr {[pin_x $a] < [pin_x $b] ? -1 : 1}}}} $pins]
  set rail [expr {[lindex [pin_point [lindex $pins 0]] 1] + 12.0}]
  set hubs {}
  foreach {west east} $pins side {west east} {
    set inputs {}
    foreach pin [list $west $east] {
      lappend inputs [chain_to [list $pin] [pin_x $pin] $rail ${prefix}_[[$pin getInst] getName]]
    }
    lappend hubs [chain_to $inputs [expr {([pin_x $west] + [pin_x $east]) / 2}] $rail ${prefix}_$side]
  }
  set middle [expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins end]]) / 2}]
  set trunk [chain_to $hubs $middle $rail ${prefix}_trunk]
  foreach bterm [$source_net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set driver_name "port [$bterm getName]"
  }
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [pin_point $iterm] x y
      set driver_name [[$iterm getInst] getName]
    }
  }
  chain_to [list $trunk] $x $y ${prefix}_root
  puts [format "%s: H-tree from %s to %d pins" $prefix $driver_name [llength $pins]]
}

# Feed the clock mux's scan input from the port
# scan_clk enters at the west edge and the mux sits at the north edge's
# middle. Held low by the functional constraints, its net may come from
# placement without buffers.
set scan_input [$mux findITerm A1]
foreach bterm [[$scan_input getNet] getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  chain_to [list $scan_input] [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2000.0}] scan_feed
}

foreach iterm $core_pins {
  $iterm connect $core_root
}
h_tree $core_pins group_core
h_tree $scan_pins group_scan
detailed_placement

# Even out the four partition pins
# A pin that arrives early gets buffers in front of it until it is within
# 0.03 ns of the latest.
proc even_out {pins prefix} {
  estimate_parasitics -placement
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [late_arrival $pin])}]
  }
  set added 0
  foreach pin $pins {
    for {set k 0} {$k < 6 && [late_arrival $pin] < $latest - 0.03} {incr k} {
      lassign [pin_point $pin] x y
      insert_driver [list $pin] sg13g2_buf_4 ${prefix}_even_[incr added] $x [expr {$y + 6.0}]
      estimate_parasitics -placement
    }
  }
  set report {}
  foreach pin $pins {
    lappend report [format "%.3f" [late_arrival $pin]]
  }
  puts "$prefix: $added buffers added, pins at $report ns"
}
set_propagated_clock [all_clocks]
even_out $core_pins group_core

# Delay the top's own tree to the partitions' registers
# The partitions' registers see their own tree after the pin, so the top's
# flops are delayed until their mean arrival is at the pins' arrival plus
# the middle of the partition's range. Delay cells give the coarse steps
# and buffers the fine ones, between the mux and the tree's root.
lassign [group_latency] group_early group_late
estimate_parasitics -placement

# Aim the top's flops a little early
# Skew across the block runs from the partitions' earliest sinks, their SRAM
# clock pins, to the top's latest flops, which spread wider than the
# partition's registers. Aimed at the middle, the fourth layout measured
# 0.721 ns against 0.7 ns, and the top's mean ended 0.07 ns after the middle.
# Shift mode keeps the middle, since its closest hold runs from the top's
# flops into the partitions.
set aim [expr {($group_early + $group_late) / 2 - 0.08}]
set pin_arrival 0.0
foreach pin $core_pins {
  set pin_arrival [expr {max($pin_arrival, [late_arrival $pin])}]
}
set target [expr {$pin_arrival + $aim}]
set tree_inputs {}
foreach iterm [$core_root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match group_core_* [$inst getName]]} {
    lappend tree_inputs $iterm
  }
}
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr {$mux_x / 1000.0}]
set mux_y [expr {$mux_y / 1000.0 - 8.0}]
set pads 0
lassign [flop_window] early mean late
while {$mean < $target - 0.05 && $pads < 40} {
  set master [expr {$target - $mean > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
  set inst [insert_driver $tree_inputs $master top_core_pad_$pads $mux_x $mux_y]
  set tree_inputs [list [$inst findITerm A]]
  incr pads
  estimate_parasitics -placement
  lassign [flop_window] early mean late
}
puts [format "Top flops: %d pad cells, %.3f to %.3f ns (mean %.3f) against a target of %.3f ns" \
  $pads $early $late $mean $target]
puts [format "Partition pins at %.3f ns, partition range %.3f to %.3f ns after the pin" \
  $pin_arrival $group_early $group_late]
detailed_placement
check_placement -verbose

# Read the constraints against the built tree
# The port delays count from the mean arrival at the port registers,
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
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
repair_design -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
detailed_placement

# Align the top's flops with the partitions once more
# Repair resizes the tree's drivers and moves the arrivals by up to 0.2 ns.
# Whichever side is early gets buffers at its root, so that the top's mean
# stays within 0.05 ns of the middle of the partitions' range, and hold is
# repaired again afterwards.
proc align_trees {core_pins tree_root group_root mid} {
  set pads 0
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set pin_arrival 0.0
    foreach pin $core_pins {
      set pin_arrival [expr {max($pin_arrival, [late_arrival $pin])}]
    }
    lassign [flop_window] early mean late
    set offset [expr {$mean - $pin_arrival - $mid}]
    puts [format "Align: top flops %.3f ns after the partition pins, aim %.3f ns" [expr {$mean - $pin_arrival}] $mid]
    if {abs($offset) <= 0.05} {
      break
    }
    set root [expr {$offset > 0 ? $group_root : $tree_root}]
    lassign [pin_point $root] x y
    set master [expr {abs($offset) > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set inst [insert_driver [list $root] $master align_pad_$pads $x [expr {$y - 8.0}]]
    if {$offset > 0} {
      set group_root [$inst findITerm A]
    } else {
      set tree_root [$inst findITerm A]
    }
    incr pads
  }
  puts "Align: $pads cells added"
}
set group_root {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal] && [string match group_core_root_* [[$iterm getInst] getName]]} {
    set group_root $iterm
  }
}
align_trees $core_pins [lindex $tree_inputs 0] $group_root $aim
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
detailed_placement
check_placement -verbose
set_case_analysis 0 $scan_ports

# Balance the partitions' scan_clk pins in shift mode
# In shift mode the top's flops take scan_clk through the clock mux and the
# top's tree, and the partitions' registers take it through their scan_clk
# pins and their own muxes, which the slow view puts later than through
# their core_clk pins. The scan H-tree is delayed, or the mux's scan input
# if the partitions come late, until the partitions' core registers sit on
# the top's flops as they do in functional mode. A probe clock on scan_clk
# with test_mode high gives the shift-mode arrivals.
lassign [group_latency scan_clk] scan_early scan_late
set scan_offset [expr {$scan_late - $group_late}]
set test_port [get_ports test_mode]
set scan_port [get_ports scan_clk]
set_case_analysis 1 $test_port
unset_case_analysis $scan_port
create_clock -name scan_probe -period 50.0 $scan_port
set_propagated_clock [get_clocks scan_probe]
set scan_root {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal] && [string match group_scan_root_* [[$iterm getInst] getName]]} {
    set scan_root $iterm
  }
}
set mux_scan_input [$mux findITerm A1]
set scan_pads 0
for {set round 0} {$round < 30} {incr round} {
  estimate_parasitics -placement
  set pin_arrival 0.0
  foreach pin $scan_pins {
    set pin_arrival [expr {max($pin_arrival, [late_arrival $pin])}]
  }
  lassign [flop_window scan_probe] early mean late
  set offset [expr {$mean - $pin_arrival - ($group_early + $group_late) / 2 - $scan_offset}]
  puts [format "Shift: top flops %.3f ns, partition scan pins %.3f ns, partition registers %.3f ns after them" \
    $mean $pin_arrival [expr {($group_early + $group_late) / 2 + $scan_offset}]]
  if {abs($offset) <= 0.05} {
    break
  }
  set root [expr {$offset > 0 ? $scan_root : $mux_scan_input}]
  lassign [pin_point $root] x y
  set master [expr {abs($offset) > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
  set inst [insert_driver [list $root] $master scan_pad_$scan_pads $x [expr {$y - 8.0}]]
  if {$offset > 0} {
    set scan_root [$inst findITerm A]
  } else {
    set mux_scan_input [$inst findITerm A]
  }
  incr scan_pads
}
puts "Shift: $scan_pads cells added"
delete_clock [get_clocks scan_probe]
set_case_analysis 0 $scan_port
set_case_analysis 0 $test_port
detailed_placement
check_placement -verbose
global_connect

# Check that every cell reaches the rails
check_power_grid -net VDD
check_power_grid -net VSS

# Report the clock windows and slack
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_cts_summary.rpt
set channel [open $report w]
lassign [flop_window] early mean late
set arrivals {}
foreach pin $core_pins {
  lappend arrivals [format "%.3f" [late_arrival $pin]]
}
puts $channel [format "core_clk top flops %.3f to %.3f ns, mean %.3f ns" $early $late $mean]
puts $channel "core_clk partition pins $arrivals ns"
set arrivals {}
foreach pin $scan_pins {
  lappend arrivals [format "%.3f" [late_arrival $pin]]
}
puts $channel "scan_clk partition pins $arrivals ns (functional mode, estimate)"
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
