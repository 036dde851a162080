# Block pins

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 2_2_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Sort the ports by what they reach
# A port that reaches one partition belongs to its lane. One that reaches
# a partition pin on its south edge goes straight below that pin, and the
# rest of the lane's ports go into the channel east of the partition.
set below {}
set channels [dict create]
set west {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set partition_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fmc_group"} {
      lappend partition_pins $iterm
    }
  }
  if {[llength $partition_pins] == 1} {
    set iterm [lindex $partition_pins 0]
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    if {[$box yMin] == [[$inst getBBox] yMin]} {
      lappend below [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      dict lappend channels [$inst getName] $name
    }
  } elseif {[string match frame_* $name] || $name eq "core_clk"} {
    lappend north $name
  } else {
    lappend west $name
  }
}

# Place pins on Metal4 tracks along the south or north edge
proc place_row {names left right y} {
  set pitch [expr {($right - $left) / [llength $names]}]
  set x [expr {$left + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list [expr {round($x / 0.48) * 0.48}] $y] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Place the lane pins
set south_y [expr {[um [$die yMin]] + 0.5}]
foreach entry $below {
  lassign $entry name x
  place_pin -pin_name $name -layer Metal4 -location [list [um $x] $south_y] -pin_size {0.2 1.0} -force_to_die_boundary
}
puts "South edge: [llength $below] pins under their partition pins"
dict for {group names} $channels {
  set right [um [[[$block findInst $group] getBBox] xMax]]
  place_row [lsort -dictionary $names] [expr {$right + 5.0}] [expr {$right + $::env(PARTITION_CHANNEL) - 5.0}] $south_y
  puts "South edge: [llength $names] pins in the channel east of $group"
}

# Place the frame port
# The frame pins and the clock entry share the gap between the FIFO SRAMs,
# with core_clk in the middle.
set north [lsort -dictionary $north]
set north [lsearch -all -inline -not $north core_clk]
set north [linsert $north [expr {[llength $north] / 2}] core_clk]
set centre [expr {[um [$die xMax]] / 2}]
set half_gap [expr {$::env(FIFO_GAP) / 2.0 - 4.0}]
place_row $north [expr {$centre - $half_gap}] [expr {$centre + $half_gap}] [expr {[um [$die yMax]] - 0.5}]
puts "North edge: [llength $north] pins between the FIFO SRAMs"

# Place the west pins
# The register file and the transmit sequencer sit at the west end of the
# top strip, so the west pins span the strip above the partition row.
set west [lsort -dictionary $west]
set bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fmc_group"} {
    set bottom [expr {max($bottom, [um [[$inst getBBox] yMax]])}]
  }
}
set bottom [expr {$bottom + 10.0}]
set top [expr {[um [$core yMax]] - 10.0}]
set pitch [expr {($top - $bottom) / [llength $west]}]
set y [expr {$bottom + $pitch / 2}]
foreach name $west {
  place_pin -pin_name $name -layer Metal3 -location [list [expr {[um [$die xMin]] + 0.5}] [expr {round($y / 0.42) * 0.42}]] \
    -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
puts [format "West edge: %d pins, %.2f um apart" [llength $west] $pitch]

save_stage 2_3_pins.odb
