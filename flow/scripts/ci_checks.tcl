set failures 0

proc verdict { check problems passed } {
  global failures
  if { $problems == {} } {
    puts "CI: PASS $check: $passed"
    return
  }
  incr failures
  puts "CI: FAIL $check: [llength $problems] problems"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
}

# LOAD
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)

# CONSTRAINT PATTERNS
# Any STA warning while the SDC is read is a pattern that matches nothing.
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::redirectStringEnd]
set problems [regexp -all -inline -line {^.*STA-[0-9]+.*not found.*$} $messages]
verdict sdc $problems "every pattern in [file tail $::env(CHECK_SDC)] matches"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINED ENDPOINTS
# Arguments: no input delay, no output delay, multiple clocks, no clock,
# unconstrained endpoints, loops, generated clocks.
set problems {}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend problems [lindex $error 0]
  foreach object [lrange $error 1 5] {
    lappend problems "  $object"
  }
}
set endpoints [sta::endpoint_count]
verdict timing $problems "$endpoints endpoints, every one constrained and clocked"

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}

set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "$name lies outside the core"
  }
  if { [$inst getOrient] ni {R0 MY MX R180} } {
    lappend problems "$name is turned [$inst getOrient]"
  }

  # Signal pins on the routing tracks of their layer.
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        set grid [$block findTrackGrid $layer]
        set pin [$iterm getBBox]
        if { [$layer getDirection] == "HORIZONTAL" } {
          set centre [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
          set tracks [$grid getGridY]
        } else {
          set centre [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
          set tracks [$grid getGridX]
        }
        if { [lsearch -exact -integer -sorted $tracks $centre] < 0 } {
          lappend problems "$name/[$mterm getName] is off the [$layer getName] tracks"
        }
      }
    }
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict macros $problems "[llength $macros] macros fixed, inside the core, apart and with pins on track"

# SUPPLY PINS
set problems {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if { $net == "NULL" } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif { [$net getSigType] != $type } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
verdict supply_pins $problems "$pins supply pins on supply nets of their kind"

# SUPPLY GRID
# Cells are not yet on rows after global placement, so the grid is checked
# with the memories alone there.
set legal [regexp {^(3_5|3_place|[4-6]_)} [file tail $::env(ODB_FILE)]]
foreach net {VDD VSS} {
  set arguments [list -net $net]
  if { !$legal } {
    lappend arguments -floorplanning
  }
  set problems {}
  if { [$block findNet $net] == "NULL" } {
    lappend problems "no net $net"
  } elseif { [catch { check_power_grid {*}$arguments } message] } {
    lappend problems $message
  }
  verdict grid_$net $problems "check_power_grid $arguments"
}

puts "CI: done, $failures failed"
exit [expr { $failures > 0 }]
