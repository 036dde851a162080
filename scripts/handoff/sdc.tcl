# Stand-alone constraints of one mode

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(HANDOFF_MODE)

# Load every corner with its parasitics
# at_mean_arrival then picks each budget's reference register against all
# corners at once, so that one file serves every corner.
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_corner_libraries $corner -corner $corner
}
read_db $work/final.odb
foreach corner {slow typ fast} {
  read_spef -corner $corner [spef_file $corner]
}

# Read the project constraints on the built tree
puts "Reading sdc/$level.$mode.sdc"
set ::clock_tree_built 1
read_sdc sdc/$level.$mode.sdc

# Write them resolved
set file $views/$level.$mode.sdc
write_sdc -no_timestamp -digits 6 $file
add_title $file "# $label constraints, $mode mode, written by scripts/handoff/sdc.tcl from sdc/$level.$mode.sdc\nset_units -time ns -capacitance pF"
puts "Wrote $level.$mode.sdc"
