# Instance dump for cell_kinds.py

set database $::env(KINDS_DB)
set dump_file $::env(KINDS_DUMP)
read_db $database
set block [ord::get_db_block]
set out [open $dump_file w]

# Write the pins of every master in the libraries
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    puts $out "M\t$name\t[$master getType]\t[$master getWidth]\t[$master getHeight]"
    foreach mterm [$master getMTerms] {
      puts $out "T\t$name\t[$mterm getName]\t[$mterm getIoType]\t[$mterm getSigType]"
    }
  }
}

# Write the ports and where they are
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    set x 0
    set y 0
  }
  puts $out "B\t[$bterm getName]\t[$bterm getIoType]\t$net_name\t$x\t$y"
}

# Write the instances and their signal pins
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out "I\t[$inst getName]\t[$master getName]\t[$inst getPlacementStatus]\t$x\t$y"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "P\t[[$iterm getMTerm] getName]\t[$net getName]\t[$net getSigType]"
  }
  incr count
}

# Close with the counts that the reader checks
puts $out "E\t$count\t[llength [$block getBTerms]]"
close $out
puts "cell_kinds dump: $count instances from $database"
