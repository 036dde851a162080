# Keep-all ECO: scan chains of the block

read_db $::env(FINAL_DIR)/final.odb
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Walk each of the top's chains from its input to its output
# Buffers and delay cells on the way are passed; every flop is entered by
# its scan input.
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] chain tree
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set wire 0.0
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found last_x last_y
  set last_x [expr {$last_x / 1000.0}]
  set last_y [expr {$last_y / 1000.0}]
  set ended 0
  for {set step 0} {$step < 100000 && !$ended} {incr step} {
    set next ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set ended 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        lappend order $inst
        lassign [centre $inst] x y
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        set next [[$inst findITerm Q] getNet]
      } elseif {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} $master] && [$iterm isInputSignal] && $next eq ""} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$ended} {
      break
    }
    if {$next eq ""} {
      error "chain $chain breaks at net [$net getName] after [llength $order] flops"
    }
    set net $next
  }
  if {!$ended} {
    error "chain $chain does not reach scan_out\[$chain\]"
  }
  set line [format "chain %d tree %s length %d wire_um %.0f first %s last %s" $chain $tree [llength $order] $wire \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $report $line
  puts "Scan chains: $line"
}
close $report
