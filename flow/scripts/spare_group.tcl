source [file join [file dirname [info script]] scan_clock.tcl]

# Functional flops with their clock nets, for the spare flops' clocks.
set ::spare_held {}
set ::spare_clock_sources {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set port [scan_clock_of [$inst findITerm CLK]]
    if { $port != "" } {
      lassign [$inst getLocation] x y
      lappend ::spare_clock_sources [list $x $y [[[ord::get_db_block] findBTerm $port] getNet]]
    }
  }
}

# ONE GROUP
# Inputs are tied low by the group's own tie cell. Spare flops take the
# clock net given, or else the clock port of the nearest functional flop,
# and the tree then gives them the leaf of their neighbours. Gates, ties and
# tie nets go on ::spare_held, to be made dont_touch once their supplies are
# tied; flops stay free, because the tree builder stops on a dont_touch sink.
# Returns the area.
proc ::spare_group { group x y unit units { clock "" } } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set tie [odb::dbInst_create $block [$db findMaster [lindex $::env(SPARE_TIE_CELL) 0]] spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm [lindex $::env(SPARE_TIE_CELL) 1]] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend ::spare_held $tie

  set nearest [list 0 $clock]
  if { $clock == "" } {
    set nearest ""
    foreach source $::spare_clock_sources {
      set distance [expr { hypot([lindex $source 0] - $x, [lindex $source 1] - $y) }]
      if { $nearest == "" || $distance < [lindex $nearest 0] } {
        set nearest [list $distance [lindex $source 2]]
      }
    }
  }

  set area 0.0
  set index 0
  for { set copy 0 } { $copy < $units } { incr copy } {
    foreach cell $unit {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master spare_${group}_[string tolower $cell]_$index]
      incr index
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [[$iterm getMTerm] getName] == "CLK" } {
          $iterm connect [lindex $nearest 1]
        } else {
          $iterm connect $low
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if { ![string match SDF* $cell] } {
        lappend ::spare_held $inst
      }
      set area [expr { $area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
    }
  }
  lappend ::spare_held $low
  return $area
}
