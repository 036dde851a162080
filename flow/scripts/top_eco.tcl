# Block repair on extracted parasitics

source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_route.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Extract the routed wires
# Sign-off reads max RC at the slow corner, about 12% above these nominal
# figures, and the wires are routed again after the repair, so slew and
# load are repaired with margins of 40% and 50% and setup with 0.15 ns.
file mkdir $::env(OBJECTS_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
read_spef $::env(OBJECTS_DIR)/eco.spef

# Note every cell's master and place
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [cell_states]
global_route -start_incremental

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

# Repair slew, load, setup and hold in functional mode
# The scan ports are free meanwhile, as in the earlier stages.
set scan_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $scan_ports
repair_design -slew_margin 40 -cap_margin 50 -match_cell_footprint
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -match_cell_footprint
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

# Legalize the new and resized cells
detailed_placement -max_displacement {3000 1000}
check_placement -verbose

# Route again every net whose cells changed or moved
set after [cell_states]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Destroying only the touched nets' wires left a non-orthogonal segment
# behind (DRT-1010), so every signal wire goes, and the router works from
# the incremental global routes.
puts "ECO: [dict size $touched] nets touched, every signal net routed again"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
}
global_connect
if {![design_is_routed]} {
  error "some nets are not routed after the ECO"
}

# Write the repaired database where the finish stage reads it
# Extraction drops the router's patches, so the database is written first.
file mkdir $::env(ECO_DIR)
write_db $::env(ECO_DIR)/5_2_route.odb

# Report the result on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
read_spef $::env(OBJECTS_DIR)/eco.spef
set report $::env(REPORTS_DIR)/5_3_eco_summary.rpt
set channel [open $report w]
foreach scene {slow fast} {
  foreach delay {max min} {
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack]
    puts $channel [format "%s %s worst slack %.3f ns" $scene [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
  }
}
set violations 0
set markers [open $::env(REPORTS_DIR)/5_3_eco_drc.rpt]
foreach line [split [read $markers] "\n"] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $markers
puts $channel "nets touched [dict size $touched]"
puts $channel "router_violations $violations"
puts $channel "antenna_violations [check_antennas]"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]
