# Keep-all ECO: scan chains of the block

read_db $::env(FINAL_DIR)/final.odb
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Find the chain's next flop from a net
# The flop entered by its scan input comes first. Otherwise each buffer or
# delay cell on the net is followed until one leads to such a flop or to
# the chain's output, because a chain net can also feed a buffer towards a
# FIFO SRAM input. Returns {end}, {flop INST} or nothing.
proc chain_next {net chain depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      return [list end]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set found [chain_next [[$inst findITerm X] getNet] $chain [expr {$depth - 1}]]
      if {[llength $found] > 0} {
        return $found
      }
    }
  }
  return {}
}

# Walk each of the top's chains from its input to its output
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
  for {set step 0} {$step < 100000} {incr step} {
    set found [chain_next $net $chain 8]
    if {[llength $found] == 0} {
      error "chain $chain breaks at net [$net getName] after [llength $order] flops"
    }
    if {[lindex $found 0] eq "end"} {
      set ended 1
      break
    }
    set inst [lindex $found 1]
    lappend order $inst
    lassign [centre $inst] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    set net [[$inst findITerm Q] getNet]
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
