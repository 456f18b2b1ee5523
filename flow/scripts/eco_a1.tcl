# Revision A1 as a metal-only ECO on A0's routed database.
#
# The A1 spare map (a1_map.tcl) is sourced on A0's final database and chooses
# the spare cells and the tapped nets. This script wires the A1 gates of the
# specification's section Revision A1 onto those spares, moves the loads that
# A1 re-drives, and routes the changed nets again. No cell is added, moved,
# resized or removed, so only the routing layers change: the router works
# from M2 up and reaches cell pins with V1.
#
# Environment: ECO_ODB (A0's 6_final.odb), ECO_OUT (the A1 database to
# write), ECO_REPORT (the list of edits), MIN_ROUTING_LAYER and
# MAX_ROUTING_LAYER from the level's configuration.

set eco_report [open $::env(ECO_REPORT) w]
proc note { text } {
  puts $text
  puts $::eco_report $text
  flush $::eco_report
}

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set level [$block getName]
set ::env(A1_MAP_SOURCED) 1
set ::env(A1_MAP_ODB) $::env(ECO_ODB)
set ::env(A1_MAP_REPORT) [file rootname $::env(ECO_REPORT)].map.txt
source [file join [file dirname [info script]] a1_map.tcl]
if { [llength $::failures] > 0 } {
  note "ECO FAIL the A1 spare map of $level has [llength $::failures] problems, see $::env(A1_MAP_REPORT)"
  exit 1
}

# RECIPES
# Each gate is {function index {PIN signal ...} output}: the index counts the
# spares that the map chose for the function, in the order of its kinds. A
# signal is tap:LABEL (a tapped net of the map, at the copy nearest the
# spare) or eco:NAME (a net of the ECO, made on first use). An output onto a
# tap: net replaces that net's driver, which must be a tie cell. Each move
# {tap:LABEL eco:NAME} hands every load that the tapped net had in A0 to the
# new net. Spare inputs that no recipe names stay on their group's tie-low
# net, so an AO22 with B1 and B2 left there is an AND of A1 and A2.
switch $level {
  ire_slice {
    # read_first = |bank_conflict & (window_columns < 2)
    # write_first[n] = bank_conflict[n] & (window_columns >= 2)
    # fill_wait (A1) = fill_wait (A0, the tile slot wait) | read_first
    # read_grant reads write_first in place of bank_conflict.
    set gates {
      {window_compare 0 {A tap:window_columns[1] B tap:window_columns[2]} eco:columns_below_two}
      {window_compare 1 {A eco:columns_below_two} eco:columns_two_or_more}
      {conflict_any 0 {A tap:bank_conflict[0] B tap:bank_conflict[1]} eco:no_conflict_01}
      {conflict_any 1 {A tap:bank_conflict[2] B tap:bank_conflict[3]} eco:no_conflict_23}
      {conflict_any 2 {A eco:no_conflict_01 B eco:no_conflict_23} eco:any_conflict}
      {fill_wait_or 0 {A1 tap:fill_wait A2 tap:fill_wait B1 eco:columns_below_two B2 eco:any_conflict} eco:fill_wait}
      {grant_flip_0 0 {A1 tap:bank_conflict[0] A2 eco:columns_two_or_more} eco:write_first_0}
      {grant_flip_1 0 {A1 tap:bank_conflict[1] A2 eco:columns_two_or_more} eco:write_first_1}
      {grant_flip_2 0 {A1 tap:bank_conflict[2] A2 eco:columns_two_or_more} eco:write_first_2}
      {grant_flip_3 0 {A1 tap:bank_conflict[3] A2 eco:columns_two_or_more} eco:write_first_3}
    }
    set moves {
      {tap:fill_wait eco:fill_wait}
      {tap:bank_conflict[0] eco:write_first_0}
      {tap:bank_conflict[1] eco:write_first_1}
      {tap:bank_conflict[2] eco:write_first_2}
      {tap:bank_conflict[3] eco:write_first_3}
    }
    # A fresh router session finds no access point on this scan enable pin
    # while its net keeps its A0 wires (DRT-1231), so the net is routed again.
    set reroute_pins {
      {u_window/g_slot\[1\].g_row\[2\].word\[19\]$_DFF_P_/SE}
    }
  }
  ire_project {
    # saturation = s4_valid & s4_tag[0] & (below_low | above_high) & (in_flight != 0)
    # flag <= (flag | saturation) & rst_n_q & !block_start_q, read on st_spare
    set gates {
      {saturation_or 0 {A tap:below_low B tap:above_high} eco:no_saturation}
      {saturation_event 0 {A1 tap:s4_valid A2 tap:s4_keep} eco:valid_kept}
      {saturation_event 1 {A1 tap:in_flight_qn[0] A2 tap:in_flight_qn[1]} eco:none_in_flight}
      {saturation_event 2 {A eco:no_saturation B eco:none_in_flight} eco:saturating_drain}
      {saturation_event 3 {A eco:valid_kept B eco:saturating_drain} eco:no_saturation_event}
      {sticky_flag 0 {A eco:flag_qn B eco:no_saturation_event} eco:flag_or_event}
      {sticky_flag 1 {A eco:flag_or_event B tap:rst_n_q} eco:flag_cleared_n}
      {sticky_flag 2 {A eco:flag_cleared_n B tap:block_start_q} eco:flag_next}
      {sticky_flag 3 {D eco:flag_next} eco:flag_qn}
      {st_spare_driver 0 {A eco:flag_qn} tap:st_spare}
    }
    set moves {}
    set reroute_pins {}
  }
  default {
    note "ECO FAIL no A1 recipe for $level"
    exit 1
  }
}

# SIGNALS
set ::eco_nets {}
proc eco_net { name } {
  if { ![dict exists $::eco_nets $name] } {
    set net_name "eco_a1_$name"
    if { [[ord::get_db_block] findNet $net_name] != "NULL" } {
      note "ECO FAIL a net $net_name exists already"
      exit 1
    }
    dict set ::eco_nets $name [odb::dbNet_create [ord::get_db_block] $net_name]
  }
  return [dict get $::eco_nets $name]
}

# The tapped net itself, or its buffered copy nearest the given place.
proc tap_net { label xy } {
  if { ![dict exists $::a1_resolved $label] || [dict get $::a1_resolved $label] == {} } {
    note "ECO FAIL no tapped net $label"
    exit 1
  }
  set root [lindex [dict get $::a1_resolved $label] 0]
  if { $xy == "" } {
    return $root
  }
  return [lindex [nearest_pin $xy $root] 1]
}

# A tapped net whose loads move keeps only the A0 value on its root: its
# buffered copies hang on the moved loads and carry the A1 value, so a gate
# that reads the A0 value taps the root.
proc signal_net { signal xy } {
  if { [regexp {^eco:(.+)$} $signal - name] } {
    return [eco_net $name]
  }
  if { [regexp {^tap:(.+)$} $signal - label] } {
    if { [lsearch -exact -index 0 $::moves $signal] >= 0 } {
      return [tap_net $label ""]
    }
    return [tap_net $label $xy]
  }
  note "ECO FAIL signal $signal is neither tap: nor eco:"
  exit 1
}

# A0 LOADS
# The loads to move are taken before any spare is wired to the tapped nets.
set move_loads {}
foreach move $moves {
  lassign $move from to
  set net [signal_net $from ""]
  set loads {}
  foreach iterm [signal_iterms $net] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 || [llength [$net getBTerms]] > 0 } {
    note "ECO FAIL $from ([plain [$net getName]]) has [llength $loads] cell loads and [llength [$net getBTerms]] ports"
    exit 1
  }
  lappend move_loads [list $from $to $net $loads]
}

# EDITS
# Global routing keeps its state from here, so that only the nets whose
# wires are destroyed below get new guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Nets and cells that A0 holds dont_touch (the kept nets, the spare cells and
# their tie nets) are released for the edit and held again afterwards.
set touched {}
set ::held_nets {}
proc touch { net } {
  if { $net == "NULL" } {
    return
  }
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    lappend ::held_nets $net
  }
  if { $net ni $::touched } {
    lappend ::touched $net
  }
}

note "A1 ECO of $level on $::env(ECO_ODB)"
note ""
note "GATES"
foreach gate $gates {
  lassign $gate function index pins output
  set inst [lindex [dict get $::a1_chosen $function] $index]
  if { $inst == "" } {
    note "ECO FAIL $function has no spare number $index"
    exit 1
  }
  $inst setDoNotTouch 0
  set xy [centre $inst]
  set master [[$inst getMaster] getName]
  set text {}
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || ![$iterm isInputSignal] } {
      note "ECO FAIL $master has no input $pin"
      exit 1
    }
    set net [signal_net $signal $xy]
    touch [$iterm getNet]
    touch $net
    $iterm disconnect
    $iterm connect $net
    lappend text "$pin=[plain [$net getName]]"
  }
  set out_iterm ""
  foreach iterm [signal_iterms $inst] {
    if { [$iterm isOutputSignal] } {
      set out_iterm $iterm
    }
  }
  set net [signal_net $output $xy]
  if { [regexp {^tap:} $output] } {
    # The spare drives the net in place of its tie cell. A port buffer may
    # stand between the tie and the tapped net, and the spare then drives
    # the buffer's input.
    set driver [driver_of $net]
    while { $driver != "" && [is_buffer [[$driver getInst] getMaster]] } {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $net]
    }
    if { $driver == "" || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
      note "ECO FAIL [plain [$net getName]] is not driven by a tie cell"
      exit 1
    }
    [$driver getInst] setDoNotTouch 0
    touch $net
    $driver disconnect
    lappend text "(tie [[$driver getInst] getName] disconnected)"
  }
  touch [$out_iterm getNet]
  touch $net
  $out_iterm disconnect
  $out_iterm connect $net
  note [format "  %-18s %s %s: %s -> %s" $function [$inst getName] $master [join $text { }] [plain [$net getName]]]
}

note ""
note "MOVED LOADS"
foreach entry $move_loads {
  lassign $entry from to net loads
  set target [signal_net $to ""]
  touch $net
  touch $target
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $target
  }
  note "  [llength $loads] loads of [plain [$net getName]] to [plain [$target getName]]"
}

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
foreach pin_name $reroute_pins {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
  set iterm [expr { $inst == "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]] }]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    note "ECO FAIL no pin $pin_name on a net"
    exit 1
  }
  touch [$iterm getNet]
}
foreach net $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
note ""
note "NETS ROUTED AGAIN: [llength $touched]"
foreach net $touched {
  note "  [plain [$net getName]]"
}
global_route -end_incremental

# FILL
# With the filler cells in place the router found no access point on pins of
# nets that the ECO did not touch (DRT-1231 on a scan enable pin of the
# slice), and the flow routed before fill too. The fillers are taken out for
# routing and put back with their names, cells, places and orientations, so
# that the base layers stay as A0 has them.
set fill_masters {}
foreach pattern $::env(FILL_CELLS) {
  lappend fill_masters $pattern
}
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $fill_masters {
    if { [string match $pattern $master] } {
      lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
note ""
note "FILL: [llength $fillers] filler cells taken out for routing"

# DETAILED ROUTE
# One detailed route a session. A detailed_route that stops (DRT-1231)
# leaves its violation markers in the router, and the next one in the same
# session reports them again unchanged, though the wires there are clean.
# The first ECO kept its 13 faults that way, even with every net rerouted.
set_thread_count $::env(NUM_CORES)
set drt_log [file rootname $::env(ECO_REPORT)].drt.log
set drc_report [file rootname $::env(ECO_REPORT)].drc.rpt
file delete -force $drc_report
set start [clock seconds]
utl::teeFileBegin $drt_log
# The access points that A0's route stored in the database serve again, in
# place of five minutes of pin access.
set failed [catch {
  detailed_route -no_pin_access -droute_end_iter 64 -or_seed 42 -verbose 1 -output_drc $drc_report
} message]
utl::teeFileEnd
set handle [open $drt_log r]
set text [read $handle]
close $handle
set seconds [expr { [clock seconds] - $start }]
if { $failed } {
  if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $text - pin_name] } {
    note "ECO FAIL no access point on $pin_name: add the pin to the reroute_pins of $level"
  } else {
    note "ECO FAIL detailed routing stopped: $message"
  }
  exit 1
}
set counts {}
foreach {- count} [regexp -all -inline {Number of violations = ([0-9]+)} $text] {
  lappend counts $count
}
set peak [lindex [regexp -all -inline {peak = ([0-9.]+) \(MB\)} $text] end]
note ""
note "ROUTING: violations by iteration [join $counts { }], $seconds s, router peak $peak MB"
if { [lindex $counts end] != 0 } {
  note "ECO FAIL [lindex $counts end] routing violations, see $drc_report"
  exit 1
}
note "ROUTING: clean after [llength $counts] iterations"

set db [ord::get_db]
foreach filler $fillers {
  lassign $filler name master x y orient status
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
global_connect
note "FILL: [llength $fillers] filler cells put back"

set open_nets {}
foreach net $touched {
  if { [$net getWire] == "NULL" && [llength [signal_iterms $net]] > 1 } {
    lappend open_nets [plain [$net getName]]
  }
}
if { $open_nets != {} } {
  note "ECO FAIL nets without wires after routing: $open_nets"
  exit 1
}

# Spares and kept nets keep dont_touch, as in A0.
foreach net $::held_nets {
  $net setDoNotTouch 1
}
foreach function [dict keys $::a1_chosen] {
  foreach inst [dict get $::a1_chosen $function] {
    $inst setDoNotTouch 1
  }
}

write_db $::env(ECO_OUT)
note ""
note "ECO done: [llength $gates] gates on spares, [llength $touched] nets routed again, $::env(ECO_OUT) written"
close $eco_report
