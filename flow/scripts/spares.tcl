set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GRID
# The core is cut into equal squares no wider than SPARE_PITCH, and a group
# goes to the centre of each square that holds standard cells. Half the
# diagonal stays some microns under the 25 um reach, because legalization
# and the tree's cells move the spares a little.
set core [$block getCoreArea]
set columns [expr { int(ceil([$core dx] / double($::env(SPARE_PITCH) * $dbu))) }]
set rows [expr { int(ceil([$core dy] / double($::env(SPARE_PITCH) * $dbu))) }]
set width [expr { [$core dx] / double($columns) }]
set height [expr { [$core dy] / double($rows) }]

set macros {}
set cell_area 0.0
set occupied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    lappend macros [$inst getBBox]
    continue
  }
  if { [$master getType] != "CORE" } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set column [expr { min($columns - 1, int(($x - [$core xMin]) / $width)) }]
  set row [expr { min($rows - 1, int(($y - [$core yMin]) / $height)) }]
  dict lappend occupied "$column $row" [list $x $y]
}

# A centre on a macro or its keep-out moves to the cell of its square that
# lies nearest. The keep-out is taken as 10 um, the widest of the pin
# channels and halos.
proc ::spare_on_macro { x y macros dbu } {
  set margin [expr { 10 * $dbu }]
  foreach box $macros {
    if { $x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin
         && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin } {
      return 1
    }
  }
  return 0
}

set sites {}
dict for {square cells} $occupied {
  lassign $square column row
  set x [expr { int([$core xMin] + ($column + 0.5) * $width) }]
  set y [expr { int([$core yMin] + ($row + 0.5) * $height) }]
  if { [spare_on_macro $x $y $macros $dbu] } {
    set best ""
    foreach cell $cells {
      set distance [expr { hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) }]
      if { $best == "" || $distance < [lindex $best 0] } {
        set best [list $distance {*}$cell]
      }
    }
    lassign $best - x y
  }
  lappend sites [list $x $y]
}

# GROUP CONTENTS
# A unit is one scan flop, NAND2, NOR2, XOR2, AOI22, AO22 (a mux with an
# inverter on its select) and two inverters. Each group holds as many units
# as bring the spares to SPARE_SHARE of the cell area.
set unit {SDFHx1 NAND2x1 NOR2x1 XOR2x1 AOI22x1 AO22x1 INVx1 INVx1}
set unit_area 0.0
foreach cell $unit {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  set unit_area [expr { $unit_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
}
set units [expr { max(1, int(round($::env(SPARE_SHARE) / 100.0 * $cell_area / ([llength $sites] * $unit_area)))) }]

# CLOCK OF THE SPARE FLOPS
# Spare flops take the clock of the nearest functional flop's port, and the
# tree then gives them the leaf of their neighbours.
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set port [scan_clock_of [$inst findITerm CLK]]
    if { $port != "" } {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y [[$block findBTerm $port] getNet]]
    }
  }
}

# PLACE THE GROUPS
set tie_master [$db findMaster [lindex $::env(SPARE_TIE_CELL) 0]]
set tie_port [lindex $::env(SPARE_TIE_CELL) 1]
set group 0
set spare_area 0.0
set held {}
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm $tie_port] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend held $tie

  set nearest ""
  foreach flop $flops {
    set distance [expr { hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y) }]
    if { $nearest == "" || $distance < [lindex $nearest 0] } {
      set nearest [list $distance [lindex $flop 2]]
    }
  }

  set index 0
  for { set copy 0 } { $copy < $units } { incr copy } {
    foreach cell $unit {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master spare_${group}_[string tolower $cell]_$index]
      incr index
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          if { [[$iterm getMTerm] getName] == "CLK" } {
            $iterm connect [lindex $nearest 1]
          } else {
            $iterm connect $tie_net
          }
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if { ![string match SDF* $cell] } {
        lappend held $inst
      }
      set spare_area [expr { $spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
    }
  }
  lappend held $tie_net
  incr group
}

# The supplies are tied before the gates and ties become dont_touch, since
# global_connect leaves dont_touch cells alone.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

puts [format "Spares: %d groups of %d units on a %dx%d grid, %.1f um2, %.2f%% of %.0f um2 of cells" \
  $group $units $columns $rows $spare_area [expr { 100.0 * $spare_area / $cell_area }] $cell_area]
