# Hand-off session setup

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)

# Folder of the level's views
# Release 1.1's block keeps the module name fmc_top in a folder of its own.
set folder $level
set label $level
if {[info exists ::env(HANDOFF_FOLDER)] && $::env(HANDOFF_FOLDER) ne $level} {
  set folder $::env(HANDOFF_FOLDER)
  set label "$level ($folder)"
}
set work $::env(HANDOFF_WORK)/$folder
set views $out/$folder

# Sign-off corner of each view corner
# The SRAM's fast view is characterized at -55 C, and the cell library's
# corner names the view.
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Read the libraries of one corner
# The block reads the partition's hand-off view of that corner, so that the
# views of both levels agree. The partition's SRAM is inside that view.
proc read_corner_libraries {corner args} {
  global level out corner_names sram_corners
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib]
  set sram [dict get {fmc_group RM_IHPSG13_2P_1024x32_c2_bm_bist fmc_top RM_IHPSG13_2P_512x32_c2_bm_bist} $level]
  lappend files $sram_dir/${sram}_[dict get $sram_corners $corner].lib
  if {$level eq "fmc_top"} {
    lappend files $out/fmc_group/fmc_group_$corner.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      error "missing input: $file"
    }
    read_liberty {*}$args $file
  }
}

# Staged parasitics of one corner
proc spef_file {corner} {
  global work corner_names
  return $work/[dict get $corner_names $corner].spef
}

# Put a title line in front of a written view
proc add_title {file title} {
  set handle [open $file]
  set body [read $handle]
  close $handle
  set handle [open $file w]
  puts -nonewline $handle "$title\n$body"
  close $handle
}
