source $::env(FLOW_DIR)/scripts/plan.tcl

set failures 0

proc verdict { check problems passed } {
  global failures
  if { $problems == {} } {
    puts "PASS $check: $passed"
    return
  }
  incr failures
  puts "FAIL $check: [llength $problems] problems"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Database $::env(ODB_FILE)"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { 100.0 * $used / $core_area }]
set target [expr { $::env(UTILIZATION_ROUTED) - $::env(UTILIZATION_GROWTH) }]
set window $::env(UTILIZATION_WINDOW)
set problems {}
if { abs($utilization - $target) > $window } {
  lappend problems [format "%.1f %% is outside %.0f +- %.0f %%, which grows to %s %% once routed" \
    $utilization $target $window $::env(UTILIZATION_ROUTED)]
}
verdict utilization $problems [format "%.1f %% of %.0f um2, within %.0f +- %.0f %%" \
  $utilization $core_area $target $window]

# KEEP-OUTS
# No row and no cell may come within the halo of a memory. Cells are held to
# it only once they are legalized, after global placement.
set legalized [expr { ![string match *3_3_place_gp* $::env(ODB_FILE)] }]
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron]) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron]) }]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo_x + 1 }]
  set y0 [expr { [$box yMin] - $halo_y + 1 }]
  set x1 [expr { [$box xMax] + $halo_x - 1 }]
  set y1 [expr { [$box yMax] + $halo_y - 1 }]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if { [$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax] } {
      lappend problems "row [$row getName] enters the keep-out of [$inst getName]"
    }
  }
  foreach cell $cells {
    if { !$legalized || ![$cell isPlaced] } {
      continue
    }
    set c [$cell getBBox]
    if { [$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax] } {
      lappend problems "[$cell getName] stands in the keep-out of [$inst getName]"
    }
  }
}
set kept [expr { $legalized ? "rows and cells" : "rows (cells not legalized yet)" }]
verdict keep_outs $problems \
  "[llength $macros] macros with $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um free of $kept"

# MACRO PLACEMENT AND ORIENTATION
# The pin column must face at least MACRO_PIN_CHANNEL of open core, not the
# core edge or the back of another macro.
set channel [expr { round($::env(MACRO_PIN_CHANNEL) * [$block getDbUnitsPerMicron]) }]
set problems {}
set planned {}
foreach entry $::env(MACRO_PLAN) {
  lassign $entry pattern x_anchor y_anchor orientation
  set insts [plan_macros $pattern]
  if { [llength $insts] != 1 } {
    lappend problems "$pattern matches [llength $insts] macros"
    continue
  }
  set inst [lindex $insts 0]
  lappend planned [$inst getName]
  set box [$inst getBBox]
  if { [$inst getOrient] != $orientation } {
    lappend problems "[$inst getName] is [$inst getOrient], planned $orientation"
  }

  set width [microns [expr { [$box xMax] - [$box xMin] }]]
  set height [microns [expr { [$box yMax] - [$box yMin] }]]
  set x [plan_coordinate $x_anchor [microns [$core xMin]] [microns [$core xMax]] $width]
  set y [plan_coordinate $y_anchor [microns [$core yMin]] [microns [$core yMax]] $height]
  if { abs([microns [$box xMin]] - $x) > 0.5 || abs([microns [$box yMin]] - $y) > 0.5 } {
    lappend problems [format "%s stands at %.2f %.2f, planned %.2f %.2f" [$inst getName] \
      [microns [$box xMin]] [microns [$box yMin]] $x $y]
  }

  if { [plan_pin_side [$inst getOrient]] == "east" } {
    set front_x0 [$box xMax]
    set front_x1 [expr { [$box xMax] + $channel }]
  } else {
    set front_x0 [expr { [$box xMin] - $channel }]
    set front_x1 [$box xMin]
  }
  if { $front_x0 < [$core xMin] || $front_x1 > [$core xMax] } {
    lappend problems "[$inst getName] turns its pins to the core edge"
  }
  foreach other $macros {
    set o [$other getBBox]
    if { $other != $inst && [$o xMin] < $front_x1 && $front_x0 < [$o xMax]
         && [$o yMin] < [$box yMax] && [$box yMin] < [$o yMax] } {
      lappend problems "[$inst getName] turns its pins to [$other getName]"
    }
  }
}
foreach inst $macros {
  if { [$inst getName] ni $planned } {
    lappend problems "[$inst getName] is not in the plan"
  }
}
verdict macro_plan $problems \
  "[llength $macros] macros as planned, each with $::env(MACRO_PIN_CHANNEL) um of open core before its pins"

# PIN SIDES
set problems {}
set expected {}
foreach group $::env(PIN_PLAN) {
  lassign $group side start end patterns
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] && ![dict exists $expected [$bterm getName]] } {
        dict set expected [$bterm getName] $side
      }
    }
  }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set box [$bterm getBBox]
  if { [$box xMin] == [$die xMin] } {
    set side west
  } elseif { [$box xMax] == [$die xMax] } {
    set side east
  } elseif { [$box yMin] == [$die yMin] } {
    set side south
  } elseif { [$box yMax] == [$die yMax] } {
    set side north
  } else {
    set side unplaced
  }
  if { ![dict exists $expected $name] } {
    lappend problems "$name is in no pin group"
  } elseif { $side != [dict get $expected $name] } {
    lappend problems "$name is on the $side side, planned [dict get $expected $name]"
  }
}
verdict pin_sides $problems "$signal_pins signal pins on their planned sides"

# ROUTING LAYERS
set top_layer [[ord::get_db_tech] findLayer $::env(TOP_LAYER_LIMIT)]
set problems {}
if { $::env(MAX_ROUTING_LAYER) != $::env(TOP_LAYER_LIMIT) } {
  lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the limit $::env(TOP_LAYER_LIMIT)"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel] } {
        lappend problems "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel] } {
        lappend problems "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}
verdict routing_layers $problems "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), pins and grid at or below $::env(TOP_LAYER_LIMIT)"

# SCAN
# Every flop but those of the reset synchronizers is a scan flop, and each
# chain of the plan runs from its scan_in port to its scan_out port on one
# clock, within the length limit.
source $::env(FLOW_DIR)/scripts/scan_clock.tcl

set problems {}
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    if { ![string match spare_* [$inst getName]] } {
      dict set scan_flops [$inst getName] 0
    }
  } elseif { [regexp {^(DFF|DHL|DLL)} $master] && ![string match *reset_sync* [$inst getName]] } {
    lappend problems "[$inst getName] is a $master, not a scan flop"
  }
}

set chains 0
set longest 0
foreach plan $::env(SCAN_PLAN) {
  lassign $plan clock first count
  for { set port $first } { $port < $first + $count } { incr port } {
    incr chains
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    if { $scan_in == "NULL" || [$scan_in getNet] == "NULL" } {
      lappend problems "scan_in\[$port\] is not connected"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set end ""
    while { $length <= [dict size $scan_flops] } {
      # The next stage is the one scan input or the port behind this net and
      # the buffers and inverters that repair put on it.
      set next {}
      set found_port 0
      set nets [list $net]
      while { [llength $nets] > 0 } {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$current getBTerms] {
          if { [$bterm getName] == "scan_out\[$port\]" } {
            set found_port 1
          }
        }
        foreach iterm [$current getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if { [[$iterm getMTerm] getName] == "SI" && [dict exists $scan_flops [$inst getName]] } {
            lappend next $inst
          } elseif { [regexp {^(BUF|HB|INV)} $master] } {
            set output [[$inst findITerm Y] getNet]
            if { $output != "NULL" } {
              lappend nets $output
            }
          }
        }
      }
      if { $found_port && [llength $next] == 0 } {
        set end done
        break
      }
      if { [llength $next] != 1 || $found_port } {
        set end "branches to [llength $next] scan inputs"
        break
      }
      set inst [lindex $next 0]
      dict incr scan_flops [$inst getName]
      incr length
      if { [scan_clock_of [$inst findITerm CLK]] != $clock } {
        lappend problems "[$inst getName] in chain $port is not on $clock"
      }
      set net [[$inst findITerm QN] getNet]
      if { $net == "NULL" } {
        set end "ends on an open output"
        break
      }
    }
    if { $end != "done" } {
      lappend problems "chain $port breaks after $length flops: $end"
    }
    if { $length > $::env(SCAN_CHAIN_LIMIT) } {
      lappend problems "chain $port holds $length flops, over $::env(SCAN_CHAIN_LIMIT)"
    }
    set longest [expr { max($longest, $length) }]
  }
}
dict for {name visits} $scan_flops {
  if { $visits != 1 } {
    lappend problems "$name is in $visits chains"
  }
}
verdict scan $problems "[dict size $scan_flops] scan flops in $chains chains of at most $longest"

puts "$failures checks failed"
exit [expr { $failures > 0 }]
