# Flat timing across the hierarchy

set script [file normalize [info script]]
cd [file join [file dirname $script] ..]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Sign-off outputs of both levels
set top_out [setting FLAT_TOP_OUT build/signoff/fmc_top]
set group_out [setting FLAT_GROUP_OUT build/signoff/fmc_group]
set top_netlist [setting FLAT_TOP_NETLIST $top_out/layout/final.v]
set group_netlist [setting FLAT_GROUP_NETLIST $group_out/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF "$top_out/parasitics/{corner}.spef"]
set group_spef [setting FLAT_GROUP_SPEF "$group_out/parasitics/{corner}.spef"]
set top_sdc [setting FLAT_TOP_SDC "sdc/fmc_top.{mode}.sdc"]
set group_sdc [setting FLAT_GROUP_SDC "sdc/fmc_group.{mode}.sdc"]
set reports [setting FLAT_REPORTS build/reports/flat]

# fmc_top is the flat run. fmc_group times the partition alone with its own
# constraints, for its share of the figures before the top is routed.
set design [setting FLAT_DESIGN fmc_top]
if {$design ni {fmc_top fmc_group}} {
  puts "flat: FLAT_DESIGN must be fmc_top or fmc_group, not $design"
  exit 1
}
set prefix [expr {$design eq "fmc_top" ? "flat" : "group"}]

# A development run goes on without a missing SPEF, to try the script on a
# placed top. Its verdict is still FAIL.
set development [setting FLAT_DEVELOPMENT 0]

set groups [expr {$design eq "fmc_top" ? {u_group0 u_group1 u_group2 u_group3} : {}}]
set spef_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

set flow_home [setting FLOW_HOME /opt/orfs/flow]
set pdk_root [setting PDK_ROOT /opt/pdk]
set cell_lib $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram_lib $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P
set corner_libraries [dict create \
  slow [setting FLAT_SLOW_LIBS "${cell_lib}_slow_1p08V_125C.lib ${sram_lib}_1024x32_c2_bm_bist_slow_1p08V_125C.lib ${sram_lib}_512x32_c2_bm_bist_slow_1p08V_125C.lib"] \
  fast [setting FLAT_FAST_LIBS "${cell_lib}_fast_1p32V_m40C.lib ${sram_lib}_1024x32_c2_bm_bist_fast_1p32V_m55C.lib ${sram_lib}_512x32_c2_bm_bist_fast_1p32V_m55C.lib"]]

# Partition exception lines that the flat run carries, by mode
# Lines are compared with whitespace squeezed. Any exception of the partition
# constraints outside this list, or any line here missing from them, fails the
# run, so the flat exceptions below follow every change to the partition's.
set carried_lines {
  func {
    {set_case_analysis 0 [get_ports test_mode]}
    {set_case_analysis 0 [get_ports scan_en]}
    {set_case_analysis 0 [get_ports {scan_in[*]}]}
    {set_max_delay 8.0 -from [get_ports {core_rst_n lane_rst_n}]}
    {set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]}
    {set lane_to_core_sync [get_pins -hierarchical {*u_write_sync.stage1*/D *u_running_sync.stage1*/D}]}
    {set_max_delay 8.0 -ignore_clock_latency -from [get_clocks lane_clk] -to $lane_to_core_sync}
    {set_false_path -hold -from [get_clocks lane_clk] -to $lane_to_core_sync}
    {set core_to_lane_sync [get_pins -hierarchical {*u_read_sync.stage1*/D *u_stop_sync.stage1*/D}]}
    {set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_lane_sync}
    {set_false_path -hold -from [get_clocks core_clk] -to $core_to_lane_sync}
    {set lane_storage [get_cells -hierarchical *u_lane_buffer.g_entry*entry_data*]}
    {set_max_delay 8.0 -ignore_clock_latency -from $lane_storage -to [get_clocks core_clk]}
    {set_false_path -hold -from $lane_storage -to [get_clocks core_clk]}
  }
  shift {
    {set_case_analysis 1 [get_ports test_mode]}
    {set_case_analysis 1 [get_ports scan_en]}
    {set_max_delay 8.0 -from [get_ports {core_rst_n lane_rst_n}]}
    {set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]}
    {set shift_sync_inputs [get_pins -hierarchical {*u_write_sync.stage1*/D *u_running_sync.stage1*/D *u_read_sync.stage1*/D *u_stop_sync.stage1*/D}]}
    {set_false_path -hold -to $shift_sync_inputs}
    {set shift_lane_storage [get_cells -hierarchical *u_lane_buffer.g_entry*entry_data*]}
    {set_false_path -hold -from $shift_lane_storage -to [get_pins -of_objects [all_registers] -filter {name == D}]}
  }
}

# Partition pins held by case analysis, with their value in each mode
set partition_cases {
  func {test_mode 0 scan_en 0 scan_in* 0}
  shift {test_mode 1 scan_en 1}
}

proc problem {text} {
  lappend ::problems $text
  puts "flat: problem: $text"
}

proc corner_file {pattern corner} {
  string map [list "{corner}" [dict get $::spef_corners $corner]] $pattern
}

# Objects of one partition instance; an empty match is a problem
proc instance_pins {patterns} {
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    problem "no pin matches $patterns"
  }
  return $pins
}

proc instance_cells {patterns} {
  set cells [get_cells -quiet $patterns]
  if {[llength $cells] == 0} {
    problem "no cell matches $patterns"
  }
  return $cells
}

# Exception lines of a constraint file, whitespace squeezed
proc exception_lines {file} {
  set commands {set_case_analysis set_false_path set_max_delay set_min_delay
    set_multicycle_path set_clock_groups set_disable_timing set_logic_zero
    set_logic_one set_logic_dc set_data_check set_sense set_clock_sense
    create_generated_clock set_max_time_borrow set_ideal_network}
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    set first [lindex [split $line " "] 0]
    if {$first in $commands} {
      lappend found $line
    } elseif {$first eq "set" && [regexp {\[get_(pins|cells|nets) } $line]} {
      lappend found $line
    }
  }
  return $found
}

# Read both levels at one corner, link and annotate
# Returns 0 when the session can't go on.
proc read_flat_design {corner mode} {
  global top_out group_out top_netlist group_netlist top_spef group_spef
  global top_sdc group_sdc groups development corner_libraries

  # Check the inputs
  set ready 1
  set top_sdc_file [string map [list "{mode}" $mode] $top_sdc]
  set group_sdc_file [string map [list "{mode}" $mode] $group_sdc]
  set folders [list $top_out $group_out]
  set netlists [list $group_netlist $top_netlist]
  set spef_files [list [corner_file $top_spef $corner] [corner_file $group_spef $corner]]
  if {$::design eq "fmc_group"} {
    set folders [list $group_out]
    set netlists [list $group_netlist]
    set spef_files [list [corner_file $group_spef $corner]]
  }
  foreach folder $folders {
    if {![file exists $folder/report.json]} {
      problem "missing input: $folder/report.json, the level's sign-off run is missing or unfinished"
    }
  }
  foreach file [concat [dict get $corner_libraries $corner] $netlists [list $top_sdc_file $group_sdc_file]] {
    if {![file exists $file]} {
      problem "missing input: $file"
      set ready 0
    }
  }
  foreach file $spef_files {
    if {![file exists $file]} {
      problem "missing input: $file"
      if {!$development} {
        set ready 0
      }
    }
  }
  if {!$ready} {
    return 0
  }

  # Read the cells and link the partitions as netlists
  foreach library [dict get $corner_libraries $corner] {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {![link_design $::design]} {
    problem "$::design did not link"
    return 0
  }
  foreach group $groups {
    set cells [llength [get_cells -quiet $group/*]]
    if {$cells == 0} {
      problem "$group is not linked as a netlist"
      return 0
    }
    puts "flat: $group linked with $cells cells"
  }
  set black_boxes {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
      lappend black_boxes [get_full_name $cell]
    }
  }
  if {[llength $black_boxes] > 0} {
    problem "[llength $black_boxes] cells without a Liberty view, first [lindex $black_boxes 0]"
  }

  # Annotate the top first, because its SPEF replaces the whole network of
  # every net it names. Each partition's SPEF then adds its side of the
  # boundary nets to the top's networks.
  if {$::design eq "fmc_group"} {
    set group_file [lindex $spef_files 0]
    if {[file exists $group_file]} {
      read_spef_file $group_file ""
    }
    set ::clock_tree_built 1
    read_sdc $group_sdc_file
    set_propagated_clock [all_clocks]
    return 1
  }
  lassign $spef_files top_file group_file
  if {[file exists $top_file]} {
    read_spef_file $top_file ""
  }
  if {[file exists $group_file]} {
    foreach group $groups {
      read_spef_file $group_file $group
    }
  }

  # Read the top's constraints with the partitions' exceptions
  set ::clock_tree_built 1
  read_sdc $top_sdc_file
  carry_partition_exceptions $mode $group_sdc_file
  check_partition_cases $mode
  set_propagated_clock [all_clocks]
  return 1
}

proc read_spef_file {file instance} {
  # Take the divider from the file, as its names use it
  set divider /
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  puts "flat: reading $file[expr {$instance eq "" ? "" : " for $instance"}]"
  sta::set_path_divider $divider
  sta::redirect_string_begin
  if {$instance eq ""} {
    set status [catch {read_spef $file} message]
  } else {
    set status [catch {read_spef -path $instance $file} message]
  }
  set text [sta::redirect_string_end]
  sta::set_path_divider /
  if {$status} {
    problem "read_spef $file failed: $message"
  }

  # Names that miss the netlist mean a SPEF of another layout
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  if {[llength $warnings] > 0} {
    problem "[llength $warnings] warnings reading $file, first: [lindex $warnings 0]"
  }
}

# Apply the partition's exceptions to every instance
proc carry_partition_exceptions {mode group_sdc} {
  global groups carried_lines

  # Check that the list still matches the partition constraints
  set carried [dict get $carried_lines $mode]
  set present [exception_lines $group_sdc]
  foreach line $present {
    if {$line ni $carried} {
      problem "partition exception not carried into the flat run: $line"
    }
  }
  foreach line $carried {
    if {$line ni $present} {
      problem "carried exception no longer in $group_sdc: $line"
    }
  }

  foreach group $groups {
    set lane_clock lane_clk[string index $group end]

    # Asynchronous resets
    # Both resets enter through the partition's own reset synchronizers, whose
    # first stage resolves the release. Bound the wire to them and drop hold.
    # In the flat netlist the partition pin is a through point, and core_rst_n
    # comes from the top's synchronizer, so the bound leaves clock latency out.
    set reset_pins [instance_pins [list $group/core_rst_n $group/lane_rst_n]]
    set_max_delay 8.0 -ignore_clock_latency -through $reset_pins
    set_false_path -hold -through $reset_pins

    if {$mode eq "func"} {
      # Lane buffer, lane to core
      # The Gray write pointer and the lane's running flag enter core_clk
      # through two-flop synchronizers. Bound each bit to its first stage so
      # that the pointer never shows a skipped value, and drop the
      # meaningless hold check.
      set lane_to_core_sync [instance_pins [list $group/*u_write_sync.stage1*/D $group/*u_running_sync.stage1*/D]]
      set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $lane_clock] -to $lane_to_core_sync
      set_false_path -hold -from [get_clocks $lane_clock] -to $lane_to_core_sync

      # Lane buffer, core to lane
      # The Gray read pointer and the stop flag go back through synchronizers
      # of their own, bounded in the same way.
      set core_to_lane_sync [instance_pins [list $group/*u_read_sync.stage1*/D $group/*u_stop_sync.stage1*/D]]
      set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_lane_sync
      set_false_path -hold -from [get_clocks core_clk] -to $core_to_lane_sync

      # Lane buffer storage
      # A word is read only after its write pointer has passed the
      # synchronizer, at least one core cycle after the write. Bounding the
      # storage read below that keeps the word settled before it can be taken.
      set lane_storage [instance_cells $group/*u_lane_buffer.g_entry*entry_data*]
      set_max_delay 8.0 -ignore_clock_latency -from $lane_storage -to [get_clocks core_clk]
      set_false_path -hold -from $lane_storage -to [get_clocks core_clk]
    } else {
      # Lane buffer crossings
      # Both trees run on scan_clk in this mode, and with scan_en held high
      # every flop stores its chain input, never its D pin. The scan shift
      # simulation of the routed netlist asserts this, which is the reason
      # for these two hold exceptions. Both end at D pins, so hold stays
      # checked into every scan data input. Setup stays timed. The D pins are
      # collected first, because a session that sta runs from this file
      # stopped on the filter inside the exception's own command
      # ("list element in braces followed by ]"), where a sourced one did not.
      set shift_sync_inputs [instance_pins [list $group/*u_write_sync.stage1*/D $group/*u_running_sync.stage1*/D $group/*u_read_sync.stage1*/D $group/*u_stop_sync.stage1*/D]]
      set_false_path -hold -to $shift_sync_inputs
      set shift_lane_storage [instance_cells $group/*u_lane_buffer.g_entry*entry_data*]
      set shift_data_pins [get_pins -of_objects [all_registers] -filter {name == D}]
      set_false_path -hold -from $shift_lane_storage -to $shift_data_pins
    }
  }
}

# Check that the top's case analysis reaches the partitions' held pins
# The top holds test_mode, scan_en and scan_in at its ports with the values
# that the partition constraints set on its pins, so no case analysis is set
# inside. Every load of such a pin must show the partition's value.
proc check_partition_cases {mode} {
  global groups partition_cases
  foreach group $groups {
    dict for {port value} [dict get $partition_cases $mode] {
      set nets [get_nets -quiet $group/$port]
      if {[llength $nets] == 0} {
        problem "no net $group/$port for the partition's case analysis"
        continue
      }
      set loads 0
      foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          incr loads
          set logic [sta::pin_sim_logic_value $pin]
          if {$logic ne $value} {
            problem "[get_full_name $pin] is $logic in $mode mode, the partition holds $port at $value"
          }
        }
      }
      if {$loads == 0} {
        problem "no load of $group/$port inside the partition"
      }
    }
  }
}

# Count the leaf loads and output ports on a driver's net
proc load_count {driver} {
  set count 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin eq $driver} {
      continue
    }
    set direction [sta::pin_direction $pin]
    if {[$pin is_leaf] && $direction in {input bidirect}} {
      incr count
    } elseif {[$pin is_top_level_port] && $direction in {output bidirect}} {
      incr count
    }
  }
  $pins finish
  return $count
}

# Count unannotated drivers with loads; dangling outputs have no wire
proc check_annotation {report_name} {
  report_parasitic_annotation -report_unannotated > $report_name
  set handle [open $report_name]
  set text [read -nonewline $handle]
  close $handle
  set section ""
  set unannotated {}
  set partial {}
  set dangling 0
  set counts {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
        set pin [sta::get_port_pin_error pin [get_ports $name]]
      }
      if {[llength $pin] != 1} {
        problem "annotation report names an unknown driver: $name"
      } elseif {[load_count $pin] > 0} {
        lappend unannotated $name
      } else {
        incr dangling
      }
    } elseif {$section eq "partial" && [regexp {^ (\S.*)$} $line -> name]} {
      lappend partial $name
    } elseif {$section eq "partial" && [regexp {^  \S} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      problem "unparsed line in $report_name: $line"
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
    problem "annotation report $report_name is incomplete"
  }
  if {[llength $unannotated] > 0} {
    problem "[llength $unannotated] loaded nets without parasitics, first driver [lindex $unannotated 0]"
  }
  if {[llength $partial] > 0} {
    problem "[llength $partial] nets partly annotated, first driver [lindex $partial 0]"
  }
  return [list [expr {[llength $unannotated] + [llength $partial]}] $dangling]
}

# Early and late arrival of the clock's rising edge at a pin, in ns
# The pin's own rising edge is taken, as every flop and SRAM of the kit is
# clocked on it. An empty list means that the edge never reaches the pin.
proc rise_arrival {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock_name} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $side]} {
        dict set found $side $time
      } elseif {$side eq "min"} {
        dict set found $side [expr {min($time, [dict get $found $side])}]
      } else {
        dict set found $side [expr {max($time, [dict get $found $side])}]
      }
    }
    $paths finish
  }
  if {[dict size $found] != 2} {
    return {}
  }
  return [list [dict get $found min] [dict get $found max]]
}

# Everything above is shared with the clock tree and Gray bus reports
if {[info exists ::flat_library]} {
  return
}

# One corner and mode in this session
if {[info exists ::env(FLAT_CORNER)]} {
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set stem [file join $reports ${prefix}_${corner}_$mode]
  set problems {}
  file mkdir $reports
  set lines {}
  lappend lines "# Timing of $design, $corner corner, $mode mode"
  if {$design eq "fmc_top"} {
    lappend lines "# top [corner_file $top_spef $corner], partition [corner_file $group_spef $corner]"
  } else {
    lappend lines "# partition [corner_file $group_spef $corner]"
  }
  if {$development} {
    lappend lines "# development run: inputs may be missing, the verdict is FAIL"
  }

  if {[read_flat_design $corner $mode]} {
    lassign [check_annotation $stem.annotation.txt] unannotated dangling
    lappend lines "annotation unannotated $unannotated dangling $dangling"

    # Unconstrained endpoints
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $stem.check_setup.txt
    set handle [open $stem.check_setup.txt]
    set text [read -nonewline $handle]
    close $handle
    set unconstrained 0
    foreach line [split $text "\n"] {
      if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
        incr unconstrained $count
      } elseif {[regexp {^Warning: } $line]} {
        problem "check_setup: $line"
      }
    }
    if {$unconstrained > 0} {
      problem "$unconstrained unconstrained endpoints, listed in $stem.check_setup.txt"
    }
    lappend lines "constrained unconstrained_endpoints $unconstrained"

    # Slack and worst paths
    foreach {check side} {setup max hold min} {
      set worst [sta::worst_slack -$side]
      set total [sta::total_negative_slack -$side]
      set failing 0
      foreach end [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 1000000] {
        if {[$end slack] < 0} {
          incr failing
        }
      }
      if {abs($worst) > 1e20} {
        problem "no $check path found"
        set worst ""
      } elseif {$worst < 0} {
        problem [format "%s slack %.3f ns on %d endpoints" $check $worst $failing]
      }
      report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} -digits 3 > $stem.$check.txt
      if {$worst ne ""} {
        set worst [format %.3f $worst]
      } else {
        set worst none
      }
      lappend lines [format "slack %s wns %s tns %.3f failing %d" $check $worst $total $failing]
    }

    # Paths through the partitions' core pins
    # The partition alone has its ports there, with the budgets as bounds.
    if {$design eq "fmc_top"} {
      set boundary [get_pins -quiet [concat {*}[lmap group $groups { list $group/ctl_* $group/grp_* $group/sts_* }]]]
    } else {
      set boundary [get_ports {ctl_* grp_* sts_*}]
    }
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1]
      set worst none
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $slack < $worst} {
          set worst [format %.3f $slack]
        }
      }
      lappend lines "boundary $check wns $worst"
    }
  }

  foreach text $problems {
    lappend lines "problem $text"
  }
  lappend lines "session $corner $mode [expr {[llength $problems] == 0 && !$development ? "PASS" : "FAIL"}]"
  set handle [open $stem.txt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
  exit 0
}

# Run each corner and mode in a session of its own, all at once
set session_limit [setting FLAT_SECONDS 1800]
set sta [lindex [auto_execok sta] 0]
file mkdir $reports
set sessions {}
foreach corner {slow fast} {
  foreach mode {func shift} {
    set stem [file join $reports ${prefix}_${corner}_$mode]
    file delete -force $stem.txt
    puts "flat: starting the $corner $mode session, log $stem.log"
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) $mode
    set pipe [open "|timeout $session_limit $sta -no_splash -no_init -threads 1 -exit $script >& $stem.log" w]
    lappend sessions [list $corner $mode $pipe]
  }
}
unset ::env(FLAT_CORNER) ::env(FLAT_MODE)

# Read each session's result back
set rows {}
set details {}
set failed 0
foreach session $sessions {
  lassign $session corner mode pipe
  set stem [file join $reports ${prefix}_${corner}_$mode]
  set status [catch {close $pipe} message]
  puts "flat: $corner $mode session ended[expr {$status ? ", $message" : ""}]"
  set row [dict create setup - setup_tns - hold - hold_tns - failing - unconstrained - \
    unannotated - boundary_setup - boundary_hold - verdict FAIL]
  set verdict ""
  if {[file exists $stem.txt]} {
    set handle [open $stem.txt]
    set text [read -nonewline $handle]
    close $handle
    foreach line [split $text "\n"] {
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {[regexp {^slack (setup|hold) wns (\S+) tns (\S+) failing (\d+)$} $line -> check worst total failing]} {
        dict set row $check $worst
        dict set row ${check}_tns $total
        dict set row failing [expr {[dict get $row failing] eq "-" ? $failing : [dict get $row failing] + $failing}]
      } elseif {[regexp {^annotation unannotated (\d+) dangling (\d+)$} $line -> count dangling]} {
        dict set row unannotated $count
      } elseif {[regexp {^constrained unconstrained_endpoints (\d+)$} $line -> count]} {
        dict set row unconstrained $count
      } elseif {[regexp {^boundary (setup|hold) wns (\S+)$} $line -> check worst]} {
        dict set row boundary_$check $worst
      } elseif {[regexp {^problem (.*)$} $line -> text]} {
        lappend details "$corner $mode: $text"
      } elseif {[regexp {^session (\S+) (\S+) (PASS|FAIL)$} $line -> name_corner name_mode verdict]} {
        if {$name_corner ne $corner || $name_mode ne $mode} {
          set verdict ""
        }
      } else {
        lappend details "$corner $mode: unparsed line in $stem.txt: $line"
        set verdict FAIL
      }
    }
  }
  if {$status != 0 || $verdict eq ""} {
    lappend details "$corner $mode: analysis missing or incomplete, see $stem.log"
    set verdict FAIL
  }
  if {$verdict eq "PASS" && ([dict get $row setup] eq "-" || [dict get $row hold] eq "-")} {
    lappend details "$corner $mode: slack missing from $stem.txt"
    set verdict FAIL
  }
  dict set row verdict $verdict
  if {$verdict ne "PASS"} {
    incr failed
  }
  lappend rows [list $corner $mode $row]
}

# Summary
set lines {}
if {$design eq "fmc_top"} {
  lappend lines "Flat timing of fmc_top with u_group0 to u_group3 as netlists"
  lappend lines "top: $top_netlist"
} else {
  lappend lines "Timing of the partition fmc_group alone, with its own constraints"
}
lappend lines "partition: $group_netlist"
if {$development} {
  lappend lines "Development run: a missing input does not stop the sessions, and the verdict is FAIL."
}
lappend lines ""
set row_format "%-6s %-6s %9s %10s %9s %10s %8s %8s %8s %9s %9s  %s"
lappend lines [format $row_format corner mode "setup ns" "TNS ns" "hold ns" "TNS ns" failing uncon unannot "bnd setup" "bnd hold" result]
foreach row $rows {
  lassign $row corner mode values
  lappend lines [format $row_format $corner $mode \
    [dict get $values setup] [dict get $values setup_tns] [dict get $values hold] [dict get $values hold_tns] \
    [dict get $values failing] [dict get $values unconstrained] [dict get $values unannotated] \
    [dict get $values boundary_setup] [dict get $values boundary_hold] [dict get $values verdict]]
}
lappend lines ""
lappend lines "Setup includes recovery and hold includes removal. Failing counts the endpoints"
lappend lines "with negative setup or hold slack, uncon the unconstrained endpoints and unannot"
lappend lines "the loaded nets without full parasitics. The bnd columns are the worst paths"
lappend lines "through the partitions' core pins (ctl_*, grp_*, sts_*). The worst paths are in"
lappend lines "${prefix}_CORNER_MODE.setup.txt and .hold.txt beside this file."
foreach detail $details {
  lappend lines "FAIL $detail"
}
lappend lines "flat-timing: [expr {4 - $failed}] passed, $failed failed"
set verdict [expr {$failed == 0 && !$development ? "FLAT TIMING PASS" : "FLAT TIMING FAIL"}]
lappend lines $verdict
set summary [file join $reports ${prefix}_timing.txt]
set handle [open $summary w]
puts $handle [join $lines "\n"]
close $handle
puts ""
puts [join $lines "\n"]
puts "flat-timing: wrote $summary"
exit [expr {$verdict eq "FLAT TIMING PASS" ? 0 : 1}]
