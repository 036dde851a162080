# Gray pointer buses across the hierarchy

set gray_script [file normalize [info script]]
set flat_library 1
source [file join [file dirname $gray_script] flat_timing.tcl]

set spread_limit [setting GRAY_SPREAD_LIMIT 2.0]
set delay_limit [setting GRAY_DELAY_LIMIT 8.0]
set bus_width 5

# Buses: name, synchronizer first stages, source flops, inside each partition
set buses {
  write {*u_write_sync.stage1*/D} {*u_lane_buffer.write_gray*}
  read  {*u_read_sync.stage1*/D}  {*u_lane_buffer.read_gray*}
}
set scopes [expr {$design eq "fmc_top" ? [lmap group $groups { string cat $group / }] : {{}}}]

# Delay of one bit from its source clock pin to the first stage, in ns
# The path's arrival at the stage counts clock latency in, and the source
# flop's late clock arrival is taken off again, so the figure is the same
# whether or not the constraint ignores latency.
proc bit_delay {pin source_pattern} {
  set worst ""
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_to $pin -path_delay max -group_path_count 1]
    if {[llength $ends] != 1} {
      continue
    }

    # Read the path end before any other query, which can free it
    set end [lindex $ends 0]
    set path [$end path]
    set end_arrival [$path arrival]
    set path_delay [$end is_path_delay]
    set clock [get_property $end startpoint_clock]
    set source_pin [[$path start_path] pin]
    set source_name [get_full_name $source_pin]
    if {![string match $source_pattern $source_name]} {
      problem "[get_full_name $pin] $edge starts at $source_name"
      continue
    }
    if {!$path_delay} {
      problem "[get_full_name $pin] $edge is not under the maximum delay constraint"
      continue
    }
    set clock_pin ""
    foreach candidate [get_pins -of_objects [get_cells -of_objects $source_pin]] {
      if {[get_property $candidate is_register_clock]} {
        set clock_pin $candidate
      }
    }
    set clock_arrival [expr {$clock_pin eq "" ? "" : [rise_arrival $clock_pin [get_name $clock]]}]
    if {$clock_arrival eq ""} {
      problem "$source_name: no clock arrival at its flop"
      continue
    }
    set delay [expr {[sta::time_sta_ui $end_arrival] - [lindex $clock_arrival 1]}]
    if {$worst eq "" || $delay > $worst} {
      set worst $delay
    }
  }
  return $worst
}

# One corner in this session
if {[info exists ::env(GRAY_CORNER)]} {
  set corner $::env(GRAY_CORNER)
  set stem [file join $reports ${prefix}_gray_$corner]
  set problems {}
  file mkdir $reports
  set lines {}
  lappend lines "# Gray pointer buses of $design, $corner corner, func mode"
  lappend lines "# limits: spread $spread_limit ns, source clock pin to first stage $delay_limit ns"
  lappend lines "# bit lines: partition, bus, bit, delay in ns, synchronizer D pin"
  if {$development} {
    lappend lines "# development run: inputs may be missing, the verdict is FAIL"
  }

  if {[read_flat_design $corner func]} {
    check_annotation $stem.annotation.txt
    foreach scope $scopes {
      set partition [expr {$scope eq "" ? $design : [string trimright $scope /]}]
      foreach {bus stage_pattern source_pattern} $buses {
        puts "gray: $corner corner, $partition $bus pointer bus"
        set delays [dict create]
        set before [llength $problems]
        foreach pin [get_pins -quiet $scope$stage_pattern] {
          set pin_name [get_full_name $pin]
          if {![regexp {stage1\[(\d+)\]} $pin_name -> bit]} {
            problem "no bit index in $pin_name"
            continue
          }
          set delay [bit_delay $pin $scope$source_pattern]
          if {$delay eq ""} {
            problem "$partition $bus bit $bit: no timed path from its source flop"
            continue
          }
          if {[dict exists $delays $bit]} {
            problem "$partition $bus bit $bit found twice"
          }
          dict set delays $bit $delay
          lappend lines [format "bit %s %s %d %.3f %s" $partition $bus $bit $delay $pin_name]
        }

        # Judge the bus
        set values [dict values $delays]
        set count [llength $values]
        if {$count != $bus_width} {
          problem "$partition $bus: $count bits found, $bus_width expected"
        }
        set low [expr {$count ? [tcl::mathfunc::min {*}$values] : 0.0}]
        set high [expr {$count ? [tcl::mathfunc::max {*}$values] : 0.0}]
        set spread [expr {$high - $low}]
        if {$spread > $spread_limit} {
          problem [format "%s %s: spread %.3f ns above %s ns" $partition $bus $spread $spread_limit]
        }
        if {$high > $delay_limit} {
          problem [format "%s %s: delay %.3f ns above %s ns" $partition $bus $high $delay_limit]
        }
        set verdict [expr {[llength $problems] == $before ? "PASS" : "FAIL"}]
        lappend lines [format "bus %s %s bits %d min %.3f max %.3f spread %.3f %s" $partition $bus $count $low $high $spread $verdict]
      }
    }
  }

  foreach text $problems {
    lappend lines "problem $text"
  }
  lappend lines "session $corner [expr {[llength $problems] == 0 && !$development ? "PASS" : "FAIL"}]"
  set handle [open $stem.txt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
  exit 0
}

# Run both corners at once, a session each
set session_limit [setting FLAT_SECONDS 1800]
set sta [lindex [auto_execok sta] 0]
file mkdir $reports
set sessions {}
foreach corner {slow fast} {
  set stem [file join $reports ${prefix}_gray_$corner]
  file delete -force $stem.txt
  puts "gray: starting the $corner session, log $stem.log"
  set ::env(GRAY_CORNER) $corner
  lappend sessions [list $corner [open "|timeout $session_limit $sta -no_splash -no_init -threads 2 -exit $gray_script >& $stem.log" w]]
}
unset ::env(GRAY_CORNER)

# Read each session's result back
set expected {}
foreach scope $scopes {
  foreach {bus stage_pattern source_pattern} $buses {
    lappend expected "[expr {$scope eq "" ? $design : [string trimright $scope /]}] $bus"
  }
}
set rows {}
set details {}
set failed 0
foreach session $sessions {
  lassign $session corner pipe
  set stem [file join $reports ${prefix}_gray_$corner]
  set status [catch {close $pipe} message]
  puts "gray: $corner session ended[expr {$status ? ", $message" : ""}]"
  set verdict ""
  set found {}
  if {[file exists $stem.txt]} {
    set handle [open $stem.txt]
    set text [read -nonewline $handle]
    close $handle
    foreach line [split $text "\n"] {
      if {$line eq "" || [string index $line 0] eq "#" || [string match "bit *" $line]} {
        continue
      }
      if {[regexp {^bus (\S+) (\S+) bits (\d+) min (\S+) max (\S+) spread (\S+) (PASS|FAIL)$} $line -> partition bus count low high spread result]} {
        lappend found "$partition $bus"
        lappend rows [list $corner $partition $bus $count $low $high $spread $result]
        if {$result ne "PASS"} {
          incr failed
        }
      } elseif {[regexp {^problem (.*)$} $line -> text]} {
        lappend details "$corner: $text"
      } elseif {[regexp {^session (\S+) (PASS|FAIL)$} $line -> name verdict]} {
        if {$name ne $corner} {
          set verdict ""
        }
      } else {
        lappend details "$corner: unparsed line in $stem.txt: $line"
        set verdict FAIL
      }
    }
  }
  if {$status != 0 || $verdict eq "" || [lsort $found] ne [lsort $expected]} {
    lappend details "$corner: analysis missing or incomplete, see $stem.log"
    set verdict FAIL
  }
  if {$verdict ne "PASS"} {
    incr failed
  }
}

# Summary
set lines {}
lappend lines "Gray pointer buses of $design (limits: spread $spread_limit ns, delay $delay_limit ns)"
lappend lines "partition: $group_netlist"
if {$design eq "fmc_top"} {
  lappend lines "top: $top_netlist"
}
if {$development} {
  lappend lines "Development run: a missing input does not stop the sessions, and the verdict is FAIL."
}
lappend lines ""
lappend lines [format "%-6s %-10s %-6s %5s %8s %8s %10s  %s" corner partition bus bits "min ns" "max ns" "spread ns" result]
foreach row $rows {
  lassign $row corner partition bus count low high spread result
  lappend lines [format "%-6s %-10s %-6s %5s %8s %8s %10s  %s" $corner $partition $bus $count $low $high $spread $result]
}
lappend lines ""
lappend lines "Each bit's delay runs from the clock pin of its source flop to the D pin of its"
lappend lines "first synchronizer stage, the later of its rising and falling paths. The bits"
lappend lines "are in ${prefix}_gray_CORNER.txt beside this file."
foreach detail $details {
  lappend lines "FAIL $detail"
}
lappend lines "gray: [llength [lsearch -all -index 7 $rows PASS]] of [expr {2 * [llength $expected]}] buses passed, $failed failures"
set verdict [expr {$failed == 0 && !$development ? "GRAY PASS" : "GRAY FAIL"}]
lappend lines $verdict
set summary [file join $reports ${prefix}_gray.txt]
set handle [open $summary w]
puts $handle [join $lines "\n"]
close $handle
puts ""
puts [join $lines "\n"]
puts "gray: wrote $summary"
exit [expr {$verdict eq "GRAY PASS" ? 0 : 1}]
