set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_clock.tcl]

# The shared tie-off of the SI pins is dont_touch until now.
set tie_net [$block findNet scan_si_tie]
if { $tie_net != "NULL" } {
  $tie_net setDoNotTouch 0
}

set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set clock [scan_clock_of [$inst findITerm CLK]]
  if { $clock == "" } {
    utl::error FLW 910 "[$inst getName]: clock pin traces to no clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# PORT BUFFERS
# The flow buffers ports before global placement, when the scan ports drive
# nothing or are tied, so the stitch gives each scan port its own buffer:
# scan_in drives only a buffer, and scan_out is driven only by one. Sign-off's
# electrical check wants a buffer at each port that switches. The buffer
# starts at the port, moved just inside the core, and is legalized later.
set scan_port_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
if { $scan_port_master == "NULL" } {
  utl::error FLW 916 "no cell $::env(SCAN_PORT_BUFFER) for the scan port buffers"
}
proc scan_port_buffer { block master bterm name } {
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2)) }]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc scan_port_pins { master } {
  set in ""
  set out ""
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      set in [$mterm getName]
    } elseif { [$mterm getIoType] == "OUTPUT" } {
      set out [$mterm getName]
    }
  }
  return [list $in $out]
}
lassign [scan_port_pins $scan_port_master] scan_buffer_in scan_buffer_out

# ORDER BY PLACEMENT
# Each domain's flops are walked in bands, alternately one way and back, and
# the walk is cut into the domain's chains, so that a chain covers a few
# neighbouring bands. A band is about two flop pitches wide. SCAN_BANDS is
# horizontal (the default) or vertical: at the top the flops stand in
# upright channels between the partitions, and vertical bands keep a chain
# in its channel rather than hopping over a partition.
set vertical [expr { [info exists ::env(SCAN_BANDS)] && $::env(SCAN_BANDS) == "vertical" }]
if { [info exists ::env(SCAN_BANDS)] && $::env(SCAN_BANDS) ni {horizontal vertical} } {
  utl::error FLW 917 "SCAN_BANDS is $::env(SCAN_BANDS), not horizontal or vertical"
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]
set summary {}
foreach plan $::env(SCAN_PLAN) {
  lassign $plan clock first_port chains
  if { ![dict exists $domains $clock] } {
    utl::error FLW 911 "no scan flops on clock $clock"
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock
  set count [llength $flops]
  set band [expr { 2.0 * sqrt($core_area / $count) }]

  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    if { $vertical } {
      lassign [list $y [expr { $x - ([$core xMin] - [$core yMin]) / double($dbu) }]] x y
    }
    set row [expr { int(($y - [$core yMin] / double($dbu)) / $band) }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }

  set length [expr { ($count + $chains - 1) / $chains }]
  if { $length > $::env(SCAN_CHAIN_LIMIT) } {
    utl::error FLW 912 "$count flops on $clock need chains of $length, over $::env(SCAN_CHAIN_LIMIT)"
  }

  # STITCH
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set members [lrange $order [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]]
    set port [expr { $first_port + $chain }]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach a port, nor on a flop whose output is already a port.
    set last [expr { [llength $members] - 1 }]
    for { set i $last } { $i > 0 } { incr i -1 } {
      set inst [lindex $members $i]
      set qn [[$inst findITerm QN] getNet]
      set busy [expr { $qn == "NULL" || [llength [$qn getBTerms]] > 0 }]
      if { ![string match *_sync/stage1* [$inst getName]] && !$busy } {
        break
      }
    }
    if { $i != $last } {
      set members [lreplace $members $i $i]
      lappend members $inst
    }

    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 913 "no ports scan_in\[$port\] and scan_out\[$port\]"
    }
    set port_net [$scan_in getNet]
    if { $port_net == "NULL" } {
      set port_net [odb::dbNet_create $block "scan_in_$port"]
      $scan_in connect $port_net
    }
    foreach iterm [$port_net getITerms] {
      utl::error FLW 918 "scan_in\[$port\] already drives [[$iterm getInst] getName]"
    }
    set buffer [scan_port_buffer $block $scan_port_master $scan_in "scan_in_buf_$port"]
    [$buffer findITerm $scan_buffer_in] connect $port_net
    set previous [odb::dbNet_create $block "scan_in_${port}_buffered"]
    if { $previous == "NULL" } {
      utl::error FLW 919 "a net scan_in_${port}_buffered exists already"
    }
    [$buffer findITerm $scan_buffer_out] connect $previous
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties scan_out low, through a tie cell and perhaps a buffer. That
    # logic is removed and the port moves onto the last flop's output.
    set old [$scan_out getNet]
    $scan_out disconnect
    set buffer [scan_port_buffer $block $scan_port_master $scan_out "scan_out_buf_$port"]
    [$buffer findITerm $scan_buffer_in] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_$port"]
    if { $port_net == "NULL" } {
      utl::error FLW 919 "a net scan_out_$port exists already"
    }
    [$buffer findITerm $scan_buffer_out] connect $port_net
    $scan_out connect $port_net
    if { $old != "NULL" } {
      set dead [list $old]
      while { [llength $dead] > 0 } {
        set net [lindex $dead 0]
        set dead [lrange $dead 1 end]
        if { [llength [$net getBTerms]] > 0 } {
          continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] } {
            set driver [$iterm getInst]
          } else {
            incr loads
          }
        }
        if { $loads > 0 } {
          continue
        }
        if { $driver != "" && [regexp {^(BUF|TIELO|INV|HB)} [[$driver getMaster] getName]] } {
          foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if { [$iterm isInputSignal] && $input != "NULL" } {
              lappend dead $input
            }
          }
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
      }
    }
    lappend summary "chain $port on $clock: [llength $members] flops"
  }
}
if { [dict size $domains] > 0 } {
  utl::error FLW 914 "scan flops on clocks without chains: [dict keys $domains]"
}

# The shared tie-off has no loads left.
if { $tie_net != "NULL" } {
  foreach iterm [$tie_net getITerms] {
    if { [$iterm isInputSignal] } {
      utl::error FLW 915 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still tied off"
    }
  }
  odb::dbInst_destroy [$block findInst scan_tie]
  odb::dbNet_destroy $tie_net
}

foreach line $summary {
  puts "Scan: $line"
}
