# Prints the pins of a routed database by port group: the edge, the layer
# and the range of positions along the edge, in um from the outline's lower
# left corner. Usage: PIN_ODB=FILE openroad -no_init -exit pin_summary.tcl
# The groups are the port names without their index; scan_in and scan_out
# are split by the side of the die they stand on.
read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name "" base
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr { (([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu }]
      set y [expr { (([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu }]
      set layer [[$box getTechLayer] getName]
      set width [expr { ([$die xMax] - [$die xMin]) / double($dbu) }]
      set height [expr { ([$die yMax] - [$die yMin]) / double($dbu) }]
      set sides [list [list south $y $x] [list north [expr { $height - $y }] $x] \
                      [list west $x $y] [list east [expr { $width - $x }] $y]]
      lassign [lindex [lsort -real -index 1 $sides] 0] edge offset along
      if { $offset > 2.0 } {
        set edge "inside"
        set along [format "%.2f,%.2f" $x $y]
      }
      set key "$base $edge $layer"
      if { [string match scan_* $base] } {
        set key "$base $edge $layer [expr { $along < $width / 2.0 ? "west half" : "east half" }]"
      }
      dict lappend groups $key [list $along $name]
      break
    }
    break
  }
}
foreach key [lsort [dict keys $groups]] {
  set entries [dict get $groups $key]
  if { [string match "*inside*" $key] } {
    puts [format "%-40s %4d pins" $key [llength $entries]]
    continue
  }
  set positions [lsort -real [lmap entry $entries { lindex $entry 0 }]]
  puts [format "%-40s %4d pins at %.2f to %.2f um" $key [llength $entries] [lindex $positions 0] [lindex $positions end]]
}
