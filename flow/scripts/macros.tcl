# SRAM column

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 2_1_floorplan.odb

# Find the trace SRAMs
# Channel j's SRAM is the one inside channel j's accumulator, so sorting the
# instance paths puts the column in channel order from the south.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
puts "SRAMs from the south: $srams"

# Stack the column on the west edge
# SRAM0 and SRAM2 are mirrored so that their pins face up. Each pair faces a
# pin band, where its accumulators sit, and SRAM1 and SRAM2 meet back to back
# across a short channel.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set sram_height [ord::dbu_to_microns [[[$block findInst [lindex $srams 0]] getMaster] getHeight]]
set band $::env(PIN_BAND)
set channel $::env(SRAM_CHANNEL)
set offsets [list 0.0 \
  [expr {$sram_height + $band}] \
  [expr {2 * $sram_height + $band + $channel}] \
  [expr {3 * $sram_height + 2 * $band + $channel}]]
set orients {MX R0 MX R0}
foreach name $srams offset $offsets orient $orients {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $core_left] [ord::microns_to_dbu [expr {$core_bottom + $offset}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %s at (%.2f, %.2f) to (%.2f, %.2f)" $name $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Cut rows under the SRAMs
# The halo keeps cells off the SRAM pins and leaves room for the pin
# escapes on Metal2 and Metal3.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Block the back-to-back channel
# Cells left between SRAM1 and SRAM2 could reach the logic only sideways,
# so the channel carries wires only.
set sram1 [[$block findInst [lindex $srams 1]] getBBox]
set sram2 [[$block findInst [lindex $srams 2]] getBBox]
set blockage [odb::dbBlockage_create $block [$core xMin] [$sram1 yMax] \
  [expr {[$sram1 xMax] + [ord::microns_to_dbu $::env(MACRO_HALO)]}] [$sram2 yMin]]
puts [format "Placement blockage over the channel, %.2f um high" \
  [ord::dbu_to_microns [expr {[$sram2 yMin] - [$sram1 yMax]}]]]

save_stage 2_2_macros.odb
