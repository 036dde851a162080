# Stage session setup

# Read both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Load a stage database with its constraints and wire models
proc load_stage {database} {
  read_db $::env(RESULTS_DIR)/$database
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach name $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$name]
  }
}

# Write a stage database
proc save_stage {database} {
  puts "Writing $database"
  write_db $::env(RESULTS_DIR)/$database
}
