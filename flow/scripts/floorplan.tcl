# Partition outline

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
# Repair rebuilds the buffering from placed wires, so the tree that ABC left
# only costs area here.
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Swap the flops for scan flops
# The outline below then counts the scan flops' area.
source $::env(FLOW_SCRIPTS)/scan_replace.tcl

# Measure the netlist
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
}
if {[llength $srams] != 4} {
  error "expected four SRAMs in the netlist, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
puts [format "Netlist: %d cells, %.0f um2 of cells, SRAM %s %.2f x %.2f um" \
  $cell_count $cell_area [$sram_master getName] $sram_width $sram_height]

# Derive the outline
# The SRAM column sets the core height: four SRAMs, two pin bands and the
# channel between the backs of SRAM1 and SRAM2, rounded up to whole rows.
# The width follows from the cell area, grown by the expected tie cells and
# repair buffering, at the target utilization over the core less the SRAM
# footprints.
set site_width 0.48
set row_height 3.78
set column_height [expr {4 * $sram_height + 2 * $::env(PIN_BAND) + $::env(SRAM_CHANNEL)}]
set core_height [expr {ceil($column_height / $row_height - 1e-6) * $row_height}]
set sram_area [expr {4 * $sram_width * $sram_height}]
set placed_area [expr {$cell_area * $::env(PLACE_GROWTH)}]
set free_area [expr {$placed_area / ($::env(UTILIZATION_TARGET) / 100.0)}]
set core_width [expr {ceil(($free_area + $sram_area) / $core_height / $site_width - 1e-6) * $site_width}]
puts [format "Core: %.2f x %.2f um, %.0f um2 free for %.0f um2 of placed cells, logic column %.2f um" \
  $core_width $core_height [expr {$core_width * $core_height - $sram_area}] $placed_area \
  [expr {$core_width - $sram_width}]]

# Initialize rows
# Rows start on a whole row above the die edge, so the vertical margin is
# rounded up to two rows.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Set routing tracks
# The kit's own tracks miss the cell grid. These follow the site width and
# half the row pitch on the lower five layers, which routes much faster.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

report_design_area
save_stage 2_1_floorplan.odb
