# Clock insertion and skew across the hierarchy

set clock_script [file normalize [info script]]
set flat_library 1
source [file join [file dirname $clock_script] flat_timing.tcl]

set core_insertion_limit [setting CLOCK_CORE_INSERTION 5.1]
set core_skew_limit [setting CLOCK_CORE_SKEW 0.7]
set lane_insertion_limit [setting CLOCK_LANE_INSERTION 2.7]
set lane_skew_limit [setting CLOCK_LANE_SKEW 0.5]

# Lane trees: clock and the instance that holds its sinks
set lane_trees {lane_clk {}}
if {$design eq "fmc_top"} {
  set lane_trees [concat {*}[lmap group $groups { list lane_clk[string index $group end] $group/ }]]
}

# Insertion of every sink from a port: name, mid, late
proc insertions {port_name clock_name sinks} {
  set port_pin [sta::get_port_pin_error pin [get_ports $port_name]]
  set source [rise_arrival $port_pin $clock_name]
  if {$source eq ""} {
    problem "$clock_name has no arrival at the port $port_name"
    return {}
  }
  lassign $source source_early source_late
  set rows {}
  foreach pin $sinks {
    set arrival [rise_arrival $pin $clock_name]
    if {$arrival eq ""} {
      problem "$clock_name does not reach [get_full_name $pin]"
      continue
    }
    lassign $arrival early late
    set mid [expr {($early - $source_early + $late - $source_late) / 2.0}]
    lappend rows [list [get_full_name $pin] $mid [expr {$late - $source_late}]]
  }
  return $rows
}

# Judge one tree: insertion, skew and their limits
proc tree_line {name rows insertion_limit skew_limit} {
  if {[llength $rows] == 0} {
    problem "$name: no sinks"
    return "tree $name sinks 0 insertion none late none skew none FAIL"
  }
  set sorted [lsort -real -index 1 $rows]
  lassign [lindex $sorted 0] earliest_pin earliest
  lassign [lindex $sorted end] latest_pin latest
  set late [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
  set skew [expr {$latest - $earliest}]
  set verdict PASS
  if {$latest > $insertion_limit} {
    problem [format "%s: insertion %.3f ns above %s ns at %s" $name $latest $insertion_limit $latest_pin]
    set verdict FAIL
  }
  if {$skew > $skew_limit} {
    problem [format "%s: skew %.3f ns above %s ns, %s to %s" $name $skew $skew_limit $earliest_pin $latest_pin]
    set verdict FAIL
  }
  foreach row $sorted {
    lappend ::sinks [format "%s %.3f %.3f %s" $name [lindex $row 1] [lindex $row 2] [lindex $row 0]]
  }
  lappend ::extremes "$name earliest [format %.3f $earliest] $earliest_pin"
  lappend ::extremes "$name latest [format %.3f $latest] $latest_pin"
  return [format "tree %s sinks %d insertion %.3f late %.3f skew %.3f %s" $name [llength $rows] $latest $late $skew $verdict]
}

# One corner in this session
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  set stem [file join $reports ${prefix}_clock_tree_$corner]
  set problems {}
  set extremes {}
  set sinks {}
  file mkdir $reports
  set lines {}
  lappend lines "# Clock insertion and skew of $design, $corner corner, func mode"
  if {$design eq "fmc_top"} {
    lappend lines "# top [corner_file $top_spef $corner], partition [corner_file $group_spef $corner]"
  } else {
    lappend lines "# partition [corner_file $group_spef $corner]"
  }
  lappend lines "# limits: core_clk $core_insertion_limit ns and skew $core_skew_limit ns, lane clocks $lane_insertion_limit ns and skew $lane_skew_limit ns"
  if {$development} {
    lappend lines "# development run: inputs may be missing, the verdict is FAIL"
  }

  if {[read_flat_design $corner func]} {
    lassign [check_annotation $stem.annotation.txt] unannotated dangling
    lappend lines "annotation unannotated $unannotated dangling $dangling"

    # Update the arrivals before reading them pin by pin
    sta::worst_slack -max
    sta::worst_slack -min

    # Core tree sinks: flops and SRAM clock pins in every level
    # SRAM clock pins held constant (the BIST clocks) are no sinks.
    set core_sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
    set srams [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"]
    if {[llength $srams] == 0} {
      problem "no SRAM found"
    }
    set sram_pins 0
    foreach pin [get_pins -quiet -of_objects $srams -filter "is_clock == 1"] {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
      }
      if {$pin ni $core_sinks} {
        lappend core_sinks $pin
      }
      incr sram_pins
    }
    set core_rows [insertions core_clk core_clk $core_sinks]
    set levels [dict create $design 0]
    foreach group $groups {
      dict set levels $group 0
    }
    foreach row $core_rows {
      set level [lindex [split [lindex $row 0] /] 0]
      if {![dict exists $levels $level]} {
        set level $design
      }
      dict incr levels $level
    }
    dict for {level count} $levels {
      if {$count == 0} {
        problem "core_clk reaches no sink in $level"
      }
    }
    lappend lines "core sinks [dict values $levels] sram_pins $sram_pins"
    lappend lines [tree_line core_clk $core_rows $core_insertion_limit $core_skew_limit]

    # Lane trees, each from its block pin
    # The block pin lane_clk<k> drives the partition pin by wire alone, about
    # 40 um, so the figure from the block pin stands for the partition pin.
    # The antenna diode beside the partition pin is a load on that wire, with
    # no output, so no cell stands between the two pins; its capacitance is
    # in the wire's parasitics.
    foreach {lane_clock scope} $lane_trees {
      set port_pin [sta::get_port_pin_error pin [get_ports $lane_clock]]
      set pins [$port_pin connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_leaf] && ![string match $scope* [get_full_name $pin]]
            && [get_property [$pin instance] ref_name] ne "sg13g2_antennanp"} {
          problem "$lane_clock reaches [get_full_name $pin] outside $scope before the partition pin"
        }
      }
      $pins finish
      set lane_sinks [all_registers -clock $lane_clock -edge_triggered -clock_pins]
      foreach pin $lane_sinks {
        if {![string match $scope* [get_full_name $pin]]} {
          problem "$lane_clock reaches [get_full_name $pin] outside $scope"
        }
      }
      lappend lines [tree_line $lane_clock [insertions $lane_clock $lane_clock $lane_sinks] \
        $lane_insertion_limit $lane_skew_limit]
    }
  }

  foreach text $extremes {
    lappend lines "sink $text"
  }
  set handle [open $stem.sinks.txt w]
  puts $handle "# tree, insertion midway and late in ns, sink pin"
  puts $handle [join $sinks "\n"]
  close $handle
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
  set stem [file join $reports ${prefix}_clock_tree_$corner]
  file delete -force $stem.txt
  puts "clock-tree: starting the $corner session, log $stem.log"
  set ::env(CLOCK_CORNER) $corner
  lappend sessions [list $corner [open "|timeout $session_limit $sta -no_splash -no_init -threads 2 -exit $clock_script >& $stem.log" w]]
}
unset ::env(CLOCK_CORNER)

# Read each session's result back
set rows {}
set details {}
set failed 0
set trees [concat core_clk [dict keys $lane_trees]]
foreach session $sessions {
  lassign $session corner pipe
  set stem [file join $reports ${prefix}_clock_tree_$corner]
  set status [catch {close $pipe} message]
  puts "clock-tree: $corner session ended[expr {$status ? ", $message" : ""}]"
  set verdict ""
  set found {}
  if {[file exists $stem.txt]} {
    set handle [open $stem.txt]
    set text [read -nonewline $handle]
    close $handle
    foreach line [split $text "\n"] {
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {[regexp {^tree (\S+) sinks (\d+) insertion (\S+) late (\S+) skew (\S+) (PASS|FAIL)$} $line -> tree count insertion late skew result]} {
        lappend found $tree
        lappend rows [list $corner $tree $count $insertion $late $skew $result]
        if {$result ne "PASS"} {
          incr failed
        }
      } elseif {[regexp {^(annotation|core sinks|sink) } $line]} {
        continue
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
  if {$status != 0 || $verdict eq "" || [lsort $found] ne [lsort $trees]} {
    lappend details "$corner: analysis missing or incomplete, see $stem.log"
    set verdict FAIL
  }
  if {$verdict ne "PASS"} {
    incr failed
  }
}

# Summary
set lines {}
if {$design eq "fmc_top"} {
  lappend lines "Clock insertion and skew of fmc_top, flat, func mode"
  lappend lines "top: $top_netlist"
} else {
  lappend lines "Clock insertion and skew of the partition fmc_group alone, func mode"
  lappend lines "The limits are the block's, so the partition's share is judged against the whole."
}
lappend lines "partition: $group_netlist"
if {$development} {
  lappend lines "Development run: a missing input does not stop the sessions, and the verdict is FAIL."
}
lappend lines ""
lappend lines [format "%-6s %-10s %7s %10s %8s %10s %8s %10s  %s" corner tree sinks "insert ns" "limit" "skew ns" "limit" "late ns" result]
foreach row $rows {
  lassign $row corner tree count insertion late skew result
  if {$tree eq "core_clk"} {
    set limits [list $core_insertion_limit $core_skew_limit]
  } else {
    set limits [list $lane_insertion_limit $lane_skew_limit]
  }
  lappend lines [format "%-6s %-10s %7s %10s %8s %10s %8s %10s  %s" $corner $tree $count $insertion \
    [lindex $limits 0] $skew [lindex $limits 1] $late $result]
}
lappend lines ""
lappend lines "Insertion runs from the block pin (core_clk, lane_clk<k>) to each flop and"
lappend lines "SRAM clock pin, midway between early and late arrival, so the derates cancel."
lappend lines "Skew is the latest less the earliest of these. The late column is the latest"
lappend lines "late arrival with the 5% derate, for reference. Every sink's figures are in"
lappend lines "${prefix}_clock_tree_CORNER.sinks.txt beside this file."
foreach detail $details {
  lappend lines "FAIL $detail"
}
lappend lines "clock-tree: [llength [lsearch -all -index 6 $rows PASS]] of [expr {2 * [llength $trees]}] trees passed, $failed failures"
set verdict [expr {$failed == 0 && !$development ? "CLOCK TREE PASS" : "CLOCK TREE FAIL"}]
lappend lines $verdict
set summary [file join $reports ${prefix}_clock_tree.txt]
set handle [open $summary w]
puts $handle [join $lines "\n"]
close $handle
puts ""
puts [join $lines "\n"]
puts "clock-tree: wrote $summary"
exit [expr {$verdict eq "CLOCK TREE PASS" ? 0 : 1}]
