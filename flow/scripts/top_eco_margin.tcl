# Block repair of the last load and slew misses, with a margin
#
# The ECO's rounds each upsize the drivers that miss their load or slew limit
# on the extracted wires and route every signal wire again. The new routes
# move other long wires by a few percent, so a round can leave a few new
# misses on drivers that stood just under their limit. This stage reads the
# ECO's database and its extraction with the slow corner's capacitance
# raised by a tenth, upsizes every buffer or inverter that then misses, with
# a quarter to spare as the rounds do, and routes once more. A database
# with nothing to upsize is passed on as it came.

source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_route.odb
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
file mkdir $::env(OBJECTS_DIR) $::env(ECO_DIR)
define_process_corner -ext_model_index 0 X
source $::env(FLOW_SCRIPTS)/eco_procs.tcl

set margin 1.1

# Read the slow corner with its capacitance raised by the margin
# The sign-off scale of 1.12 is raised, in a copy of the nominal SPEF that
# read_extraction wrote.
proc read_slow_with_margin {margin} {
  set source [open $::env(OBJECTS_DIR)/eco_nominal.spef]
  set scaled [open $::env(OBJECTS_DIR)/eco_slow_margin.spef w]
  while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line [format "*C_UNIT %.4f PF" [expr {1.12 * $margin}]]
    }
    puts $scaled $line
  }
  close $source
  close $scaled
  read_spef -corner slow $::env(OBJECTS_DIR)/eco_slow_margin.spef
}

# The drivers that miss a load or slew limit, with the factor they need
# A load miss needs its limit raised by a quarter over the load read; a
# slew miss needs twice the drive.
proc margin_needs {} {
  set checks $::env(OBJECTS_DIR)/eco_margin_violators.rpt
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
  return $needs
}

set summary [open $::env(REPORTS_DIR)/5_3_eco_margin.rpt w]
read_extraction
set figures [eco_figures]
puts $summary "eco: $figures"
read_slow_with_margin $margin
set needs [margin_needs]
puts $summary "drivers that miss with the slow capacitance times $margin: [dict size $needs]"

# Size each buffer or inverter up to the drive that covers its need
global_route -start_incremental
set before [cell_states]
set swapped 0
dict for {name factor} $needs {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size]} {
    puts $summary "$name: no buffer or inverter, left as it is"
    continue
  }
  set target $size
  while {$target < 16 && $target < $size * $factor} {
    set target [expr {$target * 2}]
  }
  if {$target == $size} {
    puts $summary "$name: the largest $kind already"
    continue
  }
  puts $summary "$name: sg13g2_${kind}_$size to sg13g2_${kind}_$target"
  replace_cell [get_cells $name] [lindex [get_lib_cells */sg13g2_${kind}_$target] 0]
  incr swapped
}

if {$swapped == 0} {
  puts $summary "nothing upsized, the ECO's database passed on"
  close $summary
  file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(ECO_DIR)/5_2_route.odb
  exit
}

# Legalize and route, then read the new wires at sign-off's scales
detailed_placement -max_displacement {3000 1000}
check_placement -verbose
puts $summary "[changed_cells $before] cells resized or moved"
route_again margin
read_extraction
set figures [eco_figures]
puts $summary "final: $figures"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/5_3_eco_margin.rpt
puts [exec cat $::env(REPORTS_DIR)/5_3_eco_margin.rpt]
