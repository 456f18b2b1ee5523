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
# MAX_ROUTING_LAYER from the level's configuration, and ECO_ROUTE_ODB (A0's
# 6_1_fill.odb) where A0 swapped cells after its route.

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
set ::eco_scripts [file dirname [info script]]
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
    set held_route 0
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
    # The router found no route onto these pins through their A0 vias (cut
    # shorts with the V1 blockages after sixteen passes), so they are left
    # open: the drivers of bank_conflict[2] and [3], whose A0 loads moved,
    # and two AO22 inputs of the spare cluster.
    set open_pins {
      u_arbiter/u_conflict/_09_/Y
      u_arbiter/u_conflict/_14_/Y
      spare_6_ao22x1_29/B2
      spare_6_ao22x1_21/A2
    }
  }
  ire_project {
    set held_route 0
    # saturation = s4_valid & s4_tag[0] & (below_low | above_high) & (in_flight != 0)
    # flag <= (flag | saturation) & rst_n_q & !block_start_q, read on st_spare
    # The clamp condition settles last (above_high at 1,012.7 ps at SS), so
    # every other term is ready before it and the clamp passes two gates:
    # enable = s4_valid & s4_tag[0] & (in_flight != 0) & rst_n_q & !block_start_q
    # hold = flag & rst_n_q & !block_start_q
    # flag_next = hold | (enable & !no_saturation), an AOI22 of !hold, !enable and no_saturation
    set gates {
      {saturation_or 0 {A tap:below_low B tap:above_high} eco:no_saturation}
      {saturation_enable 0 {A1 tap:s4_valid A2 tap:s4_keep} eco:valid_kept}
      {saturation_enable 1 {A1 eco:draining A2 tap:rst_n_q} eco:draining_run}
      {saturation_enable 2 {A1 tap:in_flight_qn[0] A2 tap:in_flight_qn[1] B1 tap:block_start_q B2 tap:block_start_q} eco:draining}
      {saturation_enable 3 {A eco:valid_kept B eco:draining_run} eco:no_saturation_enable}
      {flag_hold 0 {A eco:flag_qn B tap:block_start_q} eco:flag_staying}
      {flag_hold 1 {A eco:flag_staying B tap:rst_n_q} eco:no_flag_hold}
      {sticky_flag 0 {A1 eco:no_flag_hold A2 eco:no_saturation_enable B1 eco:no_flag_hold B2 eco:no_saturation} eco:flag_next}
      {sticky_flag 1 {D eco:flag_next} eco:flag_qn}
      {st_spare_driver 0 {A eco:flag_qn} tap:st_spare}
    }
    set moves {}
    set reroute_pins {}
    # The tie net reached this input again only past its A0 via (a cut
    # short with the blockages after nineteen passes), as on the slice.
    set open_pins {
      spare_0_ao22x1_29/B2
    }
  }
  ire_top {
    set held_route 1
    # saturated_sync: st_spare through two flops on hclk, each holding the
    # flag true as the RTL's u_saturated_sync does. The scan flops have QN
    # alone, so an inverter sits between the stages and the second stage's QN
    # gives the flag low-active.
    # hrdata_q[4].D = D (A0) | (status_select & core_ready) & !(saturated_sync_n | read_blocked)
    # hrdata_q[0].D = D (A0) | !(id_select_n | read_blocked), ID bit 0 of A1
    # A0's NAND2 of the STATUS select and the core ready term is inverted by
    # a NAND2 with both inputs on it, so that every gate of bit 4 but the
    # second stage's inverter comes from the spare group at the read mux.
    set gates {
      {st_spare_sync 0 {D tap:st_spare} eco:saturated_meta_n}
      {st_spare_sync 2 {A eco:saturated_meta_n} eco:saturated_meta}
      {st_spare_sync 1 {D eco:saturated_meta} eco:saturated_sync_n}
      {status_bit4 0 {A tap:status_ready_n B tap:status_ready_n} eco:status_ready}
      {status_bit4 1 {A eco:saturated_sync_n B tap:read_blocked} eco:status_flag_read}
      {status_bit4 2 {A1 tap:hrdata_d4 A2 tap:hrdata_d4 B1 eco:status_flag_read B2 eco:status_ready} eco:hrdata_d4}
      {id_bit0 0 {A tap:id_select_n B tap:read_blocked} eco:id_read}
      {id_bit0 1 {A1 tap:hrdata_d0 A2 tap:hrdata_d0 B1 eco:id_read B2 eco:id_read} eco:hrdata_d0}
    }
    set moves {
      {tap:hrdata_d4 eco:hrdata_d4}
      {tap:hrdata_d0 eco:hrdata_d0}
    }
    # An A0 wire of u_ahb/_0971_ crosses the bit 4 AO22, and on the top built
    # at commit 96425c1 the route kept an M2 short between it and the AO22's
    # B2 input to the last of eighteen passes, so that net is routed again.
    set reroute_pins {
      u_ahb/_2140_/Y
    }
    # The route kept cut shorts against the V1 blockages on AO22 inputs that
    # take an A0 net with its A0 via: B2 of bit 4 (u_ahb/_0846_ on the
    # release build) and A1 and A2 of ID bit 0 (u_ahb/_0440_ on the top of
    # 96425c1), so those pins are left open. They are named by function,
    # since the spares' names follow A0's build.
    set open_pins {
      {status_bit4 2 B2}
      {id_bit0 1 A1}
      {id_bit0 1 A2}
    }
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

# WIRE PIECES
# A net's wire as a list of pieces, each written back as a path of its own:
#   seg LAYER RULE TYPE X1 Y1 EXT1 X2 Y2 EXT2
#   via LAYER RULE TYPE X Y KIND VIA   (LAYER is the layer the path came from)
#   rect LAYER RULE TYPE X Y X1 Y1 X2 Y2
proc wire_pieces { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  # The decoder's getRect takes references that Tcl cannot pass, so the
  # patch offsets are read from the wire's own stream (opcode 14 and three
  # operands).
  set rects {}
  set length [$wire length]
  for { set i 0 } { $i < $length } { incr i } {
    if { ([$wire getOpcode $i] & 31) == 14 } {
      lappend rects [list [$wire getData $i] [$wire getData [expr { $i + 1 }]] \
        [$wire getData [expr { $i + 2 }]] [$wire getData [expr { $i + 3 }]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set points {}
  set layer ""
  set rule ""
  set type ""
  set at ""
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    switch $op {
      0 {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule ""
        set at ""
      }
      1 - 2 {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule ""
        set at [dict get $points [$decoder getJunctionValue]]
      }
      4 - 5 {
        if { $op == 5 } {
          set point [$decoder getPoint_ext]
        } else {
          set point [concat [$decoder getPoint] {""}]
        }
        if { $at != "" && ([lrange $at 0 1] != [lrange $point 0 1] || [lindex $point 2] != "") } {
          lappend pieces [list seg $layer $rule $type {*}$at {*}$point]
        }
        set at $point
        dict set points [$decoder getJunctionId] $at
      }
      6 - 7 {
        if { $op == 7 } {
          set via [$decoder getTechVia]
          set kind tech
        } else {
          set via [$decoder getVia]
          set kind block
        }
        lappend pieces [list via $layer $rule $type [lindex $at 0] [lindex $at 1] $kind $via]
        set bottom [$via getBottomLayer]
        set layer [expr { [$layer getName] == [$bottom getName] ? [$via getTopLayer] : $bottom }]
        set at [list [lindex $at 0] [lindex $at 1] ""]
        dict set points [$decoder getJunctionId] $at
      }
      8 {
        lappend pieces [list rect $layer $rule $type [lindex $at 0] [lindex $at 1] {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      11 {
        set rule [$decoder getRule]
      }
      9 - 10 {
      }
      default {
        note "ECO FAIL the wire of [plain [$net getName]] holds opcode $op"
        exit 1
      }
    }
  }
  return $pieces
}

proc wire_write { net pieces } {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { $pieces == {} } {
    return
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach piece $pieces {
    lassign $piece what layer rule type
    if { $rule == "" } {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    switch $what {
      seg {
        foreach { x y ext } [lrange $piece 4 end] {
          if { $ext == "" } {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
        }
      }
      via {
        lassign [lrange $piece 4 end] x y kind via
        $encoder addPoint $x $y
        if { $kind == "tech" } {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      rect {
        lassign [lrange $piece 4 end] x y x1 y1 x2 y2
        $encoder addPoint $x $y
        $encoder addRect $x1 $y1 $x2 $y2
      }
    }
  }
  $encoder end
}

# The layers and points at which a piece meets others.
proc piece_ends { piece } {
  lassign $piece what layer
  switch $what {
    seg {
      lassign [lrange $piece 4 end] x1 y1 - x2 y2
      return [list [list [$layer getName] $x1 $y1] [list [$layer getName] $x2 $y2]]
    }
    via {
      lassign [lrange $piece 4 end] x y - via
      return [list [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]]
    }
    rect {
      lassign [lrange $piece 4 end] x y
      return [list [list [$layer getName] $x $y]]
    }
  }
}

proc piece_covers { piece end } {
  lassign $end name x y
  lassign $piece what layer
  switch $what {
    seg {
      if { [$layer getName] != $name } {
        return 0
      }
      lassign [lrange $piece 4 end] x1 y1 - x2 y2
      return [expr { $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2) }]
    }
    via {
      return [expr { $end in [piece_ends $piece] }]
    }
    rect {
      if { [$layer getName] != $name } {
        return 0
      }
      lassign [lrange $piece 4 end] px py x1 y1 x2 y2
      return [expr { $x >= $px + $x1 && $x <= $px + $x2 && $y >= $py + $y1 && $y <= $py + $y2 }]
    }
  }
}

# A point of a master on the die.
proc die_point { inst x y } {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set w [$master getWidth]
  set h [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }]] }
    MX { return [list [expr { [$box xMin] + $x }] [expr { [$box yMin] + $h - $y }]] }
    MY { return [list [expr { [$box xMin] + $w - $x }] [expr { [$box yMin] + $y }]] }
    R180 { return [list [expr { [$box xMin] + $w - $x }] [expr { [$box yMin] + $h - $y }]] }
  }
  note "ECO FAIL [$inst getName] has orientation [$inst getOrient]"
  exit 1
}

proc die_box { inst shape } {
  lassign [die_point $inst [$shape xMin] [$shape yMin]] ax ay
  lassign [die_point $inst [$shape xMax] [$shape yMax]] bx by
  return [list [expr { min($ax, $bx) }] [expr { min($ay, $by) }] [expr { max($ax, $bx) }] [expr { max($ay, $by) }]]
}

# Pin shapes as {layer x1 y1 x2 y2}.
proc pin_boxes { iterms } {
  set boxes {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if { $layer != "NULL" } {
          lappend boxes [list [$layer getName] {*}[die_box $inst $shape]]
        }
      }
    }
  }
  return $boxes
}

proc on_boxes { end boxes } {
  lassign $end name x y
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if { $layer == $name && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
      return 1
    }
  }
  return 0
}

# Drops the pieces that lead only to pins that left the net: first every via
# down onto a pin shape of LEFT, then, until none is left, every piece with
# an end that meets neither another wire piece nor a pin shape of KEPT. A via
# down onto a kept pin always stays.
proc prune_pieces { pieces kept left } {
  set pieces [lmap piece $pieces {
    if { [lindex $piece 0] == "via" && [on_boxes [lindex [piece_ends $piece] 0] $left] } {
      continue
    }
    set piece
  }]
  set dropped 1
  while { $dropped } {
    set dropped 0
    set next {}
    set count [llength $pieces]
    for { set i 0 } { $i < $count } { incr i } {
      set piece [lindex $pieces $i]
      if { [lindex $piece 0] == "via" && [on_boxes [lindex [piece_ends $piece] 0] $kept] } {
        lappend next $piece
        continue
      }
      set loose 0
      foreach end [piece_ends $piece] {
        if { [on_boxes $end $kept] } {
          continue
        }
        set met 0
        for { set j 0 } { $j < $count && !$met } { incr j } {
          set other [lindex $pieces $j]
          if { $j != $i && [lindex $other 0] != "rect" && [piece_covers $other $end] } {
            set met 1
          }
        }
        if { !$met } {
          set loose 1
        }
      }
      if { $loose } {
        set dropped 1
      } else {
        lappend next $piece
      }
    }
    set pieces $next
  }
  return $pieces
}

# BOXES
# Boxes are {x1 y1 x2 y2} in database units.
proc box_minus { boxes cut } {
  lassign $cut cx1 cy1 cx2 cy2
  set out {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1 } {
      lappend out $box
      continue
    }
    if { $cy1 > $y1 } {
      lappend out [list $x1 $y1 $x2 $cy1]
    }
    if { $cy2 < $y2 } {
      lappend out [list $x1 $cy2 $x2 $y2]
    }
    set my1 [expr { max($y1, $cy1) }]
    set my2 [expr { min($y2, $cy2) }]
    if { $cx1 > $x1 } {
      lappend out [list $x1 $my1 $cx1 $my2]
    }
    if { $cx2 < $x2 } {
      lappend out [list $cx2 $my1 $x2 $my2]
    }
  }
  return $out
}

proc grow { box by } {
  lassign $box x1 y1 x2 y2
  return [list [expr { $x1 - $by }] [expr { $y1 - $by }] [expr { $x2 + $by }] [expr { $y2 + $by }]]
}

proc around { x y half_x half_y } {
  return [list [expr { $x - $half_x }] [expr { $y - $half_y }] [expr { $x + $half_x }] [expr { $y + $half_y }]]
}

# Bins of 0.5 um for boxes that are looked up by place.
proc bin_add { name box value } {
  upvar #0 $name bins
  lassign $box x1 y1 x2 y2
  for { set bx [expr { $x1 / 500 }] } { $bx <= $x2 / 500 } { incr bx } {
    for { set by [expr { $y1 / 500 }] } { $by <= $y2 / 500 } { incr by } {
      dict lappend bins "$bx,$by" $value
    }
  }
}

proc bin_find { name box } {
  upvar #0 $name bins
  lassign $box x1 y1 x2 y2
  set found {}
  for { set bx [expr { $x1 / 500 }] } { $bx <= $x2 / 500 } { incr bx } {
    for { set by [expr { $y1 / 500 }] } { $by <= $y2 / 500 } { incr by } {
      if { [dict exists $bins "$bx,$by"] } {
        lappend found {*}[dict get $bins "$bx,$by"]
      }
    }
  }
  return [lsort -unique $found]
}

# VIA12 GEOMETRY
set via12 [[ord::get_db_tech] findVia VIA12]
foreach box [$via12 getBoxes] {
  set layer_name [[$box getTechLayer] getName]
  dict set via12_box $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cut_space [expr { round([[[ord::get_db_tech] findLayer V1] getSpacing]) }]
lassign [dict get $via12_box M1] - - pad_x pad_y
lassign [dict get $via12_box V1] - - cut_half

# A0 VIAS
# ::via_at maps a pin to the points of its M1 vias, ::m1_vias maps every
# such point to its via's name, and ::cuts holds the V1 shapes of the nets
# and of the cells. A pin shape on M2 or V1 (scan flops, XOR2) is reached
# from M2 and has no M1 via.
proc m1_via_pieces { net } {
  set found {}
  foreach piece [wire_pieces $net] {
    if { [lindex $piece 0] == "via" && [[[lindex $piece 7] getBottomLayer] getName] == "M1" } {
      lappend found $piece
    }
  }
  return $found
}

proc a0_vias { } {
  set block [ord::get_db_block]
  set ::via_at {}
  set ::m1_vias {}
  set ::cuts {}
  set ::pin_bins {}
  foreach inst [$block getInsts] {
    foreach shape [concat [[$inst getMaster] getObstructions] [pin_shapes [$inst getMaster]]] {
      set layer [$shape getTechLayer]
      if { $layer != "NULL" && [$layer getName] == "V1" } {
        lappend ::cuts [die_box $inst $shape]
      }
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      foreach box [pin_boxes [list $iterm]] {
        if { [lindex $box 0] == "M1" } {
          bin_add ::pin_bins [lrange $box 1 end] [list $iterm {*}[lrange $box 1 end]]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    foreach piece [m1_via_pieces $net] {
      lassign [lrange $piece 4 7] x y - via
      dict set ::m1_vias "$x $y" [$via getName]
      lappend ::cuts [around $x $y $::cut_half $::cut_half]
      foreach entry [bin_find ::pin_bins [list $x $y $x $y]] {
        lassign $entry iterm x1 y1 x2 y2
        if { [$iterm getNet] == $net && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
          if { ![dict exists $::via_at $iterm] || [list $x $y] ni [dict get $::via_at $iterm] } {
            dict lappend ::via_at $iterm [list $x $y]
          }
        }
      }
    }
  }
}

proc pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  return $shapes
}

# Whether a box lies inside the union of boxes.
proc covered { box boxes } {
  set rest [list $box]
  foreach other $boxes {
    set rest [box_minus $rest $other]
  }
  return [expr { $rest == {} }]
}

# V1 BLOCKAGES
# A pin with A0 vias is blocked on V1 but at those vias: the blockage covers
# its M1 shapes grown by the cut spacing, less a window of one spacing around
# each A0 cut, so that a cut anywhere else on the pin breaks the spacing.
# Every other V1 shape keeps its spacing to the blockages, and so does the
# cell edge, where the supply rails hold their V1 cuts. A pin without an A0
# via (a spare output, or a pin that A0 reaches on M2) stays open, and the
# blockages keep a cut's spacing from its M1 shapes. Blocking those too did
# not route on the slice. With the outputs blocked where the VIA12 pad would
# reach out of them, 17 V1 faults were left after eleven passes (49 after
# six with the pins of OPEN blocked so too), and with the M1 of the M2 pins
# blocked, 59 faults after six. The pins of OPEN stay open in the same way.
proc block_pins { iterms open } {
  set block [ord::get_db_block]
  set v1 [[ord::get_db_tech] findLayer V1]
  set ::cut_bins {}
  set keep [expr { $::cut_half + $::cut_space }]
  foreach cut $::cuts {
    bin_add ::cut_bins [grow $cut $::cut_space] $cut
  }
  foreach iterm $iterms {
    if { [$iterm getNet] == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}
         || ([dict exists $::via_at $iterm] && $iterm ni $open) } {
      continue
    }
    foreach box [pin_boxes [list $iterm]] {
      if { [lindex $box 0] == "M1" } {
        set reach [grow [lrange $box 1 end] $::cut_half]
        bin_add ::cut_bins [grow $reach $::cut_space] $reach
      }
    }
  }
  set made {}
  foreach iterm $iterms {
    if { [$iterm getNet] == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set windows {}
    if { $iterm in $open } {
      continue
    } elseif { [dict exists $::via_at $iterm] } {
      foreach point [dict get $::via_at $iterm] {
        lappend windows [around {*}$point $keep $keep]
      }
    } else {
      continue
    }
    set cell [[$iterm getInst] getBBox]
    set low [expr { [$cell yMin] + $keep }]
    set high [expr { [$cell yMax] - $keep }]
    set rects {}
    foreach box [pin_boxes [list $iterm]] {
      if { [lindex $box 0] != "M1" } {
        continue
      }
      lassign [grow [lrange $box 1 end] $::cut_space] x1 y1 x2 y2
      set y1 [expr { max($y1, $low) }]
      set y2 [expr { min($y2, $high) }]
      if { $y2 > $y1 } {
        lappend rects [list $x1 $y1 $x2 $y2]
      }
    }
    foreach window $windows {
      set rects [box_minus $rects $window]
    }
    set near {}
    foreach rect $rects {
      lappend near {*}[bin_find ::cut_bins $rect]
    }
    foreach cut [lsort -unique $near] {
      set rects [box_minus $rects [grow $cut $::cut_space]]
    }
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if { $x2 > $x1 && $y2 > $y1 } {
        lappend made [odb::dbObstruction_create $block $v1 $x1 $y1 $x2 $y2]
      }
    }
  }
  return $made
}

# Groups of the net's pins that its wire joins, as lists of pin names.
proc find_root { name i } {
  upvar 1 $name parent
  while { $parent($i) != $i } {
    set i $parent($i)
  }
  return $i
}

proc pin_groups { net } {
  set pieces [wire_pieces $net]
  set pins [signal_iterms $net]
  set boxes [lmap iterm $pins { pin_boxes [list $iterm] }]
  set names [lmap iterm $pins { string cat [plain [[$iterm getInst] getName]] / [[$iterm getMTerm] getName] }]
  # Ports count as pins (st_spare of the project).
  foreach bterm [$net getBTerms] {
    set port {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend port [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins $bterm
    lappend boxes $port
    lappend names "port [plain [$bterm getName]]"
  }
  set base [llength $pins]
  for { set i 0 } { $i < $base + [llength $pieces] } { incr i } {
    set parent($i) $i
  }
  for { set p 0 } { $p < [llength $pieces] } { incr p } {
    set node [expr { $base + $p }]
    foreach end [piece_ends [lindex $pieces $p]] {
      for { set i 0 } { $i < $base } { incr i } {
        if { [on_boxes $end [lindex $boxes $i]] } {
          set parent([find_root parent $node]) [find_root parent $i]
        }
      }
      for { set q 0 } { $q < [llength $pieces] } { incr q } {
        if { $q != $p && [piece_covers [lindex $pieces $q] $end] } {
          set parent([find_root parent $node]) [find_root parent [expr { $base + $q }]]
        }
      }
    }
  }
  set groups {}
  for { set i 0 } { $i < $base } { incr i } {
    dict lappend groups [find_root parent $i] [lindex $names $i]
  }
  return [dict values $groups]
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

# A0 ROUTE
# The top's final hook extracts parasitics before its final database is
# written (final_eco.tcl), and the extraction re-encodes every wire and drops
# the router's patches: A0's final top lacks 30,484 of them, on M2 to M7. On
# those wires the router found faults at nearly every pin (375,834 at 30% of
# its first pass). The same hook swaps cells of paths near setup to their
# SLVT twins after the route, and a swapped cell keeps the access pattern
# index of its old master, which the new one lacks, so the router stopped on
# an assertion in its guide processing (wire7323). With ECO_ROUTE_ODB, the
# database of A0's route and fill, every net takes its routed wires back,
# whose vias must equal the final ones, and each swapped cell is routed as
# its old master and takes its final master again afterwards. The twins
# share one LEF. The extraction also joined ends of the route with wires of
# its own (on 361 nets of the top, one piece on M1), and the final M1 pieces
# stay, so that M1 is left as A0 has it.
proc wire_vias { pieces } {
  set vias {}
  foreach piece $pieces {
    if { [lindex $piece 0] == "via" } {
      lappend vias "[lindex $piece 4] [lindex $piece 5] [[lindex $piece 7] getName]"
    }
  }
  return [lsort $vias]
}

proc local_piece { piece } {
  set tech [ord::get_db_tech]
  lassign $piece what layer rule type
  set layer [$tech findLayer [$layer getName]]
  if { $rule != "" } {
    set name [[$rule getNonDefaultRule] getName]
    set ndr [[ord::get_db_block] findNonDefaultRule $name]
    if { $ndr == "NULL" } {
      set ndr [$tech findNonDefaultRule $name]
    }
    set rule [$ndr getLayerRule $layer]
  }
  set piece [lreplace $piece 1 2 $layer $rule]
  if { $what == "via" } {
    set via [lindex $piece 7]
    if { [lindex $piece 6] == "tech" } {
      set via [$tech findVia [$via getName]]
    } else {
      set via [[ord::get_db_block] findVia [$via getName]]
    }
    set piece [lreplace $piece 7 7 $via]
  }
  return $piece
}

set swapped {}
if { [info exists ::env(ECO_ROUTE_ODB)] && $::env(ECO_ROUTE_ODB) != "" } {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $::env(ECO_ROUTE_ODB)
  set routed_block [[$routed_db getChip] getBlock]
  set restored 0
  set patches 0
  set m1_kept {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set before [$routed_block findNet [$net getName]]
    if { $before == "NULL" || [$before getWire] == "NULL" } {
      continue
    }
    set pieces [wire_pieces $before]
    set final [wire_pieces $net]
    if { [wire_vias $pieces] != [wire_vias $final] } {
      note "ECO FAIL the routed vias of [plain [$net getName]] differ from its final ones"
      exit 1
    }
    set pieces [lmap piece $pieces { local_piece $piece }]
    incr patches [llength [lsearch -all -index 0 $pieces rect]]
    foreach piece $final {
      if { [lindex $piece 0] != "via" && [[lindex $piece 1] getName] == "M1" && $piece ni $pieces } {
        lappend pieces $piece
        lappend m1_kept "[plain [$net getName]] [lrange $piece 4 end]"
      }
    }
    wire_write $net $pieces
    incr restored
  }
  foreach inst [$block getInsts] {
    set before [$routed_block findInst [$inst getName]]
    if { $before != "NULL" && [[$before getMaster] getName] != [[$inst getMaster] getName] } {
      lappend swapped [list $inst [$inst getMaster] [[ord::get_db] findMaster [[$before getMaster] getName]]]
    }
  }
  odb::dbDatabase_destroy $routed_db
  foreach entry $swapped {
    lassign $entry inst final routed
    # A dont_touch cell (the top's st_spare_receiver, swapped for slew in
    # A0's final stage) is released for the swap and held again.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set taken [expr { $routed != "NULL" && [$inst swapMaster $routed] }]
    $inst setDoNotTouch $kept
    if { !$taken } {
      note "ECO FAIL [$inst getName] does not take its routed master back"
      exit 1
    }
  }
  note "A0 ROUTE: $restored nets take the wires of $::env(ECO_ROUTE_ODB), with $patches patches"
  note "A0 ROUTE: [llength $m1_kept] M1 pieces of the final wires that the route has not kept as they are ([join $m1_kept {; }])"
  note "A0 ROUTE: [llength $swapped] cells routed as their A0 route left them ([join [lmap entry $swapped { [lindex $entry 0] getName }] {, }])"
  note ""
}

# A0 VIAS ON PINS
a0_vias
note "A0: [dict size $::m1_vias] M1 vias, [dict size $::via_at] pins with one or more"
note ""

# EDITS
# Global routing keeps its state from here, so that only the nets whose
# wires are destroyed below get new guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Nets and cells that A0 holds dont_touch (the kept nets, the spare cells and
# their tie nets) are released for the edit and held again afterwards.
set touched {}
set ::held_nets {}
set ::a0_pins {}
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
    dict set ::a0_pins $net [signal_iterms $net]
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
# A net that keeps some of its A0 pins keeps the wires that join them, less
# the branches to the pins that left it, and a net of reroute_pins loses all
# its wires. On their own the kept wires do not hold A0's vias: the route
# tore up those of the tie net and moved 25 of the 52 vias on the pins that
# stayed on it. The V1 blockages below hold them.
proc find_pin { pin_name } {
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
  set iterm [expr { $inst == "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]] }]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    note "ECO FAIL no pin $pin_name on a net"
    exit 1
  }
  return $iterm
}

set rerouted {}
foreach pin_name $reroute_pins {
  set net [[find_pin $pin_name] getNet]
  touch $net
  lappend rerouted $net
}
set open_iterms {}
foreach pin_name $open_pins {
  if { [llength $pin_name] == 3 } {
    lassign $pin_name function index pin
    set pin_name "[[lindex [dict get $::a1_chosen $function] $index] getName]/$pin"
  }
  lappend open_iterms [find_pin $pin_name]
}

# A pin that moves to another net takes its A0 via along, so that the router
# finds it there and the via stays where A0 has it.
set wire_text {}
set pruned {}
set taken {}
foreach net $touched {
  if { [$net getWire] == "NULL" } {
    continue
  }
  if { $net in $rerouted } {
    odb::dbWire_destroy [$net getWire]
    lappend wire_text "  [plain [$net getName]]: all wires removed"
    continue
  }
  set now [signal_iterms $net]
  set gone {}
  foreach iterm [dict get $::a0_pins $net] {
    if { $iterm ni $now } {
      lappend gone $iterm
    }
  }
  set pieces [wire_pieces $net]
  foreach iterm $gone {
    set boxes [pin_boxes [list $iterm]]
    foreach piece $pieces {
      if { [lindex $piece 0] == "via" && [on_boxes [lindex [piece_ends $piece] 0] $boxes] } {
        dict lappend taken [$iterm getNet] $piece
      }
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    # A port's wire stays whole but for the vias onto the pins that left, so
    # that the new driver joins it below the port (st_spare of the project).
    set boxes [pin_boxes $gone]
    set kept [lmap piece $pieces {
      if { [lindex $piece 0] == "via" && [on_boxes [lindex [piece_ends $piece] 0] $boxes] } {
        continue
      }
      set piece
    }]
  } else {
    set kept [prune_pieces $pieces [pin_boxes $now] [pin_boxes $gone]]
  }
  dict set pruned $net $kept
  lappend wire_text "  [plain [$net getName]]: [llength $kept] of [llength $pieces] wire pieces kept, [llength $gone] pins gone"
}
foreach net $touched {
  if { ![dict exists $pruned $net] && ![dict exists $taken $net] } {
    continue
  }
  set pieces [expr { [dict exists $pruned $net] ? [dict get $pruned $net] : {} }]
  if { [dict exists $taken $net] } {
    lappend pieces {*}[dict get $taken $net]
    lappend wire_text "  [plain [$net getName]]: [llength [dict get $taken $net]] A0 vias of its new pins"
  }
  wire_write $net $pieces
}
note ""
note "NETS ROUTED AGAIN: [llength $touched]"
foreach net $touched {
  note "  [plain [$net getName]]"
}
note ""
note "A0 WIRES"
foreach line $wire_text {
  note $line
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

# ROUTER SCOPE
# The router makes a worker on every gcell of its grid in each pass, and on
# the whole project the first pass passed 24 GB a fifth of the way in. For
# the route, the die and its gcell grid are cut to the window of the nets
# routed again (the cells of all their pins, 10 um around). The die is cut
# as well because the router stretches the last gcell of each axis to the
# die's edge: with the grid alone cut, one worker took 10 GB in seconds.
# The guides of the nets routed again are cut to the window, and other nets
# lose theirs: a guide cut from its net's pins stops the router (DRT-0218),
# and the router then leaves the other nets' wires as they are. The die and the grid are put back after the route, and
# nothing outside the window can change.
set reach [expr { 10 * [$block getDbUnitsPerMicron] }]
set touched_boxes {}
foreach net $touched {
  foreach iterm [lsort -unique [concat [signal_iterms $net] [dict get $::a0_pins $net]]] {
    set box [[$iterm getInst] getBBox]
    lappend touched_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign [grow [list [tcl::mathfunc::min {*}[lmap box $touched_boxes { lindex $box 0 }]] \
  [tcl::mathfunc::min {*}[lmap box $touched_boxes { lindex $box 1 }]] \
  [tcl::mathfunc::max {*}[lmap box $touched_boxes { lindex $box 2 }]] \
  [tcl::mathfunc::max {*}[lmap box $touched_boxes { lindex $box 3 }]]] $reach] wx1 wy1 wx2 wy2

set grid [$block getGCellGrid]
if { [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1 } {
  note "ECO FAIL the gcell grid of $level has more than one pattern an axis"
  exit 1
}
set grid_x [$grid getGridPatternX 0]
set grid_y [$grid getGridPatternY 0]
proc window_span { low high pattern } {
  lassign $pattern origin count step
  set first [expr { max(0, ($low - $origin) / $step) }]
  set last [expr { min($count, ($high - $origin + $step - 1) / $step) }]
  return [list [expr { $origin + $first * $step }] [expr { $last - $first }] $step]
}
set window_x [window_span $wx1 $wx2 $grid_x]
set window_y [window_span $wy1 $wy2 $grid_y]
lassign $window_x x0 nx step_x
lassign $window_y y0 ny step_y
set window [list $x0 $y0 [expr { $x0 + $nx * $step_x }] [expr { $y0 + $ny * $step_y }]]

# V1 BLOCKAGES
# Every blockage costs the router about 15 kB, and blockages on all 147,000
# pins of the slice took it past 26 GB. Inside the window, the pins of the
# cells within 10 um of a pin of a net routed again are blocked. The other
# clock pins are not: with them blocked, the route changed the wire of
# clknet_0_clk on the slice.
set near_bins {}
foreach box $touched_boxes {
  bin_add near_bins [grow $box $reach] $box
}
proc box_gap { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { max(0, max($bx1 - $ax2, $ax1 - $bx2), max($by1 - $ay2, $ay1 - $by2)) }]
}
set iterms {}
set cells 0
lassign $window wx1 wy1 wx2 wy2
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $box x1 y1 x2 y2
  if { $x2 <= $wx1 || $x1 >= $wx2 || $y2 <= $wy1 || $y1 >= $wy2 } {
    continue
  }
  set near 0
  foreach other [bin_find near_bins $box] {
    if { [box_gap $box $other] <= $reach } {
      set near 1
      break
    }
  }
  if { $near } {
    lappend iterms {*}[$inst getITerms]
    incr cells
  }
}
set blockages [block_pins $iterms $open_iterms]
note "V1 BLOCKAGES: [llength $blockages] on [llength $iterms] pins of $cells cells near the nets routed again, taken out after routing"

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
$block setDieArea [odb::new_Rect {*}$window]
$grid resetGrid
$grid addGridPatternX {*}$window_x
$grid addGridPatternY {*}$window_y

set clipped 0
set dropped 0
lassign $window wx1 wy1 wx2 wy2
set cleared 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { $net ni $touched } {
    if { [llength [$net getGuides]] > 0 } {
      $net clearGuides
      incr cleared
    }
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x1 [expr { max([$box xMin], $wx1) }]
    set y1 [expr { max([$box yMin], $wy1) }]
    set x2 [expr { min([$box xMax], $wx2) }]
    set y2 [expr { min([$box yMax], $wy2) }]
    if { $x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax] } {
      continue
    }
    set layer [$guide getLayer]
    set via_layer [$guide getViaLayer]
    set congested [$guide isCongested]
    odb::dbGuide_destroy $guide
    if { $x2 > $x1 && $y2 > $y1 } {
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
      incr clipped
    } else {
      incr dropped
    }
  }
}
note [format "ROUTER WINDOW: (%.2f, %.2f) to (%.2f, %.2f), %d by %d gcells of %d by %d; %d guides of the nets routed again cut to it and %d dropped, guides of %d other nets removed" \
  [microns $x0] [microns $y0] [microns [expr { $x0 + $nx * $step_x }]] [microns [expr { $y0 + $ny * $step_y }]] \
  $nx $ny [lindex $grid_x 1] [lindex $grid_y 1] $clipped $dropped $cleared]

# CLOCK WIRES
# A fault that the route leaves between a supply rail and a clock net that
# it was not to route passes only if that clock wire is exactly A0's, so
# the wires of those nets are recorded here.
proc wire_stream { net } {
  set shapes {}
  foreach piece [wire_pieces $net] {
    set layer [[lindex $piece 1] getName]
    switch [lindex $piece 0] {
      seg {
        lassign [lrange $piece 4 end] x1 y1 e1 x2 y2 e2
        if { $x2 < $x1 || ($x2 == $x1 && $y2 < $y1) } {
          lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
        }
        lappend shapes [list seg $layer $x1 $y1 $e1 $x2 $y2 $e2]
      }
      via {
        lappend shapes [list via {*}[lrange $piece 4 5] [[lindex $piece 7] getName]]
      }
      rect {
        lappend shapes [list rect $layer {*}[lrange $piece 4 end]]
      }
    }
  }
  return [lsort $shapes]
}
set clock_wires {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] == "CLOCK" && $net ni $touched } {
    dict set clock_wires [plain [$net getName]] [list $net [wire_stream $net]]
  }
}

# HELD ROUTE
# The wires of the nets routed again in a held route's database replace
# theirs in this one.
proc held_splice { routed touched } {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $routed
  set routed_block [[$routed_db getChip] getBlock]
  foreach net $touched {
    set other [$routed_block findNet [$net getName]]
    set pieces {}
    foreach piece [wire_pieces $other] {
      set piece [local_piece $piece]
      if { [lindex $piece 0] == "via" && [lindex $piece 7] == "NULL" } {
        note "ECO FAIL the route of [plain [$net getName]] uses a via that A0's database does not hold"
        exit 1
      }
      lappend pieces $piece
    }
    wire_write $net $pieces
  }
  odb::dbDatabase_destroy $routed_db
}

# The router's checker on this database, in which the held nets are regular,
# inside the window: the faults with a net routed again among two or more
# sources, each as {type layer x1 y1 x2 y2 sources} in microns. A fault of
# one source alone is left out, since the bare checker also marks the edges
# of its tiles (sign-off's routing check leaves those out too); on A0's top
# of commit 96425c1 every marker of the window was of one source or between
# two A0 nets.
proc held_faults { stem window touched_names } {
  set check_db $stem.check.odb
  set check_report $stem.check.rpt
  file delete -force $check_report
  write_db $check_db
  set openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
  if { [catch {
    exec env CHECK_DB=$check_db CHECK_BOX=$window CHECK_REPORT=$check_report CHECK_THREADS=$::env(NUM_CORES) \
      $openroad -no_init -no_splash -exit [file join $::eco_scripts eco_held_check.tcl] \
      > $stem.check.log 2>@1
  } message] } {
    note "ECO FAIL the held route's rule check stopped: $message; see $stem.check.log"
    exit 1
  }
  file delete -force $check_db
  set handle [open $stem.check.log r]
  set log [read $handle]
  close $handle
  if { ![string match "*HELD CHECK: done*" $log] } {
    note "ECO FAIL the held route's rule check did not finish; see $stem.check.log"
    exit 1
  }
  set handle [open $check_report r]
  set text [read $handle]
  close $handle
  set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
  if { [llength $markers] / 8 != [regexp -all {violation type:} $text] } {
    note "ECO FAIL $check_report holds markers that are not understood"
    exit 1
  }
  set faults {}
  foreach {- type sources x1 y1 x2 y2 layer} $markers {
    set names [lmap name [regexp -all -inline {net:\S+} $sources] { string range $name 4 end }]
    if { [llength [regexp -all -inline {\S+:} $sources]] < 2 } {
      continue
    }
    set ours 0
    foreach name $names {
      if { $name in $touched_names } {
        set ours 1
      }
    }
    if { $ours } {
      lappend faults [list [string map {" " _} $type] $layer $x1 $y1 $x2 $y2 $sources]
    }
  }
  return $faults
}

# DETAILED ROUTE
# One detailed route a session. A detailed_route that stops (DRT-1231)
# leaves its violation markers in the router, and the next one in the same
# session reports them again unchanged, though the wires there are clean.
# The access points that A0's route stored in the database serve again, in
# place of five minutes of pin access.
set drt_log [file rootname $::env(ECO_REPORT)].drt.log
set drc_report [file rootname $::env(ECO_REPORT)].drc.rpt
file delete -force $drc_report $drt_log
set start [clock seconds]
if { $held_route } {
  # At the top the router also tore up and moved wires of nets that it was
  # not asked to route (A0's clock trunks beside the st_spare route) and
  # did not converge. There the route runs in a session of its own
  # (eco_route.py) in which every other net with a wire in the window is
  # special, with its shapes as special wires, and only the wires of the
  # nets routed again come back from it. The router keeps no corner or
  # end-of-line spacing to special wires (three Corner_Spacing faults on M2
  # and M3 of the slice in sign-off's rule check), so the partitions route in
  # this session. At the top, after each route the router's checker runs on
  # the result with the held nets regular again (eco_held_check.tcl), and
  # each fault between a net routed again and another net becomes an
  # obstruction on its layer, grown by the layer's minimum spacing, for the
  # next route: five corner-spacing and five M4 faults of this kind stood in
  # sign-off's rule check of the top's A1 on the top built at commit
  # 96425c1. A route that is not clean with its keep-outs leaves the round
  # before it standing, and the keep-outs near its markers are dropped for
  # good.
  set route_in [file rootname $::env(ECO_REPORT)].route_in.odb
  set route_nets [file rootname $::env(ECO_REPORT)].route_nets.txt
  set keepout_file [file rootname $::env(ECO_REPORT)].keepouts.txt
  write_db $route_in
  set handle [open $route_nets w]
  foreach net $touched {
    puts $handle [$net getName]
  }
  close $handle
  set openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
  set touched_names [lmap net $touched { $net getName }]
  set keepouts {}
  set barred {}
  set chosen 0
  set rounds 4
  for { set round 1 } { $round <= $rounds } { incr round } {
    set stem [file rootname $::env(ECO_REPORT)].round$round
    file delete -force $stem.route_out.odb $stem.drt.log $stem.drc.rpt
    set handle [open $keepout_file w]
    foreach keepout $keepouts {
      puts $handle $keepout
    }
    close $handle
    set failed [catch {
      exec env ROUTE_IN=$route_in ROUTE_OUT=$stem.route_out.odb ROUTE_NETS=$route_nets \
        ROUTE_THREADS=$::env(NUM_CORES) ROUTE_LOG=$stem.drt.log ROUTE_DRC=$stem.drc.rpt \
        ROUTE_KEEPOUTS=$keepout_file \
        $openroad -python -no_init -exit [file join [file dirname [info script]] eco_route.py] >@ stdout 2>@ stderr
    } message]
    if { !$failed && ![file exists $stem.route_out.odb] } {
      set failed 1
      set message "no $stem.route_out.odb"
    }
    set round_counts {}
    if { [file exists $stem.drt.log] } {
      set handle [open $stem.drt.log r]
      foreach {- count} [regexp -all -inline {Number of violations = ([0-9]+)} [read $handle]] {
        lappend round_counts $count
      }
      close $handle
    }
    if { $round > 1 && ($failed || [lindex $round_counts end] != 0) } {
      # The wires of the round before stay spliced in, as they are. A
      # keep-out within 1 um of one of this route's markers left the router
      # no clean way, so it is dropped for the next round.
      set failed_why [expr { $failed ? $message : "router violations [lindex $round_counts end]" }]
      set failed 0
      set markers {}
      if { [file exists $stem.drc.rpt] } {
        set handle [open $stem.drc.rpt r]
        set markers [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $handle]]
        close $handle
      }
      set reach [$block getDbUnitsPerMicron]
      set dropped {}
      foreach keepout $keepouts {
        lassign $keepout - kx1 ky1 kx2 ky2
        foreach {- mx1 my1 mx2 my2} $markers {
          set gap_x [expr { max(0, max(round($mx1 * $reach) - $kx2, $kx1 - round($mx2 * $reach))) }]
          set gap_y [expr { max(0, max(round($my1 * $reach) - $ky2, $ky1 - round($my2 * $reach))) }]
          if { $gap_x <= $reach && $gap_y <= $reach } {
            lappend dropped $keepout
            break
          }
        }
      }
      note [format "HELD ROUTE: round %d with %d keep-outs is not clean (%s); %d keep-outs lie within 1 um of its markers" \
        $round [llength $keepouts] $failed_why [llength $dropped]]
      foreach keepout $dropped {
        note "  dropped: $keepout"
      }
      if { $dropped == {} || $round == $rounds } {
        note "HELD ROUTE: round $chosen stands"
        break
      }
      set kept_keepouts {}
      foreach keepout $keepouts {
        if { $keepout ni $dropped } {
          lappend kept_keepouts $keepout
        }
      }
      set keepouts $kept_keepouts
      lappend barred {*}$dropped
      continue
    }
    set chosen $round
    if { $failed } {
      break
    }
    held_splice $stem.route_out.odb $touched
    if { [lindex $round_counts end] != 0 } {
      break
    }
    set faults [held_faults $stem $window $touched_names]
    note "HELD ROUTE: round $round with [llength $keepouts] keep-outs, [llength $faults] faults between the nets routed again and other nets"
    foreach fault $faults {
      note "  [join $fault { }]"
    }
    if { $faults == {} || $round == $rounds } {
      break
    }
    set keepouts_before $keepouts
    foreach fault $faults {
      lassign $fault type layer_name x1 y1 x2 y2
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set grow [expr { $layer == "NULL" ? 0 : [$layer getSpacing] }]
      if { $grow <= 0 } {
        set grow [expr { int(0.02 * [$block getDbUnitsPerMicron]) }]
      }
      set dbu [$block getDbUnitsPerMicron]
      set keepout [format "%s %d %d %d %d" $layer_name \
        [expr { round($x1 * $dbu) - $grow }] [expr { round($y1 * $dbu) - $grow }] \
        [expr { round($x2 * $dbu) + $grow }] [expr { round($y2 * $dbu) + $grow }]]
      if { $keepout ni $barred } {
        lappend keepouts $keepout
      }
    }
    set keepouts [lsort -unique $keepouts]
    if { $keepouts eq $keepouts_before } {
      note "HELD ROUTE: no new keep-out for these faults, round $chosen stands"
      break
    }
  }
  set stem [file rootname $::env(ECO_REPORT)].round$chosen
  foreach {from to} [list $stem.drt.log $drt_log $stem.drc.rpt $drc_report] {
    if { [file exists $from] } {
      file copy -force $from $to
    }
  }
  file delete -force $route_in
  for { set each 1 } { $each <= $rounds } { incr each } {
    file delete -force [file rootname $::env(ECO_REPORT)].round$each.route_out.odb
  }
} else {
  set_thread_count $::env(NUM_CORES)
  utl::teeFileBegin $drt_log
  set failed [catch {
    detailed_route -no_pin_access -droute_end_iter 20 -or_seed 42 -verbose 1 -output_drc $drc_report \
      -drc_report_iter_step 4
  } message]
  utl::teeFileEnd
}
set text ""
if { [file exists $drt_log] } {
  set handle [open $drt_log r]
  set text [read $handle]
  close $handle
}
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
if { [lindex $counts end] == 0 } {
  note "ROUTING: clean after [llength $counts] iterations"
} else {
  set handle [open $drc_report r]
  set faults [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} [read $handle]]
  close $handle
  set kept {}
  foreach {- type sources place} $faults {
    set reason ""
    set names [regexp -all -inline {net:\S+} $sources]
    if { [llength $names] != [llength [regexp -all -inline {\S+:} $sources]] } {
      set reason "a source that is not a net"
    }
    foreach name $names {
      set name [string range $name 4 end]
      set net [[ord::get_db_block] findNet $name]
      if { $net != "NULL" && [$net isSpecial] } {
        continue
      }
      if { ![dict exists $clock_wires $name] } {
        set reason "$name is not a clock net left to A0"
      } elseif { [wire_stream [lindex [dict get $clock_wires $name] 0]] ne [lindex [dict get $clock_wires $name] 1] } {
        set reason "the route changed the wire of $name"
      }
    }
    if { $reason != "" } {
      note "ECO FAIL routing fault $type ($sources) at $place: $reason; see $drc_report"
      exit 1
    }
    lappend kept "$type ($sources) at $place"
  }
  if { [llength $kept] != [lindex $counts end] } {
    note "ECO FAIL $drc_report lists [llength $kept] faults, the router [lindex $counts end]"
    exit 1
  }
  note "ROUTING: A0 faults only, [llength $kept] between supply rails and clock wires that the route did not change:"
  foreach line $kept {
    note "  $line"
  }
}

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
$block setDieArea [odb::new_Rect {*}$die_box]
$grid resetGrid
$grid addGridPatternX {*}$grid_x
$grid addGridPatternY {*}$grid_y
foreach entry $swapped {
  lassign $entry inst final
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $final
  $inst setDoNotTouch $kept
}

# M1 AGAINST A0
# Every VIA12 has an M1 pad, so a via that is new or gone changes M1 as the
# sign-off's [frozen] check counts it, by name and place. The mask changes
# only where the pad reaches out of the pin's own M1.
set pin_at {}
dict for {iterm points} $::via_at {
  foreach point $points {
    dict set pin_at [join $point] $iterm
  }
}
proc pad_text { iterm x y } {
  set boxes {}
  foreach box [pin_boxes [list $iterm]] {
    if { [lindex $box 0] == "M1" } {
      lappend boxes [lrange $box 1 end]
    }
  }
  set pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  if { [covered [around $x $y $::pad_x $::pad_y] $boxes] } {
    return "$pin, pad inside the pin"
  }
  return "$pin, pad reaches out of the pin"
}
set now {}
set new_vias {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set pins {}
  foreach piece [m1_via_pieces $net] {
    lassign [lrange $piece 4 7] x y - via
    dict set now "$x $y" [$via getName]
    if { [dict exists $::m1_vias "$x $y"] && [dict get $::m1_vias "$x $y"] == [$via getName] } {
      continue
    }
    if { $pins == {} } {
      set pins [signal_iterms $net]
    }
    set text "no pin"
    foreach iterm $pins {
      if { [on_boxes [list M1 $x $y] [pin_boxes [list $iterm]]] } {
        set text [pad_text $iterm $x $y]
      }
    }
    lappend new_vias "[plain [$net getName]] [$via getName] at [microns $x] [microns $y] ($text)"
  }
}
set gone_vias {}
dict for {point name} $::m1_vias {
  if { ![dict exists $now $point] || [dict get $now $point] != $name } {
    lassign $point x y
    set text [expr { [dict exists $pin_at $point] ? [pad_text [dict get $pin_at $point] $x $y] : "no pin" }]
    lappend gone_vias "$name at [microns $x] [microns $y] ($text)"
  }
}
note ""
if { $new_vias == {} && $gone_vias == {} } {
  note "M1: unchanged, [dict size $now] M1 vias as in A0"
} else {
  note "M1: changed, [llength $new_vias] M1 vias new and [llength $gone_vias] gone"
  foreach line $new_vias {
    note "  new $line"
  }
  foreach line $gone_vias {
    note "  gone $line"
  }
}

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
  set groups [pin_groups $net]
  if { [llength $groups] > 1 } {
    lappend open_nets "[plain [$net getName]] ([llength $groups] parts: [join [lmap group $groups { lindex $group 0 }] {, }])"
  }
}
if { $open_nets != {} } {
  note "ECO FAIL open nets after routing: [join $open_nets {; }]"
  exit 1
}
note "CONNECTIVITY: every pin of the [llength $touched] nets routed again is joined by its wires"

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
