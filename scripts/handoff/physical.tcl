# Abstract and netlists

source [file join [file dirname [info script]] setup.tcl]
read_db $work/final.odb
set block [ord::get_db_block]

# Write the abstract
set file $views/$level.lef
write_abstract_lef -bloat_occupied_layers $file
add_title $file "# $label abstract, written by scripts/handoff/physical.tcl from the sign-off layout"

# List the physical-only masters
# Fill, decap, tap and antenna diode cells carry no logic. The diodes have a
# signal pin, so they are found by their class.
set physical {}
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [$inst getMaster]
}
dict for {master count} $counts {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
    lappend physical [$master getName]
    puts "Physical-only: [$master getName] x $count"
  }
}

# Write the logical and the physical netlist
set file $views/$level.v
write_verilog -remove_cells $physical $file
add_title $file "// $label netlist without physical-only cells, written by scripts/handoff/physical.tcl"
set file $views/$level.phys.v
write_verilog -include_pwr_gnd $file
add_title $file "// $label netlist with every cell and the supplies, written by scripts/handoff/physical.tcl"
puts "Wrote $level.lef, $level.v and $level.phys.v"
