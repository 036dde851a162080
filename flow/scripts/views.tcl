# Partition views from the routed layout

# Read one corner
# A session with several corners gives every view the slow clock-to-output,
# so each corner is written in a session of its own.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/final.odb

# Extract the routed wires at the corner's RC
# Sign-off times the slow corner at 1.12 times the nominal capacitance and
# the fast corner at 0.88 times it. The unit line of the SPEF carries the
# factor, so that the views see the same wires as sign-off and flat timing.
file mkdir $::env(OBJECTS_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/views_nominal_$corner.spef
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set source [open $::env(OBJECTS_DIR)/views_nominal_$corner.spef]
set scaled [open $::env(OBJECTS_DIR)/views_$corner.spef w]
while {[gets $source line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    set line "*C_UNIT $scale PF"
  }
  puts $scaled $line
}
close $source
close $scaled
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

# Add the shift mode's clock
# The top times shift mode with this same view, so the view carries arcs
# from scan_clk as well: the test controls are freed, both clock muxes pass
# either clock, and scan_clk never runs with the functional clocks.
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk lane_clk}
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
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
