# Scan flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Swap every flop for its scan twin
# The kit's scan_replace crashes once the power grid is built, so the swap
# is done here by odb. Each scan flop keeps the flop's name and nets, and
# its scan data input stays open until the chains are stitched after
# global placement.
set swapped 0
set added_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[string match sg13g2_*df* $master_name] || [string match sg13g2_*dl* $master_name]} {
      error "no scan twin for [$inst getName] ($master_name)"
    }
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  set added_area [expr {$added_area + [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]] \
    - [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts [format "Scan swap: %d flops, %.0f um2 added" $swapped $added_area]

# Free the chain outputs
# The RTL ties the level's own scan_out bits low. Each such port gets a net
# of its own, which the stitch joins to its chain's last flop, and a buffer
# or tie cell left with no load is removed with its net. Bits that a partition drives
# stay as they are.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_out* $name]} {
    continue
  }
  set old_net [$bterm getNet]
  set old_name [$old_net getName]
  set tied 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(tie|buf_)} [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  $bterm disconnect
  if {[llength [$old_net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap iterm [$old_net getITerms] {$iterm isOutputSignal}] 1]
    if {![llength $loads]} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[regexp {^sg13g2_(buf_|tie)} [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {![llength [$old_net getITerms]]} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  # Rename a tie net that keeps other loads or ports, since it has the
  # port's name; a later chain output on it is freed in its own turn
  set taken [$block findNet $name]
  if {$taken ne "NULL"} {
    $taken rename "tie_[string map {[ _ ] {}} $name]"
  }
  $bterm connect [odb::dbNet_create $block $name]
  puts "Scan swap: $name freed from $old_name"
}
