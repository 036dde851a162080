# Partition repair on extracted parasitics

source $::env(FLOW_SCRIPTS)/setup.tcl
set mode $::env(ECO_MODE)
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach name $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$name]
}
file mkdir $::env(OBJECTS_DIR) $::env(ECO_DIR)
define_process_corner -ext_model_index 0 X
source $::env(FLOW_SCRIPTS)/eco_procs.tcl

# Read the mode's constraints on the extracted wires
# The port budgets count from the mean clock arrival, which is then taken
# on the same wires as sign-off takes it.
read_extraction
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set summary [open $::env(REPORTS_DIR)/5_3_eco_$mode.rpt w]
set figures [eco_figures]
puts $summary "routed: $figures"
puts "ECO $mode routed: $figures"
# Pass a clean database on as it came
# Extraction drops the router's patches, so the file is copied, not written.
if {[eco_clean $figures]} {
  puts $summary "nothing to repair"
  close $summary
  set input [file normalize $::env(RESULTS_DIR)/5_2_route.odb]
  set output [file normalize $::env(ECO_DIR)/5_2_route.odb]
  if {$input ne $output} {
    file copy -force $input $output
  }
  exit
}

global_route -start_incremental
set before [cell_states]

# Buffer the trace SRAM outputs that drive long wires beside their pins
# A read data pin allows 64 fF. Routed again, one wire to a load 230 um away
# moved from below the limit to 69 fF, and repair left such nets alone,
# because it can only buffer them at the far end. These paths had 0.6 ns of
# setup to spare, and the buffer takes load off the SRAM.
proc buffer_sram_outputs {distance} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set far 0.0
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found load_x load_y
        set far [expr {max($far, (abs($load_x - $x) + abs($load_y - $y)) / 1000.0)}]
      }
      if {$far <= $distance} {
        continue
      }
      set side [expr {$y > $middle ? 6.0 : -6.0}]
      set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
      insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell sg13g2_buf_4 \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + $side}]] -buffer_name sram_output
      incr count
    }
  }
  puts "ECO: $count trace SRAM outputs buffered at the pin"
}

# Repair hold in shift mode
# Shift mode times the core control inputs against the mean scan_clk
# arrival over every port register, which the lane tree pulls early, and
# the route stage repairs hold in functional mode only. They missed hold by
# up to 0.03 ns at the fast corner.
if {$mode eq "shift"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
}

# Repair load, fanout, setup and hold in functional mode
# Routed wires read more load than the route stage's estimate, and a read
# data pin of a trace SRAM stood at 69 fF against its 64 fF. This session
# comes last, so its margins cover the wires of the last route. The scan
# enable and chain inputs are free, as in the earlier stages.
if {$mode eq "func"} {
  buffer_sram_outputs 150.0
  set scan_ports [get_ports {scan_en scan_in[*]}]
  unset_case_analysis $scan_ports
  repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
  detailed_placement
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
  set_case_analysis 0 $scan_ports
}

# Legalize and route
detailed_placement
check_placement -verbose
puts $summary "[changed_cells $before] cells new, resized or moved"
route_again $mode

# Report the new wires
read_extraction
set figures [eco_figures]
puts $summary "final: $figures"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/5_3_eco_$mode.rpt
puts [exec cat $::env(REPORTS_DIR)/5_3_eco_$mode.rpt]
