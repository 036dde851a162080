# Block outline and macros

source $::env(FLOW_SCRIPTS)/setup.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Remove the synthesis buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Swap the flops for scan flops
source $::env(FLOW_SCRIPTS)/scan_replace.tcl

# Find the partitions and the FIFO SRAMs
# Sorting the instance paths puts u_group0 at the west end and the low half
# of the FIFO west of the high half.
set block [ord::get_db_block]
set groups {}
set fifos {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fmc_group"} {
    lappend groups [$inst getName]
  } elseif {[string match RM_IHPSG13_2P_512x32* $master]} {
    lappend fifos [$inst getName]
  }
}
set groups [lsort -dictionary $groups]
set fifos [lsort -dictionary -decreasing $fifos]
if {[llength $groups] != 4 || [llength $fifos] != 2} {
  error "expected four partitions and two FIFO SRAMs, found $groups and $fifos"
}
set group_master [[$block findInst [lindex $groups 0]] getMaster]
set group_width [ord::dbu_to_microns [$group_master getWidth]]
set group_height [ord::dbu_to_microns [$group_master getHeight]]
set fifo_master [[$block findInst [lindex $fifos 0]] getMaster]
set fifo_width [ord::dbu_to_microns [$fifo_master getWidth]]
set fifo_height [ord::dbu_to_microns [$fifo_master getHeight]]

# Derive the outline
# Four partitions and three channels make the row, with the row's offset
# from the die edge at both ends. The strip above the row holds the FIFO
# SRAMs and the top's logic.
# Both steps along the row are kept on the 0.48 um track pitch, so that the
# partitions' pins land on the block's tracks, and the channel is rounded
# down to stay within its limit.
set site_width 0.48
set row_height 3.78
set offset $::env(PARTITION_OFFSET)
set offset_x [expr {ceil($offset / $site_width - 1e-6) * $site_width}]
set channel [expr {floor($::env(PARTITION_CHANNEL) / $site_width + 1e-6) * $site_width}]
set die_width [expr {4 * $group_width + 3 * $channel + 2 * $offset_x}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {$offset + $group_height + $::env(TOP_STRIP)}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height - 1e-6) * $row_height}]
puts [format "Die: %.2f x %.2f um from partitions of %.2f x %.2f um" $die_width $die_height $group_width $group_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Set routing tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the partition row
# All four stand in the same orientation, so their lane pins line up with
# the lane pins of the block below them.
set x $offset_x
foreach name $groups {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $offset]
  $inst setPlacementStatus FIRM
  puts [format "%-10s at (%.2f, %.2f)" $name $x $offset]
  set x [expr {$x + $group_width + $channel}]
}

# Place the FIFO SRAMs
# Both face south towards the merger, on either side of the die centre,
# with a gap between them for the frame pins and the clock entry.
set centre [expr {$die_width / 2}]
set fifo_top [expr {$die_height - $margin_y}]
set fifo_y [expr {$fifo_top - $fifo_height}]
set fifo_x [list [expr {$centre - $::env(FIFO_GAP) / 2 - $fifo_width}] [expr {$centre + $::env(FIFO_GAP) / 2}]]
foreach name $fifos x $fifo_x {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu [expr {round($x / $site_width) * $site_width}]] [ord::microns_to_dbu $fifo_y]
  $inst setPlacementStatus FIRM
  puts [format "%-10s at (%.2f, %.2f)" $name $x $fifo_y]
}

# Cut rows under the macros
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Keep the channels free of cells
# The channels between the partitions carry wires only. The strip below
# the row stays open for the lane port buffers.
set row_bottom [ord::microns_to_dbu $offset]
set row_top [ord::microns_to_dbu [expr {$offset + $group_height}]]
foreach west [lrange $groups 0 end-1] east [lrange $groups 1 end] {
  set left [[[$block findInst $west] getBBox] xMax]
  set right [[[$block findInst $east] getBBox] xMin]
  odb::dbBlockage_create $block $left $row_bottom $right $row_top
}
puts "Placement blockages over the three channels"

report_design_area
save_stage 2_2_macros.odb
