# Scan chain stitch

set block [ord::get_db_block]
set die [$block getDieArea]
set band_height 20.0

proc location {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find the tree of a scan flop
# Walk back from the clock pin through clock gates and buffers to the clock
# mux, whose functional input names the tree.
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 16} {incr level} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      set net [[$driver findITerm A0] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [$inst getName]"
}

# Find the flop that a net feeds
# Synthesis puts an inverter between the stages of a synchronizer that
# resets high, so the walk passes inverters and buffers.
proc next_flop {net} {
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "D"} {
        return $inst
      }
      if {[regexp {^sg13g2_(inv|buf)_} $master] && [$iterm isInputSignal]} {
        set next [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      }
    }
    set net $next
  }
  return NULL
}

# Sort the scan flops by tree
# A synchronizer's first stage is kept out of the order and paired with the
# flop it feeds.
set trees [dict create]
set stage_pairs [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {\.stage1} [$inst getName]]} {
    set second [next_flop [[$inst findITerm Q] getNet]]
    if {$second eq "NULL"} {
      error "no second stage behind [$inst getName]"
    }
    dict set stage_pairs $second $inst
    continue
  }
  dict lappend trees [clock_tree $inst] [list $inst {*}[location $inst]]
}

# Order flops along a chain
# The chain leaves its pin edge in one half of its flops and comes back in
# the other, snaking across bands of the depth from that edge.
proc snake {flops along_index depth_of outward} {
  global band_height
  set bands [dict create]
  foreach flop $flops {
    set depth [apply $depth_of $flop]
    dict lappend bands [expr {int($depth / $band_height)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set band [lsort -real -index $along_index [dict get $bands $key]]
    if {!$forward} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set forward [expr {!$forward}]
  }
  return $order
}

# Split each tree over its chains and order them
set chains [dict create]
set chain_trees [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] chain tree
  dict lappend chain_trees $tree $chain
}
dict for {tree chain_list} $chain_trees {
  if {![dict exists $trees $tree]} {
    error "no scan flop on the $tree tree"
  }
  set flops [dict get $trees $tree]

  # Take the edge of the chain pins
  lassign [location [$block findBTerm "scan_in\[[lindex $chain_list 0]\]"]] pin_x pin_y
  set die_box [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  lassign $die_box left bottom right top
  set edges [list [expr {$pin_y - $bottom}] south [expr {$top - $pin_y}] north \
    [expr {$pin_x - $left}] west [expr {$right - $pin_x}] east]
  set edge [lindex [lsort -real -stride 2 -index 0 $edges] 1]
  switch $edge {
    south {set along_index 1; set depth_of [list flop "expr {\[lindex \$flop 2\] - $bottom}"]}
    north {set along_index 1; set depth_of [list flop "expr {$top - \[lindex \$flop 2\]}"]}
    west {set along_index 2; set depth_of [list flop "expr {\[lindex \$flop 1\] - $left}"]}
    east {set along_index 2; set depth_of [list flop "expr {$right - \[lindex \$flop 1\]}"]}
  }

  # Give each chain an equal slice along the edge, in pin order
  set pin_along {}
  foreach chain $chain_list {
    set along [lindex [location [$block findBTerm "scan_in\[$chain\]"]] [expr {$along_index - 1}]]
    lappend pin_along [list $chain $along]
  }
  set chain_list [lmap pair [lsort -real -index 1 $pin_along] {lindex $pair 0}]
  set flops [lsort -real -index $along_index $flops]
  set count [llength $chain_list]
  set index 0
  foreach chain $chain_list {
    set first [expr {$index * [llength $flops] / $count}]
    set last [expr {($index + 1) * [llength $flops] / $count - 1}]
    set slice [lrange $flops $first $last]
    set middle [expr {[llength $slice] / 2}]
    set out_half [lrange $slice 0 [expr {$middle - 1}]]
    set back_half [lrange $slice $middle end]
    set order [concat [snake $out_half $along_index $depth_of 1] [snake $back_half $along_index $depth_of 0]]
    dict set chains $chain [lmap flop $order {lindex $flop 0}]
    incr index
  }
}

# Put each synchronizer's first stage right ahead of its second
# A first stage must drive nothing but its second stage, so that a
# metastable value keeps the whole cycle to resolve. Its scan output then
# goes only to the second stage's scan input, and no chain ends on it.
dict for {chain order} $chains {
  set joined {}
  foreach inst $order {
    if {[dict exists $stage_pairs $inst]} {
      lappend joined [dict get $stage_pairs $inst]
    }
    lappend joined $inst
  }
  dict set chains $chain $joined
}

# Pick a plain chain end
# The last flop must be neither synchronizer stage and must not drive a
# port already, which would put two ports on one net. The nearest such flop
# from the end of the order moves there.
proc plain_end {inst} {
  global stage_pairs
  if {[dict exists $stage_pairs $inst] || [lsearch -exact [dict values $stage_pairs] $inst] >= 0} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || ![llength [$net getBTerms]]}]
}
dict for {chain order} $chains {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[plain_end [lindex $order $index]]} {
      break
    }
  }
  set end [lindex $order $index]
  dict set chains $chain [concat [lreplace $order $index $index] [list $end]]
}

# Stitch the chains
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set wire 0.0
  lassign [location [$block findBTerm "scan_in\[$chain\]"]] last_x last_y
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
    lassign [location $inst] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  $port disconnect
  odb::dbNet_destroy $port_net
  $port connect $previous
  lassign [location $port] x y
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
  set tree [clock_tree [lindex $order 0]]
  set line [format "chain %d tree %s length %d wire_um %.0f first %s last %s" $chain $tree [llength $order] $wire \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $report $line
  puts "Scan stitch: $line"
}
close $report
