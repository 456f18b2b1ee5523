read_db $::env(IR_ODB)
set block [ord::get_db_block]
set out [open $::env(IR_DUMP) w]
puts $out "dbu [$block getDbUnitsPerMicron]"

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { puts $out "net [$net getName] [$net getSigType]" }
}

# PARTITION INSTANCES AND THEIR SUPPLY PINS
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $::env(IR_MASTERS)} continue
  set origin [$inst getOrigin]
  set box [$inst getBBox]
  puts $out "inst [$inst getName] [$master getName] [$inst getOrient] [lindex $origin 0] [lindex $origin 1]\
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && $net ne "NULL"} {
      puts $out "supply [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
  }
  dict set masters [$master getName] $master
}
dict for {name master} $masters {
  puts $out "master $name [$master getWidth] [$master getHeight]"
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        puts $out "pin $name [$mterm getName] [[$shape getTechLayer] getName]\
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
close $out
puts "IR_SPREAD DUMP DONE"
