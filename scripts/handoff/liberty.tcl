# Timing view of one corner

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(HANDOFF_CORNER)

# Read one corner
# A session with several corners gives every view the slow clock-to-output.
read_corner_libraries $corner
read_db $work/final.odb
read_spef [spef_file $corner]

# Read the functional constraints without driving cells
# write_timing_model counts a port's driving cell into every arc, the clock
# ports' too, and the next level drives these pins with its own cells.
set handle [open $views/$level.func.sdc]
set func_lines [split [read $handle] "\n"]
close $handle
set model_sdc $work/$level.$corner.model.sdc
set handle [open $model_sdc w]
puts $handle [join [lsearch -all -inline -not -glob $func_lines {set_driving_cell *}] "\n"]
close $handle
read_sdc $model_sdc
set func_clocks {}
foreach clock [all_clocks] {
  lappend func_clocks [get_name $clock]
}

# Add the shift mode's clocks
# The next level times shift mode with this same view, so it carries the
# shift clocks' arcs too. The test controls are freed, every clock mux passes
# either clock, and the two modes' clocks never run together.
set handle [open $views/$level.shift.sdc]
set shift_clocks {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^create_clock -name (\S+)} $line -> name] && $name ni $func_clocks} {
    eval $line
    lappend shift_clocks $name
  } elseif {[regexp {^set_clock_uncertainty .* (\S+)$} $line -> name] && $name in $shift_clocks} {
    eval $line
  }
}
close $handle
if {![llength $shift_clocks]} {
  error "$level.shift.sdc defines no clock of its own"
}
set_clock_groups -physically_exclusive -group $shift_clocks -group $func_clocks
set_propagated_clock [all_clocks]
foreach line $func_lines {
  if {[regexp {^set_case_analysis \S+ (.*)$} $line -> objects]} {
    eval unset_case_analysis $objects
  }
}
puts "Clocks $func_clocks and $shift_clocks, case analysis freed"

# Write the view
set file $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $file
set handle [open $file]
set body [read $handle]
close $handle
set title "written by scripts/handoff/liberty.tcl from the sign-off layout of $label at [dict get $corner_names $corner]"
if {![regsub {comment\s*:\s*"";} $body "comment : \"$title\";" body]} {
  error "no comment attribute in ${level}_$corner.lib"
}
set handle [open $file w]
puts -nonewline $handle $body
close $handle
puts "Wrote ${level}_$corner.lib"
