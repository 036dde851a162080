# Repair sessions on extracted parasitics

source $::env(FLOW_SCRIPTS)/diodes.tcl

# Extract the wires at sign-off's RC corners
# Sign-off scales the nominal capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, through the unit line of its SPEF. The same copies
# are read here, one for each corner, and kept for the timing reports.
proc read_extraction {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco_nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $::env(OBJECTS_DIR)/eco_nominal.spef]
    set scaled [open $::env(OBJECTS_DIR)/eco_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $scaled $line
    }
    close $source
    close $scaled
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco_$corner.spef
  }
}

# Worst slack and electrical misses on the current wires
proc eco_figures {} {
  set figures {}
  foreach scene {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
      dict set figures $scene.$delay [get_property $path slack]
    }
  }
  set checks $::env(OBJECTS_DIR)/eco_checks.rpt
  foreach {key check} {slew -max_slew cap -max_capacitance fanout -max_fanout} {
    report_check_types $check -violators > $checks
    set channel [open $checks]
    dict set figures $key [regexp -all {\(VIOLATED\)} [read $channel]]
    close $channel
  }
  return $figures
}
proc eco_clean {figures} {
  foreach key {slow.max slow.min fast.max fast.min} {
    if {[dict get $figures $key] < 0.0} {
      return 0
    }
  }
  return [expr {[dict get $figures slew] + [dict get $figures cap] + [dict get $figures fanout] == 0}]
}

# Note every cell's master and place
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc changed_cells {before} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr count
    }
  }
  return $count
}

# Route every signal net again from the incremental global routes
# The loads that the session's buffers made get their antenna diodes first.
# Destroying only the touched nets' wires left a non-orthogonal segment
# behind (DRT-1010), so every signal wire goes. The database is written
# straight after routing, because extraction drops the router's patches.
proc route_again {round} {
  set block [ord::get_db_block]
  if {[place_diodes]} {
    detailed_placement
    check_placement -verbose
    report_diodes $::env(REPORTS_DIR)/5_3_eco_diodes_$round.rpt
  }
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
  set markers $::env(REPORTS_DIR)/5_3_eco_drc_$round.rpt
  detailed_route -output_drc $markers -verbose 1
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $markers -verbose 1
  }
  global_connect
  if {![design_is_routed]} {
    error "some nets are not routed after ECO round $round"
  }
  write_db $::env(ECO_DIR)/5_2_route.odb
  set ::last_markers $markers
}

