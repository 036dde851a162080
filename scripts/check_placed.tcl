# Placed database gate

# Inputs come from the environment so that the same rules serve every level
set database $::env(CHECK_DB)
set sdc_files $::env(CHECK_SDC)
set failures 0

proc verdict {rule count detail} {
  global failures
  if {$count == 0} {
    puts "PASS  $rule: $detail"
  } else {
    puts "FAIL  $rule: $detail"
    incr failures
  }
}

# Read the corners and the database
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# Count constraints that match nothing
# Every warning that read_sdc prints is a constraint naming an object that
# does not exist or a command the timer did not take, so each one fails.
set log_name [file join $::env(CHECK_OUT) sdc_read.log]
file mkdir $::env(CHECK_OUT)
sta::redirect_file_begin $log_name
foreach sdc $sdc_files {
  read_sdc -echo $sdc
}
sta::redirect_file_end
set warnings {}
set handle [open $log_name]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]} {
    lappend warnings $line
  }
}
close $handle
verdict "constraints match" [llength $warnings] "[llength $warnings] warnings while reading [llength $sdc_files] SDC files"
foreach line $warnings {
  puts "      $line"
}

# Count unconstrained endpoints
set report [file join $::env(CHECK_OUT) check_setup.rpt]
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
sta::redirect_file_end
set handle [open $report]
set setup_text [read $handle]
close $handle
set unconstrained 0
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_text -> found]} {
  set unconstrained $found
}
set other_issues [regexp -all -line {^Warning: There (?:is|are) \d+} $setup_text]
verdict "constrained endpoints" $unconstrained "$unconstrained unconstrained endpoints"
verdict "clock and port checks" [expr {$other_issues - ($unconstrained > 0)}] "registers without clocks, generated clocks and loops: see $report"

# Check every macro's place
set illegal 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set status [$inst getPlacementStatus]
  if {!$inside || $status ne "FIRM" && $status ne "LOCKED"} {
    puts "      macro [$inst getName] status $status inside core $inside"
    incr illegal
  }
}
verdict "macros" $illegal "$illegal macros outside the core or not fixed"

# Check that every supply pin is on a net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      if {$loose < 10} {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
      incr loose
    }
  }
}
verdict "supply pins" $loose "$loose supply pins on no net"

# Check placement legality
set legal [catch {check_placement -verbose} message]
verdict "placement" $legal "check_placement [expr {$legal ? $message : "clean"}]"

if {$failures > 0} {
  puts "CHECK FAIL: $failures rules failed on $database"
  exit 1
}
puts "CHECK PASS: $database"
exit 0
