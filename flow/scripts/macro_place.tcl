source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr { [$core xMin] / double($dbu) }]
set core_lly [expr { [$core yMin] / double($dbu) }]
set core_urx [expr { [$core xMax] / double($dbu) }]
set core_ury [expr { [$core yMax] / double($dbu) }]

# PLACE BY PLAN
foreach entry $::env(MACRO_PLAN) {
  lassign $entry pattern x_anchor y_anchor orientation
  set insts [plan_macros $pattern]
  if { [llength $insts] != 1 } {
    error "macro pattern $pattern matches [llength $insts] instances"
  }
  set inst [lindex $insts 0]
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  set x [plan_coordinate $x_anchor $core_llx $core_urx $width]
  set y [plan_coordinate $y_anchor $core_lly $core_ury $height]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

  # Move the macro by less than a track pitch, away from the core edge that
  # it stands on, so that its M4 pins sit on the M4 tracks.
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      set pin [$iterm getBBox]
      break
    }
  }
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] origin - pitch
  set centre [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set below [expr { ($centre - $origin) % $pitch }]
  if { $below == 0 } {
    set shift 0
  } elseif { [string match north* $y_anchor] || ([string match middle* $y_anchor] && 2 * $below < $pitch) } {
    set shift [expr { -$below }]
  } else {
    set shift [expr { $pitch - $below }]
  }
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [$box xMin] [expr { [$box yMin] + $shift }]
  $inst setPlacementStatus FIRM

  puts [format "Macro %-36s %-20s %8.3f %8.3f %s" [$inst getName] [$master getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { ([$box yMin] + $shift) / double($dbu) }] $orientation]
}

# EVERY MACRO PLANNED
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && ![$inst isFixed] } {
    error "macro [$inst getName] is not in MACRO_PLAN"
  }
}
