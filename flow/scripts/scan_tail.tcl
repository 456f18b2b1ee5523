# SCAN CHAIN TAILS AT THEIR PORTS
# The stitch cuts one walk over the domain's flops into chains, so a chain's
# last flop stands wherever the walk leaves it. At the top every scan port is
# on the south edge near x = 150 um, and the last flop of chain 40 stood at
# (352.5, 268.4) um, about 470 um from scan_out[40]. Its route to the port
# took 438 ps through 14 buffers, and setup missed by 41.6 ps in func against
# the port's 40% budget (layout of commit 91018ed). Each chain's flop nearest
# its scan_out port (Manhattan distance) moves to the chain's end: its
# neighbours join up, and it takes the old last flop's output. The long hop
# is then between two flops in shift mode, with the whole period, rather
# than from a flop to the port. The rules of the stitch for the last flop
# hold here too: no synchronizer's first stage, no flop whose output is a
# port already.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_tail_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set moved_tails 0
foreach plan $::env(SCAN_PLAN) {
  lassign $plan clock first_port chains
  for { set port $first_port } { $port < $first_port + $chains } { incr port } {
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 930 "scan tail: no ports scan_in\[$port\] and scan_out\[$port\]"
    }

    # CHAIN
    # From the scan_in port's buffer, each net feeds the SI pin of the next
    # flop, and the last flop's output feeds the scan_out port's buffer.
    set in_buffer [scan_tail_driver [$block findNet "scan_in_${port}_buffered"]]
    if { $in_buffer == "" } {
      utl::error FLW 931 "scan tail: no buffer drives scan_in_${port}_buffered"
    }
    set out_buffer [scan_tail_driver [$scan_out getNet]]
    if { $out_buffer == "" } {
      utl::error FLW 932 "scan tail: no buffer drives scan_out\[$port\]"
    }
    set out_input ""
    foreach iterm [$out_buffer getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
        set out_input $iterm
      }
    }
    set members {}
    set net [$block findNet "scan_in_${port}_buffered"]
    while { 1 } {
      set next ""
      foreach iterm [$net getITerms] {
        if { [[$iterm getMTerm] getName] == "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
          if { $next != "" } {
            utl::error FLW 933 "scan tail: [$net getName] feeds two SI pins on chain $port"
          }
          set next [$iterm getInst]
        }
      }
      if { $next == "" } {
        break
      }
      lappend members $next
      set net [[$next findITerm QN] getNet]
      if { [llength $members] > 100000 } {
        utl::error FLW 934 "scan tail: chain $port does not end"
      }
    }
    if { [llength $members] < 3 } {
      utl::error FLW 935 "scan tail: chain $port has [llength $members] flops"
    }
    if { [[$out_input getNet] getName] ne [[[[lindex $members end] findITerm QN] getNet] getName] } {
      utl::error FLW 936 "scan tail: chain $port does not end at scan_out\[$port\]"
    }

    # NEAREST FLOP
    set box [$scan_out getBBox]
    set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best ""
    set index 0
    foreach inst $members {
      set qn [[$inst findITerm QN] getNet]
      if { ![string match *_sync/stage1* [$inst getName]] && [llength [$qn getBTerms]] == 0 } {
        lassign [$inst getLocation] x y
        set distance [expr { abs($x - $port_x) + abs($y - $port_y) }]
        if { $best == "" || $distance < [lindex $best 0] } {
          set best [list $distance $index]
        }
      }
      incr index
    }
    set last [expr { [llength $members] - 1 }]
    set tail [lindex $members $last]
    lassign [$tail getLocation] x y
    set before [expr { abs($x - $port_x) + abs($y - $port_y) }]
    lassign $best distance index
    if { $index == $last } {
      puts [format "Scan tail: chain %d ends %.1f um from its port, at its nearest flop" $port [expr { $before / double($dbu) }]]
      continue
    }

    # SPLICE
    set flop [lindex $members $index]
    set into [[$flop findITerm SI] getNet]
    set from [[$flop findITerm QN] getNet]
    set successor [[lindex $members [expr { $index + 1 }]] findITerm SI]
    $successor disconnect
    $successor connect $into
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [[$tail findITerm QN] getNet]
    $out_input disconnect
    $out_input connect $from
    puts [format "Scan tail: chain %d ends at %s, %.1f um from its port (was %s, %.1f um)" $port [$flop getName] \
      [expr { $distance / double($dbu) }] [$tail getName] [expr { $before / double($dbu) }]]
    incr moved_tails
  }
}
puts "Scan tail: $moved_tails chains end at a new flop"
