# Partition abstract views

# Read one corner
# A session with several corners gives every view the slow clock-to-output,
# so each corner is written in a session of its own.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view
# The model includes source latency, which the top's tree supplies instead.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name fmc_group_$corner $::env(VIEWS_DIR)/fmc_group_$corner.lib
puts "Wrote fmc_group_$corner.lib from $::env(ABSTRACT_SOURCE).odb"

# Write the physical view once
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/fmc_group.lef
  puts "Wrote fmc_group.lef"
}
