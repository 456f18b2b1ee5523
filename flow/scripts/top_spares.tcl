set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The top's cells lie in the channels, the fences and the top region, so a
# regular grid puts most of its groups on the partitions. Groups are chosen
# greedily instead, among free spots between the cells, until every free
# spot of the core is within SPARE_REACH of one.
set bin [expr { 4.0 * $dbu }]
set reach [expr { $::env(SPARE_REACH) * $dbu }]

# BLOCKED AREAS
# Partitions and memories with their halo, and the fences of other units.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    set halo [expr { $::env(TOP_HALO) * $dbu }]
    lappend macros [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
set blocked $macros
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc ::spare_inside { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" } {
    set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  }
}

# BINS TO COVER
# Every free bin of the core, not only those that hold cells now. The repair
# after the tree and after global routing adds about 40% to the top's cells,
# mostly buffers on long nets in channels and in the top region where global
# placement left no cell (layout of commit 1ce36d9: 371 cells farther than
# 25 um from a group, and the spares 1.76% of the final cell area).
set core [$block getCoreArea]
set wanted {}
for { set column [expr { int([$core xMin] / $bin) + 1 }] } { ($column + 1) * $bin < [$core xMax] } { incr column } {
  for { set row [expr { int([$core yMin] / $bin) + 1 }] } { ($row + 1) * $bin < [$core yMax] } { incr row } {
    if { ![spare_inside [expr { ($column + 0.5) * $bin }] [expr { ($row + 0.5) * $bin }] $macros] } {
      dict set wanted "$column $row" 1
    }
  }
}

# CANDIDATES
# A candidate is a free bin of the core outside the fences. It covers every
# bin to cover whose centre lies within the reach.
set span [expr { int(ceil($reach / $bin)) }]
set candidates {}
for { set column [expr { int([$core xMin] / $bin) + 1 }] } { ($column + 1) * $bin < [$core xMax] } { incr column } {
  for { set row [expr { int([$core yMin] / $bin) + 1 }] } { ($row + 1) * $bin < [$core yMax] } { incr row } {
    set x [expr { ($column + 0.5) * $bin }]
    set y [expr { ($row + 0.5) * $bin }]
    if { [spare_inside $x $y $blocked] } {
      continue
    }
    set covers {}
    for { set i -$span } { $i <= $span } { incr i } {
      for { set j -$span } { $j <= $span } { incr j } {
        set key "[expr { $column + $i }] [expr { $row + $j }]"
        if { [dict exists $wanted $key] && hypot($i * $bin, $j * $bin) <= $reach } {
          lappend covers $key
        }
      }
    }
    if { [llength $covers] > 0 } {
      lappend candidates [list $x $y $covers]
    }
  }
}

# GREEDY COVER
# Gains only fall, so a candidate whose last gain is below the best so far
# is skipped without counting again.
set uncovered $wanted
set gains {}
foreach candidate $candidates {
  lappend gains [llength [lindex $candidate 2]]
}
set sites {}
while { [dict size $uncovered] > 0 } {
  set best -1
  set best_gain 0
  for { set k 0 } { $k < [llength $candidates] } { incr k } {
    if { [lindex $gains $k] <= $best_gain } {
      continue
    }
    set gain 0
    foreach key [lindex $candidates $k 2] {
      if { [dict exists $uncovered $key] } {
        incr gain
      }
    }
    lset gains $k $gain
    if { $gain > $best_gain } {
      set best $k
      set best_gain $gain
    }
  }
  if { $best < 0 } {
    utl::error FLW 930 "[dict size $uncovered] bins of cells, first at [lindex [dict keys $uncovered] 0], have no free spot within reach"
  }
  foreach key [lindex $candidates $best 2] {
    dict unset uncovered $key
  }
  lappend sites [list [expr { int([lindex $candidates $best 0]) }] [expr { int([lindex $candidates $best 1]) }]]
}

# GROUP CONTENTS
# A unit is one scan flop, NAND2, NOR2, XOR2, AOI22, AO22 (a mux with an
# inverter on its select) and two inverters. Every group has one unit, and
# the first groups a second one until the spares reach SPARE_SHARE of the
# cell area.
set unit {SDFHx1 NAND2x1 NOR2x1 XOR2x1 AOI22x1 AO22x1 INVx1 INVx1}
set unit_area 0.0
foreach cell $unit {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  set unit_area [expr { $unit_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
}
set extra [expr { max(0, int(round($::env(SPARE_SHARE) / 100.0 * $cell_area / $unit_area)) - [llength $sites]) }]

source [file join [file dirname [info script]] spare_group.tcl]

set group 0
set spare_area 0.0
foreach site $sites {
  set units [expr { $group < $extra ? 2 : 1 }]
  set spare_area [expr { $spare_area + [spare_group $group {*}$site $unit $units] }]
  incr group
}

# STATUS READ GROUP
# Revision A1 reads a saturation flag in STATUS bit 4 through a two-flop
# synchronizer on hclk and one read-mux term, all from spares. The groups
# above keep out of the fences, which left the nearest two hclk spare flops
# 36.8 um apart (A1 spare map of ire_top). One more group therefore goes into
# the AHB fence at the STATUS read mux, the centre of the gates that drive
# hrdata_q[0] to hrdata_q[4], with its flops on hclk.
set status_drivers {}
foreach inst [$block getInsts] {
  if { ![regexp {^u_ahb/hrdata_q\[([0-4])\]} [string map {\\ ""} [$inst getName]] - bit] } {
    continue
  }
  set data [$inst findITerm D]
  if { $data == "NULL" || [$data getNet] == "NULL" } {
    continue
  }
  foreach iterm [[$data getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set status_drivers $bit [$iterm getInst]
    }
  }
}
if { [dict size $status_drivers] != 5 } {
  utl::error FLW 931 "found the D-pin drivers of [dict size $status_drivers] of the five flops u_ahb/hrdata_q\[0\] to \[4\]"
}
set ahb_fence [$block findGroup ahb]
if { $ahb_fence == "NULL" } {
  utl::error FLW 932 "no fence ahb for the STATUS read group"
}
set status_x 0
set status_y 0
dict for {bit inst} $status_drivers {
  set box [$inst getBBox]
  set status_x [expr { $status_x + ([$box xMin] + [$box xMax]) / 2.0 }]
  set status_y [expr { $status_y + ([$box yMin] + [$box yMax]) / 2.0 }]
}
set status_x [expr { int($status_x / 5) }]
set status_y [expr { int($status_y / 5) }]
set hclk [[$block findBTerm hclk] getNet]
set status_unit {SDFHx1 SDFHx1 NAND2x1 NOR2x1 INVx1 AO22x1}
set spare_area [expr { $spare_area + [spare_group $group $status_x $status_y $status_unit 1 $hclk] }]

# The project's st_spare has no load in A0's netlist. A dont_touch buffer
# at the project's pin becomes its load, and through a dont_touch repeater
# it drives the net st_spare to a second dont_touch buffer in the group, so
# that A0 routes the net from the project's pin to the read mux, where A1
# connects the synchronizer to it.
# In A1 the project drives st_spare_pin from a spare inverter; with the
# receiver in the group, that inverter drove the whole 230 um route and the
# synchronizer's D pin read 725 ps of slew at SS against 320 (top A1 ECO
# trial of commit 1731c54). The receiver at the pin drives it in A1 instead.
set st_spare [$block findNet st_spare]
if { $st_spare == "NULL" } {
  utl::error FLW 933 "no net st_spare for the STATUS read group"
}
set project_pin "NULL"
foreach iterm [$st_spare getITerms] {
  if { [[$iterm getInst] getName] == "u_project" } {
    set project_pin $iterm
  }
}
if { $project_pin == "NULL" } {
  utl::error FLW 934 "st_spare does not reach the pin of u_project"
}
# The receiver stands 1.5 um outside the project's edge nearest its pin.
lassign [$project_pin getAvgXY] found pin_x pin_y
if { !$found } {
  utl::error FLW 935 "the pin u_project/st_spare has no shape"
}
set outline [[$project_pin getInst] getBBox]
set gap [expr { int(1.5 * $dbu) }]
set edges [list \
  [list [expr { $pin_y - [$outline yMin] }] $pin_x [expr { [$outline yMin] - $gap }]] \
  [list [expr { [$outline yMax] - $pin_y }] $pin_x [expr { [$outline yMax] + $gap }]] \
  [list [expr { $pin_x - [$outline xMin] }] [expr { [$outline xMin] - $gap }] $pin_y] \
  [list [expr { [$outline xMax] - $pin_x }] [expr { [$outline xMax] + $gap }] $pin_y]]
lassign [lindex [lsort -integer -index 0 $edges] 0] - receiver_x receiver_y

# The net is dont_touch from synthesis on, which also refuses a new pin, so
# it is released for the edits: the project's side is renamed st_spare_pin
# and the receiver drives st_spare_relay to the repeater, whose output is
# st_spare.
$st_spare setDoNotTouch 0
$st_spare rename st_spare_pin
set receiver [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] st_spare_receiver]
[$receiver findITerm A] connect $st_spare
$st_spare setDoNotTouch 1
$receiver setLocation $receiver_x $receiver_y
$receiver setPlacementStatus PLACED
lappend ::spare_held $receiver

# A dont_touch repeater halfway splits the route in two. Driven by the
# receiver alone, the net read 507.3 ps of slew at st_spare_load/A against
# 320 ps at SS, with about 250 um, 6.65 kOhm and 47.2 fF of wire (top built
# by make signoff at commit 96425c1). The repeater stands at the midpoint of
# the receiver and the load, moved out of any partition or memory with its
# halo to the nearest edge of that box, so that it lies in a channel.
set repeater_x [expr { ($receiver_x + $status_x) / 2 }]
set repeater_y [expr { ($receiver_y + $status_y) / 2 }]
for { set pass 0 } { $pass < 4 } { incr pass } {
  set moved 0
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if { $repeater_x > $x0 && $repeater_x < $x1 && $repeater_y > $y0 && $repeater_y < $y1 } {
      set ways [list \
        [list [expr { $repeater_x - $x0 }] [expr { $x0 - $gap }] $repeater_y] \
        [list [expr { $x1 - $repeater_x }] [expr { $x1 + $gap }] $repeater_y] \
        [list [expr { $repeater_y - $y0 }] $repeater_x [expr { $y0 - $gap }]] \
        [list [expr { $y1 - $repeater_y }] $repeater_x [expr { $y1 + $gap }]]]
      lassign [lindex [lsort -real -index 0 $ways] 0] - repeater_x repeater_y
      set moved 1
    }
  }
  if { !$moved } {
    break
  }
}
if { $moved } {
  utl::error FLW 937 "no place outside the partitions and memories for the st_spare repeater"
}
set repeater_x [expr { int($repeater_x) }]
set repeater_y [expr { int($repeater_y) }]
set near [odb::dbNet_create $block st_spare_relay]
set repeater [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] st_spare_repeater]
[$receiver findITerm Y] connect $near
[$repeater findITerm A] connect $near
$near setDoNotTouch 1
$repeater setLocation $repeater_x $repeater_y
$repeater setPlacementStatus PLACED
lappend ::spare_held $repeater

set relay [odb::dbNet_create $block st_spare]
set load [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] st_spare_load]
[$repeater findITerm Y] connect $relay
[$load findITerm A] connect $relay
$relay setDoNotTouch 1
$load setLocation $status_x $status_y
$load setPlacementStatus PLACED
lappend ::spare_held $load
puts [format "Spares: st_spare receiver at (%.2f, %.2f) by the project's pin, repeater at (%.2f, %.2f), its load in the STATUS read group" \
  [expr { $receiver_x / double($dbu) }] [expr { $receiver_y / double($dbu) }] \
  [expr { $repeater_x / double($dbu) }] [expr { $repeater_y / double($dbu) }]]

foreach inst [$block getInsts] {
  if { [string match spare_${group}_* [$inst getName]] || $inst == $load } {
    $ahb_fence addInst $inst
  }
}
puts [format "Spares: STATUS read group spare_%d at (%.2f, %.2f) in the AHB fence, with the st_spare load" \
  $group [expr { $status_x / double($dbu) }] [expr { $status_y / double($dbu) }]]
incr group

# The supplies are tied before the gates and ties become dont_touch, since
# global_connect leaves dont_touch cells alone.
global_connect
foreach object $::spare_held {
  $object setDoNotTouch 1
}

puts [format "Spares: %d groups within %.0f um of every cell, %.1f um2, %.2f%% of %.0f um2 of cells" \
  $group $::env(SPARE_REACH) $spare_area [expr { 100.0 * $spare_area / $cell_area }] $cell_area]
