# Block repair on extracted parasitics

source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_route.odb
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set block [ord::get_db_block]
file mkdir $::env(OBJECTS_DIR) $::env(ECO_DIR)
define_process_corner -ext_model_index 0 X
source $::env(FLOW_SCRIPTS)/eco_procs.tcl

# Upsize the buffers and inverters that miss their load or slew limit
# Repair judges a net that it has not changed by its own wire estimate,
# which reads routed long wires low: buffers on the partitions' control
# nets stood at up to 0.73 pF against 0.6 pF after it had passed them. Each
# such driver is swapped for the size whose limit covers the load read from
# the extracted wires, with a quarter to spare.
proc upsize_violators {} {
  set checks $::env(OBJECTS_DIR)/eco_violators.rpt
  set needs [dict create]
  foreach check {-max_capacitance -max_slew} {
    report_check_types $check -violators > $checks
    set channel [open $checks]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> inst pin limit value slack]} {
        set factor [expr {$check eq "-max_slew" ? 2.0 : 1.25 * $value / $limit}]
        if {![dict exists $needs $inst] || [dict get $needs $inst] < $factor} {
          dict set needs $inst $factor
        }
      }
    }
    close $channel
  }
  set swapped 0
  dict for {name factor} $needs {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size]} {
      puts "ECO: $name misses a limit and is no buffer or inverter, left to repair"
      continue
    }
    set target $size
    while {$target < 16 && $target < $size * $factor} {
      set target [expr {$target * 2}]
    }
    if {$target == $size} {
      puts "ECO: $name is the largest $kind already"
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */sg13g2_${kind}_$target] 0]
    incr swapped
  }
  puts "ECO: $swapped drivers upsized"
  return $swapped
}

# Repair hold in shift mode
# The functional constraints with test_mode high, the lane clocks held low
# and a probe clock on scan_clk give shift mode's clocking: scan_clk then
# reaches every register, and the functional clocks and the port budgets
# fall away. The flat block read up to 0.048 ns less hold than the block on
# the paths from the top's flops into the partitions at the fast corner, so
# these repairs keep a margin of 0.08 ns. They follow the design and setup
# repairs, because repair_design failed on the global routes of their new
# buffers (RSZ-0074).
proc repair_shift_hold {} {
  set controls [get_ports {test_mode scan_en}]
  set lane_clocks [get_ports {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
  set scan_port [get_ports scan_clk]
  set_case_analysis 1 $controls
  set_case_analysis 0 $lane_clocks
  unset_case_analysis $scan_port
  create_clock -name scan_probe -period 50.0 $scan_port
  set_clock_uncertainty -hold 0.05 [get_clocks scan_probe]
  set_propagated_clock [get_clocks scan_probe]
  set_clock_groups -name shift_probe -physically_exclusive -group [get_clocks scan_probe] \
    -group [get_clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
  repair_timing -hold -hold_margin 0.08 -match_cell_footprint
  unset_clock_groups -physically_exclusive -name shift_probe
  delete_clock [get_clocks scan_probe]
  set_case_analysis 0 $scan_port
  unset_case_analysis $lane_clocks
  set_case_analysis 0 $controls
}

set summary [open $::env(REPORTS_DIR)/5_3_eco_summary.rpt w]
read_extraction
set figures [eco_figures]
puts $summary "routed: $figures"
puts "ECO routed: $figures"

# First round: repair with margins
global_route -start_incremental
set before [cell_states]

# Drive every FIFO SRAM input from beside its pin
# The SRAM inputs allow 0.6 ns of slew. After the wires are routed again
# their slew moved by up to 0.3 ns, so each input gets a sg13g2_buf_4 at the
# pin, which leaves only a short wire to it.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_512x32* [[$inst getMaster] getName]]} {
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
    if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -net [get_nets [$net getName]] -load_pins $pin -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 6.0}]] -buffer_name fifo_input
    incr sram_buffers
  }
}
puts "FIFO SRAM inputs: $sram_buffers buffers at the pins"

# Buffer every FIFO SRAM output beside its pin
# A read data pin allows 64 fF, and two that drove their wire to the
# merger's registers directly read 66 to 68 fF on the fourth layout. The read
# paths had 1.6 ns to spare.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_512x32* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
      continue
    }
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 6.0}]] -buffer_name fifo_output
    incr sram_buffers
  }
}
puts "FIFO SRAM outputs: $sram_buffers buffers at the pins"

# Keep the weakest buffer off the long wires
# A sg13g2_buf_1 that repair put on a long top-level wire drove up to
# 220 fF, with 1.1 ns of delay and a slew near the limit at the slow corner.
set_dont_use [get_lib_cells */sg13g2_buf_1]

# Repair slew, load, setup and hold in functional mode
# The scan ports are free meanwhile, as in the earlier stages. The wires
# move when they are routed again, so this round keeps margins.
set scan_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $scan_ports
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
detailed_placement -max_displacement {3000 1000}
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint
set_case_analysis 0 $scan_ports
repair_shift_hold
unset_case_analysis $scan_ports
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
set_case_analysis 0 $scan_ports

# Delay the top's own chain inputs
# The flow repairs hold in functional mode, where the chain inputs are held
# low. Shift mode times them against the mean scan_clk arrival, and the
# first flops of the top's two chains sit on the early side of the tree,
# which missed hold by up to 0.19 ns at the slow corner. One delay cell
# behind each input buffer covers it, as in the partition.
foreach port [get_ports {scan_in[12] scan_in[13]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
  }
  set net [[$buffer findITerm X] getNet]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
  lassign [$buffer getLocation] x y
  insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell sg13g2_dlygate4sd3_1 \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name chain_delay
}

# Delay the register port's outputs
# Shift mode times them against the mean scan_clk arrival over the port
# registers. The flat block counts the partitions' chain registers among
# them and puts that reference 0.17 ns later than the block does, so the
# register read data, launched early in the top's tree, missed hold there
# by up to 0.043 ns at the fast corner. One delay cell ahead of each output
# buffer covers both, and these outputs had 4 ns of setup to spare.
foreach port [get_ports {reg_rdata[*] reg_ack}] {
  set bterm [$block findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
  }
  set input [$buffer findITerm A]
  lassign [$buffer getLocation] x y
  insert_buffer -net [get_nets [[$input getNet] getName]] \
    -load_pins [get_pins "[$buffer getName]/A"] -buffer_cell sg13g2_dlygate4sd3_1 \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name register_delay
}

# Legalize the new and resized cells, and route
detailed_placement -max_displacement {3000 1000}
check_placement -verbose
puts $summary "round 1: [changed_cells $before] cells new, resized or moved"
route_again 1

# Later rounds: repair what the new wires miss
# Each round reads the new wires at both corners and repairs until a round
# finds nothing to do. Repair's own estimate of an unchanged wire reads
# low, so the margins stay, and the drivers of the remaining load and slew
# misses are upsized by the extracted figures.
for {set round 2} {$round <= 4} {incr round} {
  read_extraction
  set figures [eco_figures]
  puts $summary "before round $round: $figures"
  puts "ECO before round $round: $figures"
  if {[eco_clean $figures]} {
    break
  }
  global_route -start_incremental
  set before [cell_states]
  upsize_violators
  unset_case_analysis $scan_ports
  repair_design -slew_margin 25 -cap_margin 25 -match_cell_footprint
  detailed_placement -max_displacement {3000 1000}
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint
  set_case_analysis 0 $scan_ports
  repair_shift_hold
  unset_case_analysis $scan_ports
  repair_timing -hold -hold_margin 0.02 -match_cell_footprint
  set_case_analysis 0 $scan_ports
  detailed_placement -max_displacement {3000 1000}
  check_placement -verbose
  set count [changed_cells $before]
  puts $summary "round $round: $count cells new, resized or moved"
  if {$count == 0} {
    global_route -end_incremental
    break
  }
  route_again $round
}

# Report the final wires
# The last database written is the routed one; the SPEF copies of the last
# extraction feed the timing reports of both modes.
if {$round > 4} {
  read_extraction
  set figures [eco_figures]
}
puts $summary "final: $figures"
set violations 0
set channel [open $::last_markers]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $channel
puts $summary "router_violations $violations"
puts $summary "antenna_violations [check_antennas]"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/5_3_eco_summary.rpt
puts [exec cat $::env(REPORTS_DIR)/5_3_eco_summary.rpt]
