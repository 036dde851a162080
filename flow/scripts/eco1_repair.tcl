# Keep-all ECO: repair on the extracted wires

source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO1_EDIT_DIR)/5_2_route.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach name $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$name]
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set block [ord::get_db_block]
file mkdir $::env(OBJECTS_DIR) $::env(ECO_DIR)

source $::env(FLOW_SCRIPTS)/eco1_procs.tcl

# Note every net's pins
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Lock the cells that repair left as they were
# Legalization then moves only new and resized cells, so no cell of the
# start moves.
proc lock_unchanged {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Keep each cell of the start at its place
# The frozen placement lets a cell of the start take a new size but not a
# new place, and the legalizer moves a grown cell wherever a neighbour
# stands in its way. A moved cell goes back to its place, at its new size
# if that fits between the start's cells there, and else at its old size,
# kept from repair from then on. The new cells are then legalized around
# the start's, which stay locked.
proc start_cell_overlaps {inst} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![dict exists $::start_cells [$other getName]]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] \
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      return 1
    }
  }
  return 0
}
proc keep_start_places {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} {
      continue
    }
    lassign [dict get $::start_cells $name] master location orient
    if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
      continue
    }
    incr moved
    $inst setOrient $orient
    $inst setLocation {*}$location
    if {[start_cell_overlaps $inst]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      set_dont_touch [get_cells $name]
      lappend ::kept_from_repair $name
      puts $::summary "kept at its place and old size: $name ($master)"
    } else {
      puts $::summary "put back at its place: $name ([[$inst getMaster] getName])"
    }
  }
  if {$moved} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement -max_displacement {3000 1000}
    unlock $locked
  }
  return $moved
}

# Route again only the nets whose pins changed or moved
proc route_touched {round pins_before cells_before} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $names]} {
      dict set touched $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set markers $::env(REPORTS_DIR)/eco1_repair_drc_$round.rpt
  detailed_route -output_drc $markers -verbose 1
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    set locked [lock_unchanged [cell_states]]
    repair_antennas sg13g2_antennanp
    unlock $locked
    detailed_route -output_drc $markers -verbose 1
  }
  global_connect
  if {![design_is_routed]} {
    error "ECO: some nets are not routed after round $round"
  }
  set ::last_markers $markers
  return [dict size $touched]
}

# Repair rounds
# Each round reads the new wires at both corners and repairs until a round
# finds nothing to do, with the margins of the block's ECO stage. Setup
# repair keeps every buffer of the start, since removing one would move
# the start's placement.
set summary [open $::env(REPORTS_DIR)/eco1_repair.rpt w]
set ::start_cells [cell_states]
set ::kept_from_repair {}
set scan_ports [get_ports {scan_en test_mode scan_in[*]}]
set_dont_use [get_lib_cells */sg13g2_buf_1]
set ::last_markers ""
set rerouted 0
for {set round 1} {$round <= 3} {incr round} {
  read_wires
  set figures [eco_figures]
  puts $summary "before round $round: $figures"
  puts "ECO before round $round: $figures"
  if {[eco_clean $figures]} {
    break
  }
  global_route -start_incremental
  set cells_before [cell_states]
  set pins_before [net_pins]
  upsize_violators
  unset_case_analysis $scan_ports
  repair_design -slew_margin 25 -cap_margin 25 -match_cell_footprint
  set locked [lock_unchanged $cells_before]
  detailed_placement -max_displacement {3000 1000}
  unlock $locked
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint -skip_buffer_removal
  set_case_analysis 0 $scan_ports
  repair_shift_hold
  unset_case_analysis $scan_ports
  repair_timing -hold -hold_margin 0.02 -match_cell_footprint
  set_case_analysis 0 $scan_ports
  set locked [lock_unchanged $cells_before]
  detailed_placement -max_displacement {3000 1000}
  unlock $locked
  keep_start_places
  check_placement -verbose
  set count [changed_cells $cells_before]
  puts $summary "round $round: $count cells new, resized or moved"
  if {$count == 0} {
    global_route -end_incremental
    break
  }
  set nets [route_touched $round $pins_before $cells_before]
  set rerouted [expr {$rerouted + $nets}]
  puts $summary "round $round: $nets nets routed again"
}
if {$round > 3} {
  read_wires
  set figures [eco_figures]
}
foreach name $::kept_from_repair {
  unset_dont_touch [get_cells $name]
}
write_db $::env(ECO_DIR)/5_2_route.odb
puts $summary "final: $figures"
puts $summary "nets_rerouted_by_repair $rerouted"
if {$::last_markers ne ""} {
  set violations 0
  set channel [open $::last_markers]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $channel
  puts $summary "router_violations $violations"
}
puts $summary "antenna_violations [check_antennas]"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/eco1_repair.rpt
puts [exec cat $::env(REPORTS_DIR)/eco1_repair.rpt]
