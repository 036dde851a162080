# Endpoints under each timing exception

set script [file normalize [info script]]
cd [file join [file dirname $script] ..]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc quit {text} {
  puts "exceptions: FAIL $text"
  exit 1
}

set level [setting COUNT_LEVEL fmc_group]
set mode [setting COUNT_MODE func]
set odb [setting COUNT_ODB build/signoff/$level/layout/final.odb]
set sdc [setting COUNT_SDC sdc/$level.$mode.sdc]
set out [setting COUNT_OUT build/reports/handoff/exceptions/$level.$mode.tsv]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set pdk_root [setting PDK_ROOT /opt/pdk]
set cell_lib $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram_lib $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P
set libraries [setting COUNT_LIBS "${cell_lib}_slow_1p08V_125C.lib ${sram_lib}_1024x32_c2_bm_bist_slow_1p08V_125C.lib"]

# Check the inputs
file delete -force $out
foreach file [concat $libraries [list $odb $sdc]] {
  if {![file exists $file]} {
    quit "missing input: $file"
  }
}

# Read the layout at the slow corner
suppress_message STA 1212
foreach library $libraries {
  puts "exceptions: reading $library"
  read_liberty $library
}
puts "exceptions: reading $odb"
read_db $odb

# Keep the path exceptions back while the constraints are read
# Each call is recorded with its place in the file and applied later, one at
# a time, as a bound wide enough to constrain every path it names. Case
# analysis is applied as written, because it decides which paths exist.
set path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}
set other_commands {set_disable_timing set_logic_zero set_logic_one set_logic_dc set_sense set_data_check}
set recorded {}
set sdc_file [file normalize $sdc]

proc call_site {} {
  for {set depth [info frame]} {$depth > 0} {incr depth -1} {
    set frame [info frame $depth]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]
        && [file normalize [dict get $frame file]] eq $::sdc_file} {
      return [dict get $frame line]
    }
  }
  return ""
}

proc record {command args} {
  set line [call_site]
  if {$line eq ""} {
    quit "$command called outside $::sdc: $args"
  }
  lappend ::recorded [list $command $line $args]
  if {$command eq "set_case_analysis"} {
    eval real_set_case_analysis $args
  }
}

proc refuse {command args} {
  quit "$::sdc:[call_site]: $command is not counted by this script"
}

foreach command [concat $path_commands set_case_analysis] {
  rename $command real_$command
  interp alias {} $command {} record $command
}
foreach command $other_commands {
  if {[info commands $command] ne ""} {
    rename $command real_$command
    interp alias {} $command {} refuse $command
  }
}

puts "exceptions: reading $sdc"
source $sdc
foreach command [concat $path_commands set_case_analysis] {
  rename $command {}
  rename real_$command $command
}
puts "exceptions: [llength $recorded] exception calls in $sdc"

# Split a path exception into its path options and its checks
# Returns the sides (max, min) and the -from/-through/-to options.
proc path_spec {command arguments} {
  set spec {}
  set setup 0
  set hold 0
  set values 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to
      - -rise_through - -fall_through {
        incr index
        lappend spec $word [lindex $arguments $index]
      }
      -setup { set setup 1 }
      -hold { set hold 1 }
      -comment {
        incr index
      }
      -rise - -fall - -ignore_clock_latency - -reset_path - -start - -end {}
      default {
        if {[string is double -strict $word] && $command ne "set_false_path" && $values == 0} {
          incr values
        } else {
          quit "$command: option '$word' not understood"
        }
      }
    }
  }
  switch $command {
    set_false_path {
      set sides [expr {$setup == $hold ? {max min} : ($setup ? {max} : {min})}]
    }
    set_max_delay { set sides max }
    set_min_delay { set sides min }
    set_multicycle_path { set sides [expr {$hold ? {min} : {max}}] }
  }
  return [list $sides $spec]
}

# Groups of a set_clock_groups call as ordered pairs of path options
proc group_specs {arguments} {
  set groups {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -group {
        incr index
        lappend groups [lindex $arguments $index]
      }
      -name - -comment {
        incr index
      }
      -logically_exclusive - -physically_exclusive - -asynchronous - -allow_paths {}
      default {
        quit "set_clock_groups: option '$word' not understood"
      }
    }
  }
  if {[llength $groups] == 1} {
    lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
  }
  set specs {}
  foreach from $groups {
    foreach to $groups {
      if {$from ne $to} {
        lappend specs [list -from $from -to $to]
      }
    }
  }
  return $specs
}

# Endpoints of the paths that one set of path options names, on one side
# A wide bound is applied to the same paths first, so that paths from
# unclocked inputs such as the resets are reported too. The bounds are left
# in place, because unset_path_exceptions takes many minutes on a long -to
# list, and a wide bound changes no path that a later query finds.
# OpenSTA reads the caller's command text as a list to find its SDC line, and
# that fails on an expanded argument, so these calls go through eval.
proc covered_endpoints {side spec} {
  if {$side eq "max"} {
    eval [list set_max_delay 1000.0] $spec
  } else {
    eval [list set_min_delay -1000.0] $spec
  }
  set ends [eval [list find_timing_paths -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] $spec]
  return [lmap end $ends { get_full_name [get_property $end endpoint] }]
}

# Endpoints whose value a constant fixes
proc constant_endpoints {} {
  set pins [concat [all_registers -data_pins] [lmap port [all_outputs] { sta::find_pin [get_full_name $port] }]]
  set held {}
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend held [get_full_name $pin]
    }
  }
  return $held
}

# Count every exception
file mkdir [file dirname $out]
set handle [open $out.part w]
puts $handle "# Written by scripts/exception_counts.tcl"
puts $handle "level\t$level"
puts $handle "mode\t$mode"
puts $handle "sdc\t$sdc"
puts $handle "odb\t$odb"
puts $handle "libraries\t$libraries"

set counts [dict create]
set held_all [constant_endpoints]
foreach call $recorded {
  lassign $call command line arguments
  set started [clock milliseconds]
  set key [list $command $line]
  if {![dict exists $counts $key]} {
    dict set counts $key {}
  }
  set found {}
  if {$command eq "set_case_analysis"} {
    set objects [lindex $arguments end]
    unset_case_analysis $objects
    set held_without [constant_endpoints]
    eval set_case_analysis $arguments
    foreach pin $held_all {
      if {$pin ni $held_without} {
        lappend found $pin
      }
    }
    set sides constant
  } elseif {$command eq "set_clock_groups"} {
    set sides {max min}
    foreach spec [group_specs $arguments] {
      foreach side $sides {
        set found [concat $found [covered_endpoints $side $spec]]
      }
    }
  } else {
    lassign [path_spec $command $arguments] sides spec
    if {[llength $spec] == 0} {
      quit "$sdc:$line: $command names no path"
    }
    foreach side $sides {
      set found [concat $found [covered_endpoints $side $spec]]
    }
  }
  dict set counts $key [lsort -unique [concat [dict get $counts $key] $found]]
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  puts "exceptions: $sdc:$line $command ($sides): [llength [lsort -unique $found]] endpoints, $seconds s"
}

dict for {key names} $counts {
  lassign $key command line
  puts $handle "count\t$sdc:$line\t$command\t[llength $names]"
  foreach name $names {
    puts $handle "endpoint\t$sdc:$line\t$name"
  }
}
puts $handle "end\t[dict size $counts]"
close $handle
file rename -force $out.part $out
puts "exceptions: wrote $out"
