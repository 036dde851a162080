# Partition floorplan rules

set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/fmc_group/results/3_place.odb"}]
set failures 0

proc verdict {rule ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $rule: $detail"
  } else {
    puts "FAIL  $rule: $detail"
    incr failures
  }
}

# Read the flow settings
set settings [dict create]
set config [open $root/flow/fmc_group/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(\S.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
puts "Settings from flow/fmc_group/config.mk, database $database"

# Check the routing layers
verdict "signal layers" \
  [expr {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2" && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] \
  "[dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
verdict "clock tree leaves" [expr {[dict get $settings CTS_CLUSTER_SIZE] <= 8}] \
  "CTS_CLUSTER_SIZE [dict get $settings CTS_CLUSTER_SIZE], fanout limit 8"

read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Collect the SRAMs and the cells
set srams {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  } else {
    lappend cells $inst
  }
}
verdict "placed" [expr {$unplaced == 0}] "$unplaced instances unplaced"
verdict "SRAM count" [expr {[llength $srams] == 4}] "[llength $srams] SRAMs"
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]

# Check the SRAM column
# Channel order from the south, unrotated, SRAM0 and SRAM2 mirrored so that
# every pair faces its pin band, flush with the west edge of the core.
set expected_orients {MX R0 MX R0}
set expected_gaps [list [dict get $settings PIN_BAND] [dict get $settings SRAM_CHANNEL] [dict get $settings PIN_BAND]]
set previous ""
foreach inst $srams orient $expected_orients index {0 1 2 3} {
  set box [$inst getBBox]
  verdict "SRAM$index orientation" [expr {[$inst getOrient] eq $orient}] "[$inst getName] is [$inst getOrient], wants $orient"
  verdict "SRAM$index west edge" [expr {[$box xMin] == [$core xMin]}] [format "x = %.2f um, core from %.2f um" [um [$box xMin]] [um [$core xMin]]]
  verdict "SRAM$index fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  if {$previous ne ""} {
    set gap [um [expr {[$box yMin] - [[$previous getBBox] yMax]}]]
    set want [lindex $expected_gaps [expr {$index - 1}]]
    verdict "gap below SRAM$index" [expr {abs($gap - $want) < 0.01}] [format "%.2f um, wants %.2f um" $gap $want]
  }
  set previous $inst
}

# Check the keep-outs
# No cell may lie within the halo of an SRAM or in the back-to-back channel.
set halo [ord::microns_to_dbu [dict get $settings MACRO_HALO]]
set intruders 0
set column_right 0
foreach inst $srams {
  set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
}
set channel_bottom [[[lindex $srams 1] getBBox] yMax]
set channel_top [[[lindex $srams 2] getBBox] yMin]
foreach cell $cells {
  set box [$cell getBBox]
  foreach inst $srams {
    set sram [$inst getBBox]
    if {[$box xMax] > [$sram xMin] - $halo && [$box xMin] < [$sram xMax] + $halo &&
        [$box yMax] > [$sram yMin] - $halo && [$box yMin] < [$sram yMax] + $halo} {
      incr intruders
    }
  }
  if {[$box xMin] < $column_right + $halo && [$box yMax] > $channel_bottom && [$box yMin] < $channel_top} {
    incr intruders
  }
}
verdict "keep-outs" [expr {$intruders == 0}] "$intruders cells in an SRAM halo or the channel"
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] <= $channel_bottom && [$box yMax] >= $channel_top && [$box xMax] >= $column_right} {
    set blocked 1
  }
}
verdict "channel blockage" $blocked "placement blockage over the channel between SRAM1 and SRAM2"

# Check the pins
# Lane pins and the lane chain on the south edge, every other signal on the
# north edge, all above or below the logic column and on the signal layers.
# Supply pins lie on TopMetal1 only.
set column_left [expr {$column_right + $halo}]
set misplaced {}
set layers {Metal2 Metal3 Metal4 Metal5}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} {
          lappend misplaced "$name on $layer"
        }
        continue
      }
      if {[string match lane_* $name] || $name in {scan_in[2] scan_out[2]}} {
        set edge_ok [expr {[$box yMin] == [$die yMin]}]
      } else {
        set edge_ok [expr {[$box yMax] == [$die yMax]}]
      }
      if {!$edge_ok || [$box xMin] < $column_left || [$box xMax] > [$core xMax] || $layer ni $layers} {
        lappend misplaced [format "%s on %s at (%.2f, %.2f)" $name $layer [um [$box xMin]] [um [$box yMin]]]
      }
    }
  }
}
verdict "pin sides" [expr {![llength $misplaced]}] "[llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# Check that no signal wire leaves the signal layers
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getName] ni $layers} {
      incr high_wires
    }
  }
}
verdict "signal wires" [expr {$high_wires == 0}] "$high_wires signal shapes off Metal2 to Metal5"

# Measure utilization
# Standard cells over the core less the SRAM footprints.
set cell_area 0.0
foreach cell $cells {
  set master [$cell getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set sram_area 0.0
foreach inst $srams {
  set box [$inst getBBox]
  set sram_area [expr {$sram_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $sram_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set target [dict get $settings UTILIZATION_TARGET]
set band [dict get $settings UTILIZATION_BAND]
verdict "utilization" [expr {abs($utilization - $target) <= $band}] \
  [format "%.1f%% (%.0f um2 of cells over %.0f um2), target %s%% +/- %s" $utilization $cell_area $free_area $target $band]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]]]

if {$failures} {
  puts "Floorplan check: $failures rules failed"
  exit 1
}
puts "Floorplan check: all rules pass"
