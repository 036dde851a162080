# Partition views from the routed layout

# Read one corner
# A session with several corners gives every view the slow clock-to-output,
# so each corner is written in a session of its own.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/final.odb

# Extract the routed wires
# The extracted parasitics reach the timer only through a SPEF.
file mkdir $::env(OBJECTS_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/views_$corner.spef
read_spef $::env(OBJECTS_DIR)/views_$corner.spef

# Read the constraints without driving cells
# write_timing_model counts a port's driving cell into every arc, the
# clock port's too, and the top drives the pins with its own cells.
set source [open $::env(SDC_FILE)]
set constraints [open $::env(OBJECTS_DIR)/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set_propagated_clock [all_clocks]

# Write the timing view
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name fmc_group_$corner $::env(VIEWS_DIR)/fmc_group_$corner.lib
puts "Wrote fmc_group_$corner.lib"
report_clock_latency

# Write the physical view once
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/fmc_group.lef
  puts "Wrote fmc_group.lef"
}
