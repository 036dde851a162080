# Gray pointer bus report

set script [file normalize [info script]]
cd [file join [file dirname $script] ..]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_home [setting FLOW_HOME /opt/orfs/flow]
set pdk_root [setting PDK_ROOT /opt/pdk]
set database [setting GRAY_DB build/fmc_group/results/3_place.odb]
set sdc_file [setting GRAY_SDC sdc/fmc_group.func.sdc]
set reports [setting GRAY_REPORTS build/reports]
set spread_limit [setting GRAY_SPREAD_LIMIT 2.0]
set delay_limit [setting GRAY_DELAY_LIMIT 8.0]
set bus_width 5

# Buses: name, synchronizer first stages as in the constraints, source flops
set buses {
  write {*u_write_sync.stage1*/D} {*u_lane_buffer.write_gray*}
  read  {*u_read_sync.stage1*/D}  {*u_lane_buffer.read_gray*}
}

set sram_lib $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
set cell_lib $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set corner_libraries [dict create \
  slow [setting GRAY_SLOW_LIBS "${cell_lib}_slow_1p08V_125C.lib ${sram_lib}_slow_1p08V_125C.lib"] \
  fast [setting GRAY_FAST_LIBS "${cell_lib}_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib"]]

# Fault input: one read pointer bit stretched across the partition
# Moving the synchronizer alone to the far corner leaves the spread just under
# 2.0 ns, so its source flop goes to the opposite corner too.
if {[info exists ::env(GRAY_MOVE_TO)]} {
  read_db $database
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {*u_read_sync.stage1\\\[2\\\]*} $name]} {
      set from [$inst getLocation]
      $inst setLocation [expr {[$core xMin] + 20000}] [expr {[$core yMax] - 20000}]
    } elseif {[string match {*u_lane_buffer.read_gray\\\[2\\\]*} $name]} {
      set from [$inst getLocation]
      $inst setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMin] + 20000}]
    } else {
      continue
    }
    puts "gray-report: moved $name from $from to [$inst getLocation]"
    incr moved
  }
  if {$moved != 2} {
    puts "gray-report: found $moved of the two cells of read pointer bit 2 in $database"
    exit 1
  }
  file mkdir [file dirname $::env(GRAY_MOVE_TO)]
  write_db $::env(GRAY_MOVE_TO)
  puts "gray-report: wrote $::env(GRAY_MOVE_TO)"
  exit 0
}

# One corner in this session
if {[info exists ::env(GRAY_CORNER)]} {
  set corner $::env(GRAY_CORNER)
  set report_name [file join $reports gray_$corner.txt]
  puts "gray-report: $corner corner, reading the libraries and $database"
  foreach library [dict get $corner_libraries $corner] {
    if {![file exists $library]} {
      puts "gray-report: missing library $library"
      exit 1
    }
    read_liberty $library
  }
  if {![file exists $database]} {
    puts "gray-report: missing database $database"
    exit 1
  }
  read_db $database
  read_sdc $sdc_file

  # Take routed parasitics when given, else estimate them from placement
  # The pattern may hold a wildcard, which must match exactly one file.
  set spef [string map [list "{corner}" $corner] [setting GRAY_SPEF ""]]
  if {$spef ne ""} {
    set matches [glob -nocomplain $spef]
    if {[llength $matches] != 1} {
      puts "gray-report: parasitics $spef match [llength $matches] files, not one"
      exit 1
    }
    set spef [lindex $matches 0]
    read_spef $spef
    set parasitics "routed, $spef"
  } else {
    source $flow_home/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # Propagate the clocks once the tree is built
  if {[setting GRAY_PROPAGATE [expr {$spef ne ""}]]} {
    set_propagated_clock [all_clocks]
    append parasitics ", propagated clocks"
  } else {
    append parasitics ", ideal clocks"
  }

  set lines {}
  lappend lines "# Gray pointer buses of fmc_group, $corner corner"
  lappend lines "# database $database, parasitics $parasitics"
  lappend lines "# libraries [dict get $corner_libraries $corner]"
  lappend lines "# limits: spread $spread_limit ns, source clock pin to first stage $delay_limit ns"
  lappend lines "# bit lines: bus, bit, arrival in ns, source clock pin, synchronizer D pin"
  set corner_failures 0

  foreach {bus stage_pattern source_pattern} $buses {
    puts "gray-report: $corner corner, $bus pointer bus"
    set arrivals [dict create]
    set problems {}
    foreach pin [get_pins -hierarchical $stage_pattern] {
      set pin_name [get_full_name $pin]
      if {![regexp {stage1\[(\d+)\]} $pin_name -> bit]} {
        lappend problems "no bit index in $pin_name"
        continue
      }

      # Take the later of the rising and falling arrival. The constraint on
      # these paths leaves clock latency out, so the arrival counts from the
      # source flop's clock pin once the launching edge is taken off.
      set worst ""
      set source_clock ""
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_to $pin -path_delay max -group_path_count 1]
        if {[llength $ends] != 1} {
          continue
        }
        # Read the path end before any other query, which can free it
        set end [lindex $ends 0]
        set path [$end path]
        set data_arrival [$end data_arrival_time]
        set end_arrival [$path arrival]
        set path_delay [$end is_path_delay]
        set source_pin [[$path start_path] pin]
        set source_name [get_full_name $source_pin]
        if {![string match $source_pattern $source_name]} {
          lappend problems "bit $bit starts at $source_name"
          continue
        }
        if {!$path_delay} {
          lappend problems "bit $bit is not under the maximum delay constraint"
          continue
        }
        foreach candidate [get_pins -of_objects [get_cells -of_objects $source_pin]] {
          if {[get_property $candidate is_register_clock]} {
            set source_clock $candidate
          }
        }
        set clocks [get_property $source_clock clocks]
        if {[llength $clocks] != 1} {
          lappend problems "bit $bit: [llength $clocks] clocks at the source flop"
          continue
        }
        set launch [[lindex $clocks 0] time rise]
        set arrival [sta::time_sta_ui [expr {$data_arrival - $launch}]]

        # Cross-check against the clock pin's own arrival on a built tree
        if {[get_property [lindex $clocks 0] is_propagated]} {
          set clock_arrival ""
          set vertex [lindex [$source_clock vertices] 0]
          set iterator [$vertex path_iterator rise max]
          while {[$iterator has_next]} {
            set clock_path [$iterator next]
            if {[string match "* (clock prop) *" [$clock_path tag]]} {
              set clock_arrival [$clock_path arrival]
            }
          }
          $iterator finish
          set measured [sta::time_sta_ui [expr {$end_arrival - $clock_arrival}]]
          if {$clock_arrival eq "" || abs($measured - $arrival) > 0.005} {
            lappend problems [format "bit %d %s arrival %.3f ns includes clock latency (pin to pin %.3f ns)" $bit $edge $arrival $measured]
          }
        }
        if {$worst eq "" || $arrival > $worst} {
          set worst $arrival
        }
      }
      if {$worst eq ""} {
        lappend problems "bit $bit: no timed path from its source flop"
        continue
      }
      if {[dict exists $arrivals $bit]} {
        lappend problems "bit $bit found twice"
      }
      dict set arrivals $bit $worst
      lappend lines [format "bit %s %d %.3f %s %s" $bus $bit $worst [get_full_name $source_clock] $pin_name]
    }

    # Judge the bus
    set values [dict values $arrivals]
    set count [llength $values]
    if {$count != $bus_width} {
      lappend problems "$count bits found, $bus_width expected"
    }
    if {$count == 0} {
      set low 0.0
      set high 0.0
    } else {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
    }
    set spread [expr {$high - $low}]
    if {$spread > $spread_limit} {
      lappend problems [format "spread %.3f ns above %s ns" $spread $spread_limit]
    }
    if {$high > $delay_limit} {
      lappend problems [format "arrival %.3f ns above %s ns" $high $delay_limit]
    }
    set verdict [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr corner_failures
    }
    lappend lines [format "bus %s bits %d min %.3f max %.3f spread %.3f %s %s" $bus $count $low $high $spread $verdict [join $problems "; "]]
  }

  lappend lines "corner $corner [expr {$corner_failures == 0 ? "PASS" : "FAIL"}]"
  file mkdir $reports
  set handle [open $report_name w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
  puts "gray-report: wrote $report_name"
  exit 0
}

# Run each corner in a session of its own
set session_limit [setting GRAY_SECONDS 1200]
set bus_names {}
foreach {bus stage_pattern source_pattern} $buses {
  lappend bus_names $bus
}
set openroad [lindex [auto_execok openroad] 0]
file mkdir $reports
set rows {}
set passed 0
set failed 0
foreach corner {slow fast} {
  set report_name [file join $reports gray_$corner.txt]
  set log_name [file join $reports gray_$corner.log]
  file delete -force $report_name
  puts "gray-report: starting the $corner corner session, log $log_name"
  set ::env(GRAY_CORNER) $corner
  set status [catch {exec timeout $session_limit $openroad -exit -no_init -threads 4 $script >& $log_name} message]
  unset ::env(GRAY_CORNER)
  if {$status != 0} {
    puts "gray-report: $corner session failed: $message"
  }

  # Read the corner's report back
  set found_buses {}
  set corner_line ""
  if {[file exists $report_name]} {
    set handle [open $report_name]
    set text [read -nonewline $handle]
    close $handle
    foreach line [split $text "\n"] {
      if {$line eq "" || [string index $line 0] eq "#" || [string match "bit *" $line]} {
        continue
      }
      if {[regexp {^bus (\S+) bits (\d+) min (\S+) max (\S+) spread (\S+) (PASS|FAIL) ?(.*)$} $line -> bus count low high spread verdict detail]} {
        lappend found_buses $bus
        lappend rows [list $corner $bus $count $low $high $spread $verdict $detail]
        if {$verdict eq "PASS"} {
          incr passed
        } else {
          incr failed
        }
      } elseif {[regexp {^corner (\S+) (PASS|FAIL)$} $line -> name corner_line]} {
        if {$name ne $corner} {
          set corner_line ""
        }
      } else {
        puts "gray-report: $corner: unparsed line in $report_name: $line"
        incr failed
      }
    }
  }
  if {$status != 0 || $corner_line eq "" || [lsort $found_buses] ne [lsort $bus_names]} {
    puts "gray-report: $corner corner analysis missing or incomplete, see $log_name"
    lappend rows [list $corner - - - - - FAIL "analysis missing"]
    incr failed
  }
}

# Summary
puts ""
puts "Gray pointer buses of fmc_group (limits: spread $spread_limit ns, arrival $delay_limit ns)"
puts [format "%-6s %-6s %5s %8s %8s %10s  %s" corner bus bits "min ns" "max ns" "spread ns" result]
foreach row $rows {
  lassign $row corner bus count low high spread verdict detail
  puts [format "%-6s %-6s %5s %8s %8s %10s  %s %s" $corner $bus $count $low $high $spread $verdict $detail]
}
puts "The block's 8 buses are these two in each of u_group0 to u_group3, which are"
puts "the same placed partition, so the four copies have the same layout and figures."
puts "gray-report: $passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
  puts "GRAY FAIL"
  exit 1
}
puts "GRAY PASS"
exit 0
