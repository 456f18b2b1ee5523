# Writes the die, the macros, the cells and the pins of a database as boxes
# in microns, one a line, for flow/scripts/picture.py.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc microns { box } {
  return [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

puts $out "die - [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set kind macro
  } elseif { [$master isEndCap] || [string match TAPCELL* [$master getName]] } {
    continue
  } else {
    set kind cell
  }
  # The first level of the hierarchy names the unit.
  set unit [lindex [split [$inst getName] /] 0]
  if { $unit == [$inst getName] } {
    set unit top
  }
  puts $out "$kind $unit [microns [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin - [microns $box]"
    }
  }
}
close $out
