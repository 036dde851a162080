# Keep-all ECO: netlist edit, placement and incremental route

source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO1_START)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach name $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$name]
}
set_propagated_clock [all_clocks]
source $::env(ECO1_PATCH_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/eco1_edit.rpt w]

source $::env(FLOW_SCRIPTS)/eco1_procs.tcl

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Names come unescaped from the netlists, and the database escapes brackets
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

# Middle of the named instances
proc middle {names} {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [centre [find_inst $name]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $names]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Pick the copy of a buffered signal whose driver is nearest
proc nearest_net {names x y} {
  if {[llength $names] == 1} {
    return [find_net [lindex $names 0]]
  }
  set best ""
  set best_distance 0
  foreach name $names {
    set net [find_net $name]
    set driver_xy ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_xy [centre [$iterm getInst]]
      }
    }
    if {$driver_xy eq ""} {
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found px py
        set driver_xy [list $px $py]
      }
    }
    if {$driver_xy eq ""} {
      continue
    }
    lassign $driver_xy dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: none of the nets $names has a driver"
  }
  return $best
}

# Follow a net through buffers to the scan input that it feeds
proc scan_load {net} {
  for {set level 0} {$level < 8} {incr level} {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return $iterm
      }
      if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [$master getName]] && [$iterm isInputSignal]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Take the fillers out and start incremental global routing
remove_fillers
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# Add the new nets and gates
# Each gate is placed at the middle of the registers it feeds, and each of
# its inputs takes the nearest copy of a buffered signal.
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
set added 0
foreach entry $eco_new_cells {
  lassign $entry name master near
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lassign [middle $near] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
}
foreach entry $eco_connections {
  lassign $entry name pin nets
  set inst [find_inst $name]
  lassign [centre $inst] x y
  set net [nearest_net $nets $x $y]
  [$inst findITerm $pin] connect $net
  touch $net
}
puts $summary "gates added: $added"

# Rewire the changed registers' next state
set swept_nets {}
foreach entry $eco_rewired {
  lassign $entry name pin nets
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend swept_nets $old
  touch $old
  lassign [centre $inst] x y
  set net [nearest_net $nets $x $y]
  $iterm connect $net
  touch $net
}
puts $summary "register inputs rewired: [llength $eco_rewired]"

# Add the new registers as scan flops
# Each is connected to its data here and placed with the new gates below;
# its clock, reset and chain follow once it stands where it will stay.
foreach entry $eco_new_registers {
  lassign $entry name master near d_nets q_nets reset_nets clock_nets
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lassign [middle $near] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set d_net [nearest_net $d_nets $x $y]
  [$inst findITerm D] connect $d_net
  touch $d_net
  set q_net [find_net [lindex $q_nets 0]]
  [$inst findITerm Q] connect $q_net
  touch $q_net
}

# Remove the logic that no longer drives anything
# The sweep starts at the registers' old next-state nets and walks back
# through every gate, buffer and diode left without a load.
set removed 0
set work $swept_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loaded 0
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match sg13g2_antennanp [[$inst getMaster] getName]]} {
      lappend diodes $inst
    } elseif {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded || $driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![string match sg13g2_* $master] || [string match sg13g2_sdf* $master] || [string match sg13g2_*lgcp* $master]} {
    continue
  }
  foreach diode $diodes {
    odb::dbInst_destroy $diode
    incr removed
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
      lappend work $input
      touch $input
    }
  }
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  incr removed
}
puts $summary "cells removed: $removed"

# Place the new cells beside their drivers and loads
# Each new cell moves to the middle of its inputs' drivers and its output's
# loads, a few times over, so that chains of new cells settle together.
set new_insts {}
foreach entry [concat $eco_new_cells $eco_new_registers] {
  lappend new_insts [find_inst [lindex $entry 0]]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [string match sg13g2_antennanp [[[$other getInst] getMaster] getName]]} {
          continue
        }
        if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend points [centre [$other getInst]]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  }
}

# Give each new register its clock leaf, reset and chain
# It takes the clock leaf, reset and scan enable of the register nearest to
# where its data placed it, on its clock, whose leaf has room under the
# fanout limit of 8, follows that register in its chain, so the chain keeps
# one clock and gains one flop, and moves beside that register. Its clock
# wire is then as short as its leaf's others, so antenna repair puts no
# diode on the leaf, which would count into the leaf's fanout; its data
# wires grow instead, and the repair rounds buffer them.
set chain_links {}
set leaf_limit 8
foreach entry $eco_new_registers {
  lassign $entry name master near d_nets q_nets reset_nets clock_nets
  set inst [find_inst $name]
  lassign [centre $inst] x y
  set neighbour ""
  set neighbour_distance 0
  foreach clock_name $clock_nets {
    set clock_net [find_net $clock_name]
    set sinks 0
    foreach iterm [$clock_net getITerms] {
      incr sinks [$iterm isInputSignal]
    }
    if {$sinks >= $leaf_limit} {
      continue
    }
    foreach iterm [$clock_net getITerms] {
      set other [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_sdf* [[$other getMaster] getName]]} {
        continue
      }
      if {[scan_load [[$other findITerm Q] getNet]] eq ""} {
        continue
      }
      set other_reset [string map {\\[ [ \\] ]} [[[$other findITerm RESET_B] getNet] getName]]
      if {[lsearch -exact $reset_nets $other_reset] < 0} {
        continue
      }
      lassign [centre $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$neighbour eq "" || $distance < $neighbour_distance} {
        set neighbour $other
        set neighbour_distance $distance
      }
    }
  }
  if {$neighbour eq ""} {
    error "ECO: no scan register on the clock of $name"
  }
  foreach pin {CLK RESET_B SCE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  $inst setLocation {*}[$neighbour getLocation]

  # Follow the neighbour in its chain
  set q_net [[$inst findITerm Q] getNet]
  set next [scan_load [[$neighbour findITerm Q] getNet]]
  set chain_net [$next getNet]
  $next disconnect
  [$inst findITerm SCD] connect $chain_net
  $next connect $q_net
  touch $chain_net
  lappend chain_links "[$neighbour getName] -> $name -> [[$next getInst] getName]"
  puts $summary "register added: $name after [$neighbour getName] ([format %.1f [expr {$neighbour_distance / 1000.0}]] um away)"
}

# Legalize the new cells
# Every other cell is locked, so the legalizer moves only the new ones.
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_* [$inst getName]] \
      && [lsearch -exact [lmap entry $eco_new_registers {lindex $entry 0}] [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
check_placement -verbose
foreach entry [concat $eco_new_cells $eco_new_registers] {
  foreach iterm [[find_inst [lindex $entry 0]] getITerms] {
    touch [$iterm getNet]
  }
}

# Route the touched nets again
# The other cells stay locked, so that diodes from antenna repair go into
# free sites and move no cell of the start.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $summary "nets rerouted: $rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1
}
global_connect
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
if {![design_is_routed]} {
  error "ECO: some nets are not routed"
}
foreach link $chain_links {
  puts $summary "chain: $link"
}
close $summary
puts [exec cat $::env(REPORTS_DIR)/eco1_edit.rpt]
file mkdir $::env(ECO1_EDIT_DIR)
write_db $::env(ECO1_EDIT_DIR)/5_2_route.odb
