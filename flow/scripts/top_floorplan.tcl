set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc exact_pattern { name } {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

# MEMORY ANCHORS
# The three input buffer memories stand in a row above the in_* pins, west of
# the region's centre, with their pin columns facing west. Each has a gap of
# its own on the pin side for the address and data logic and the hold
# buffers of its inputs.
set slice_master [[ord::get_db] findMaster ire_slice]
set slice_width [microns [$slice_master getWidth]]
set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    lappend memories $inst
  }
}
if { [llength $memories] != 3 } {
  error "expected three input buffer memories, found [llength $memories]"
}

set plan $::env(PARTITION_PLAN)
set memory_x [expr { $slice_width + $::env(TOP_CHANNEL) + $::env(TOP_MEMORY_GAP) }]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories] {
  lappend plan [list [exact_pattern [$inst getName]] [format "west+%.3f" $memory_x] "south+$::env(TOP_MEMORY_LIFT)" R0]
  set memory_x [expr { $memory_x + [microns [[$inst getMaster] getWidth]] + $::env(TOP_MEMORY_GAP) }]
}

set ::env(MACRO_PLAN) $plan
source [file join [file dirname [info script]] macro_place.tcl]

# PARTITION PINS ON TRACKS
# The plan snaps each macro by its first signal pin, which for the project is
# an M5 pin on its south edge, so its M4 pins missed the tracks (DRT-0073 on
# u_project/dw0_data[0]). Each partition moves again by less than a pitch so
# that its M4 pins lie on the M4 tracks and its M5 pins on the M5 tracks.
proc track_shift { centre origin pitch } {
  set offset [expr { ($centre - $origin) % $pitch }]
  return [expr { 2 * $offset <= $pitch ? -$offset : $pitch - $offset }]
}
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_origin - m4_pitch
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin - m5_pitch
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni {ire_slice ire_project} } {
    continue
  }
  set shift_x 0
  set shift_y 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set pin [$iterm getBBox]
    if { [$layer getName] == "M4" } {
      set shift_y [track_shift [expr { ([$pin yMin] + [$pin yMax]) / 2 }] $m4_origin $m4_pitch]
    } elseif { [$layer getName] == "M5" } {
      set shift_x [track_shift [expr { ([$pin xMin] + [$pin xMax]) / 2 }] $m5_origin $m5_pitch]
    }
  }
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { [$box xMin] + $shift_x }] [expr { [$box yMin] + $shift_y }]
  $inst setPlacementStatus FIRM
  puts [format "Partition %s moved by %d, %d on to the M5 and M4 tracks" [$inst getName] $shift_x $shift_y]
}

# PIN EDGES
# Every partition pin must face a channel or the top region, never the die
# edge. This catches a wrong orientation or an abstract with pins on the wrong
# side.
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in {ire_slice ire_project} } {
    lappend partitions $inst
  }
}
foreach inst $partitions {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    set distance [dict create \
      west [expr { [$pin xMin] - [$box xMin] }] \
      east [expr { [$box xMax] - [$pin xMax] }] \
      south [expr { [$pin yMin] - [$box yMin] }] \
      north [expr { [$box yMax] - [$pin yMax] }]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr sides $side
  }
  foreach side [dict keys $sides] {
    set outer [switch $side {
      west { expr { [$box xMin] - [$core xMin] } }
      east { expr { [$core xMax] - [$box xMax] } }
      south { expr { [$box yMin] - [$core yMin] } }
      north { expr { [$core yMax] - [$box yMax] } }
    }]
    if { $outer < $dbu } {
      error "[$inst getName] has [dict get $sides $side] pins on its $side edge, which lies on the core edge"
    }
  }
  puts [format "Partition %-10s %-12s %-5s at %8.3f %8.3f, pins %s" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] $sides]
}

# CHANNELS
# Report the gap between each pair of facing neighbours.
foreach a $partitions {
  foreach b $partitions {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set overlap_y [expr { min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin]) }]
    set overlap_x [expr { min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin]) }]
    set gap_x [expr { [$box_b xMin] - [$box_a xMax] }]
    set gap_y [expr { [$box_b yMin] - [$box_a yMax] }]
    if { $overlap_y > 0 && $gap_x >= 0 && $gap_x < 40 * $dbu } {
      puts [format "Channel %s | %s: %.3f um" [$a getName] [$b getName] [microns $gap_x]]
    }
    if { $overlap_x > 0 && $gap_y >= 0 && $gap_y < 40 * $dbu } {
      puts [format "Channel %s / %s: %.3f um" [$b getName] [$a getName] [microns $gap_y]]
    }
    if { ($overlap_y > 0 && $gap_x >= 0 && $gap_x > $::env(TOP_CHANNEL) * $dbu + 1 && $gap_x < 40 * $dbu) ||
         ($overlap_x > 0 && $gap_y >= 0 && $gap_y > $::env(TOP_CHANNEL) * $dbu + 1 && $gap_y < 40 * $dbu) } {
      error "channel between [$a getName] and [$b getName] is wider than $::env(TOP_CHANNEL) um"
    }
  }
}
