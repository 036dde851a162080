# Antenna diodes at the edges of hardened blocks
#
# The kit's antenna rule sums, layer by layer up to each metal, the metal
# that reaches a gate without passing a diffusion, over the gate's area. A
# driver or a diode counts only from the metal that joins it to the gate: a
# wire that climbs to Metal4 before it meets its driver leaves all the
# metal below Metal4 on the gate's side unprotected. check_antennas, which
# antenna repair and sign-off use, does not reckon a net so, and a hardened
# block's view carries no figures for the metal inside it. An SRAM input's
# own wire inside the SRAM takes up to 41% of the limit (A_ADDR[7], by the
# SRAM's LEF).
#
# So a sg13g2_antennanp goes beside every gate that such a wire reaches:
# - every load of an input port, since the wire outside the block is not
#   in its view;
# - every logic-driven input of an SRAM, just outside the SRAM's edge at the
#   pin, since the SRAM's own wire is not in the router's view;
# - every logic-driven input of a partition at the top, just outside the
#   partition's edge at the pin: the partition's own diode beside the load
#   inside may stand far from its gate and join the net only above the
#   pin's metal, so the top's wire into the pin would count against that
#   gate up to the pin's metal;
# - every load of a hardened block's output, since the block's driver joins
#   the wire only at the block's pin.
# Detailed placement then takes each diode to the nearest free site, and
# the router joins it to the net near the gate, on the lowest metals.
#
# Not given a diode: inputs of an SRAM or a partition tied off, since
# repair_tie_fanout puts a tie cell beside each of them, whose diffusion
# joins the pin on the lowest metals.
#
# The procedure adds only what is missing. Each diode carries the name of
# the gate it serves (property diode_for: the cell, or the SRAM pin), and a
# target whose net already has its diode is skipped. So the ECO sessions
# call it again for the loads that their buffers create.

proc diode_targets {} {
  set block [ord::get_db_block]
  set targets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend targets {*}[diode_load_target $iterm port]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set kind [expr {[string match RM_IHPSG13_* [$master getName]] ? "sram_input" : "block_input"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal] && ![diode_tied $net]} {
        lappend targets {*}[diode_load_target $iterm $kind]
      }
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          lappend targets {*}[diode_load_target $load block_output]
        }
      }
    }
  }
  return $targets
}

# Whether a tie cell drives the net
proc diode_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The target for one load, as {kind net gate x y} with x and y in database
# units. A standard cell's diode goes at the cell's origin, and the gate is
# the cell. A hardened block's goes outside the block's nearest edge, level
# with the pin, past the placement halo, and the gate is the pin.
proc diode_load_target {iterm kind} {
  if {![$iterm isInputSignal]} {
    return {}
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "sg13g2_antennanp"} {
    return {}
  }
  set net [$iterm getNet]
  if {![$master isBlock]} {
    lassign [$inst getLocation] x y
    return [list [list $kind $net [$inst getName] $x $y]]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no shape for pin [$inst getName]/[[$iterm getMTerm] getName]"
  }
  set box [$inst getBBox]
  set away [expr {[ord::microns_to_dbu $::env(MACRO_HALO)] + [ord::microns_to_dbu 1.0]}]
  set height [ord::microns_to_dbu 3.78]
  set width [ord::microns_to_dbu 1.44]
  set edges [list \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $away - $height}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $away}]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $away - $width}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $away}] $y]]
  set best ""
  foreach {distance place} $edges {
    if {$best eq "" || $distance < $best} {
      set best $distance
      lassign $place x y
    }
  }
  return [list [list $kind $net "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]]
}

# The gates that the net's diodes already serve
proc diode_served {net} {
  set served {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      set property [odb::dbStringProperty_find $inst diode_for]
      if {$property ne "NULL"} {
        lappend served [$property getValue]
      }
    }
  }
  return $served
}

proc place_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added [dict create port 0 sram_input 0 block_input 0 block_output 0]
  set index 0
  foreach target [diode_targets] {
    lassign $target kind net gate x y
    if {$gate in [diode_served $net]} {
      continue
    }
    while {[$block findInst diode_$kind\_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master diode_$kind\_$index]
    odb::dbStringProperty_create $inst diode_for $gate
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict incr added $kind
  }
  set total 0
  dict for {kind count} $added {
    puts "Antenna diodes added: $count at $kind loads"
    incr total $count
  }
  return $total
}

# Report how far each diode stands from its gate once placed
# The distance runs from the diode's origin to the cell's origin, or to the
# SRAM pin's centre, in um.
proc report_diodes {file} {
  set block [ord::get_db_block]
  set distances [dict create]
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst diode_for]
    if {$property eq "NULL"} {
      continue
    }
    set gate [$property getValue]
    regexp {^diode_(.*)_[0-9]+$} [$inst getName] -> kind
    lassign [$inst getLocation] diode_x diode_y
    set net [[$inst findITerm A] getNet]
    set distance ""
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[$other getName] eq $gate} {
        lassign [$other getLocation] x y
      } elseif {"[$other getName]/[[$iterm getMTerm] getName]" eq $gate} {
        lassign [$iterm getAvgXY] found x y
      } else {
        continue
      }
      set distance [expr {(abs($x - $diode_x) + abs($y - $diode_y)) / 1000.0}]
    }
    if {$distance eq ""} {
      set distance -1
    }
    dict lappend distances $kind $distance
  }
  set channel [open $file w]
  puts $channel "kind          diodes  median_um  max_um  over_10_um  gate_not_on_net"
  dict for {kind list} $distances {
    set sorted [lsort -real $list]
    set over 0
    set lost 0
    foreach value $sorted {
      if {$value > 10.0} {
        incr over
      }
      if {$value < 0} {
        incr lost
      }
    }
    puts $channel [format "%-13s %6d  %9.1f  %6.1f  %10d  %15d" $kind [llength $sorted] \
      [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] $over $lost]
  }
  close $channel
  puts [exec cat $file]
}
