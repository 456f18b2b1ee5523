# PARTITION BRANCHES
# Each partition clock pin set aside before the tree gets a buffer at the
# pin, fed by a branch of buffers from the clock port along the channels,
# first across and then up. The partition's own latency comes from its view
# (ABSTRACT_DIR/NAME_slow.latency, the mean over its registers), so that the
# balance below aligns the registers inside it with the top's.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pin_master [$db findMaster $::env(CTS_PARTITION_BUFFER)]
set delay_master [$db findMaster $::env(CTS_DELAY_CELL)]
if { $pin_master == "NULL" || $delay_master == "NULL" } {
  utl::error FLW 940 "no cell $::env(CTS_PARTITION_BUFFER) or $::env(CTS_DELAY_CELL) for the clock branches"
}

set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend blocks [$inst getBBox]
  }
}

# A point on a macro or within 3 um of it moves to the nearest side.
proc ::balance_clear { x y blocks dbu } {
  set margin [expr { 3 * $dbu }]
  foreach box $blocks {
    set x0 [expr { [$box xMin] - $margin }]
    set x1 [expr { [$box xMax] + $margin }]
    set y0 [expr { [$box yMin] - $margin }]
    set y1 [expr { [$box yMax] + $margin }]
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set moves [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
        [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
  }
  return [list [expr { int($x) }] [expr { int($y) }]]
}

proc ::balance_buffer { block master name input x y } {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

# ROOT BUFFER
# The clock port is modelled with a weak driving cell, and the tree's root
# and every branch hung on its net. One strong buffer at the port drives
# them all instead.
set root_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
if { $root_master == "NULL" } {
  utl::error FLW 943 "no cell $::env(CTS_ROOT_BUFFER) for the clock root"
}
set roots {}
foreach clock $::env(CTS_BALANCE_CLOCKS) {
  set port [$block findBTerm $clock]
  if { $port == "NULL" } {
    utl::error FLW 944 "no clock port $clock"
  }
  set port_net [$port getNet]
  lassign [$port getFirstPinLocation] - port_x port_y
  set core [$block getCoreArea]
  set x [expr { min(max($port_x, [$core xMin]), [$core xMax] - [$root_master getWidth]) }]
  set y [expr { min(max($port_y, [$core yMin]), [$core yMax] - [$root_master getHeight]) }]
  lassign [::balance_clear $x $y $blocks $dbu] x y
  set loads {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  lassign [::balance_buffer $block $root_master clkbuf_root_$clock $port_net $x $y] - root_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  dict set roots [$port_net getName] [list $root_net $x $y]
  puts "Clock tree: clkbuf_root_$clock drives the [llength $loads] loads of port $clock"
}

set step [expr { $::env(CTS_BRANCH_STEP) * $dbu }]
set latency {}
set index 0
foreach entry $::aside_partition_pins {
  lassign $entry iterm root_name name
  if { ![dict exists $roots $root_name] } {
    utl::error FLW 941 "partition clock net $root_name is not on a balanced clock port"
  }
  lassign [dict get $roots $root_name] root port_x port_y
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  set latency_file $::env(ABSTRACT_DIR)/${master_name}_slow.latency
  if { ![file exists $latency_file] } {
    utl::error FLW 942 "no view latency $latency_file for [$inst getName]"
  }
  set handle [open $latency_file r]
  dict set latency $name [string trim [read $handle]]
  close $handle

  # Buffer at the pin, just outside the macro edge nearest to it
  lassign [$iterm getAvgXY] - pin_x pin_y
  set box [$inst getBBox]
  set gap [expr { 2 * $dbu }]
  set sides [list \
    [list [expr { $pin_x - [$box xMin] }] [expr { [$box xMin] - $gap - [$pin_master getWidth] }] $pin_y] \
    [list [expr { [$box xMax] - $pin_x }] [expr { [$box xMax] + $gap }] $pin_y] \
    [list [expr { $pin_y - [$box yMin] }] $pin_x [expr { [$box yMin] - $gap - [$pin_master getHeight] }]] \
    [list [expr { [$box yMax] - $pin_y }] $pin_x [expr { [$box yMax] + $gap }]]]
  lassign [lindex [lsort -real -index 0 $sides] 0] - end_x end_y

  # Branch: across from the port, then up or down to the pin buffer
  set points {}
  set corner_x $end_x
  set corner_y [expr { $port_y + 5 * $dbu }]
  set length [expr { abs($corner_x - $port_x) + abs($end_y - $corner_y) }]
  set count [expr { int(floor($length / double($step))) }]
  for { set k 1 } { $k <= $count } { incr k } {
    set distance [expr { $k * $step }]
    set across [expr { abs($corner_x - $port_x) }]
    if { $distance <= $across } {
      set x [expr { $port_x + ($corner_x > $port_x ? 1 : -1) * $distance }]
      set y $corner_y
    } else {
      set x $corner_x
      set y [expr { $corner_y + ($end_y > $corner_y ? 1 : -1) * ($distance - $across) }]
    }
    lappend points [::balance_clear $x $y $blocks $dbu]
  }
  set feed $root
  set hop 0
  foreach point $points {
    lassign [::balance_buffer $block $pin_master clkbuf_branch_${index}_$hop $feed {*}$point] - feed
    incr hop
  }
  lassign [::balance_clear $end_x $end_y $blocks $dbu] x y
  lassign [::balance_buffer $block $pin_master clkbuf_partition_$index $feed $x $y] buffer net
  $iterm connect $net
  puts "Clock tree: $name clock pin on clkbuf_partition_$index after $hop branch buffers, view latency [dict get $latency $name] ps"
  incr index
}

# STRAY SINKS
# The tree builder leaves a few registers on upper-level nets among the
# buffers that they feed. On the top of commit ef3d3cc two such registers
# stood 58 and 86 um from their level-4 buffers, with 98 and 133 ps of clock
# slew at SS, one of them the first stage of the hresetn synchronizer, whose
# early clock was the port skew's worst register. A delay cell in front of
# such a buffer also delays every leaf below it, which made the balance
# rounds overshoot the target by up to 65 ps. Each stray register moves to
# the output of the nearest leaf buffer fed by the same net, or, if none lies
# within CTS_STRAY_REACH um, gets a buffer of its own beside it.
set stray_reach [expr { $::env(CTS_STRAY_REACH) * $dbu }]
set stray_moved 0
set stray_buffered 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set leaves {}
  set strays {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] && [$master getType] != "BLOCK" } {
      lappend strays $iterm
    } elseif { [regexp {^clkbuf_leaf_} [$inst getName]] } {
      lappend leaves $inst
    }
  }
  if { [llength $strays] == 0 || ([llength $leaves] == 0 && ![regexp {^clknet_[0-9]+_} [$net getName]]) } {
    continue
  }
  foreach iterm $strays {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set d [expr { abs($lx - $x) + abs($ly - $y) }]
      if { $d <= $stray_reach && ($best == "" || $d < [lindex $best 0]) } {
        set best [list $d $leaf]
      }
    }
    if { $best != "" } {
      set target [[[lindex $best 1] findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $target
      incr stray_moved
      puts "Clock tree: stray [$inst getName] from [$net getName] to [$target getName]"
    } else {
      set name clkbuf_stray_$stray_buffered
      lassign [::balance_buffer $block $delay_master $name $net $x $y] - own
      $iterm disconnect
      $iterm connect $own
      incr stray_buffered
      puts "Clock tree: stray [$inst getName] on [$net getName] gets $name"
    }
  }
}
puts "Clock tree: $stray_moved stray registers moved to leaves, $stray_buffered given a buffer"

# GROUPS
# A group is the set of clock pins under one leaf driver (a leaf buffer, a
# clock gate, a memory or spare buffer) of the clocks named in
# CTS_BALANCE_CLOCKS, or one partition clock pin with the partition's view
# latency added. Delay cells go in front of the driver of each early group.
set_propagated_clock [all_clocks]
proc ::balance_groups { block latency } {
  set groups {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$master getType] == "BLOCK" && [dict exists $latency [$inst getName]] } {
        lappend sinks [list $iterm [dict get $latency [$inst getName]]]
      } elseif { [$master isSequential] || [$master getType] == "BLOCK" } {
        lappend sinks [list $iterm 0]
      }
    }
    if { $driver == "" || [llength $sinks] == 0 } {
      continue
    }
    set driver_inst [$driver getInst]
    set input [expr { [string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A" }]
    if { [$driver_inst findITerm $input] == "NULL" } {
      continue
    }
    if { [::scan_clock_of [$driver_inst findITerm $input]] ni $::env(CTS_BALANCE_CLOCKS) } {
      continue
    }
    lappend groups [list [$driver_inst getName] $input $sinks]
  }
  return $groups
}

proc ::balance_arrivals { groups } {
  estimate_parasitics -placement
  set arrivals {}
  foreach group $groups {
    lassign $group name input sinks
    set sum 0.0
    foreach sink $sinks {
      lassign $sink iterm extra
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum [expr { $sum + [get_property $pin arrival_max_rise] + $extra }]
    }
    dict set arrivals $name [expr { $sum / [llength $sinks] }]
  }
  return $arrivals
}

# Delay cells in front of a driver's input, placed on the driver. The chain
# of each group is kept, so that a round can also take cells out.
proc ::balance_delay { block master driver_name input count } {
  set driver [$block findInst $driver_name]
  set pin [$driver findITerm $input]
  lassign [$driver getLocation] x y
  for { set k 0 } { $k < $count } { incr k } {
    set feed [$pin getNet]
    set name clkdelay_[incr ::balance_serial]
    lassign [::balance_buffer $block $master $name $feed $x $y] cell net
    $pin disconnect
    $pin connect $net
    dict lappend ::balance_chains $driver_name $cell
  }
}

proc ::balance_remove { block driver_name input count } {
  set driver [$block findInst $driver_name]
  set pin [$driver findITerm $input]
  for { set k 0 } { $k < $count } { incr k } {
    set chain [dict get $::balance_chains $driver_name]
    set cell [lindex $chain end]
    dict set ::balance_chains $driver_name [lrange $chain 0 end-1]
    set feed [[$cell findITerm A] getNet]
    set net [[$cell findITerm Y] getNet]
    $pin disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    $pin connect $feed
  }
}

set ::balance_serial 0
set ::balance_chains {}
set groups [::balance_groups $block $latency]
set arrivals [::balance_arrivals $groups]
set values [dict values $arrivals]
set target [tcl::mathfunc::max {*}$values]
puts [format "Clock tree: %d groups from %.1f to %.1f ps before balancing" [llength $groups] \
  [tcl::mathfunc::min {*}$values] $target]

# Four rounds: the first with a high estimate of the cell's delay, so that
# no group passes the target, the later ones with the delay each group's
# chain measured (held to 12 to 40 ps), taking cells out of a group that
# passed it.
set estimate $::env(CTS_DELAY_ESTIMATE)
set units {}
set start $arrivals
for { set round 1 } { $round <= 4 } { incr round } {
  dict for {name arrival} $arrivals {
    set unit [expr { [dict exists $units $name] ? [dict get $units $name] : $estimate }]
    set count [expr { int(floor(($target - $arrival) / $unit + ($round == 1 ? 0.0 : 0.5))) }]
    set input [lindex [lsearch -inline -index 0 $groups $name] 1]
    if { $count > 0 } {
      ::balance_delay $block $delay_master $name $input $count
    } elseif { $count < 0 && [dict exists $::balance_chains $name] } {
      ::balance_remove $block $name $input [expr { min(-$count, [llength [dict get $::balance_chains $name]]) }]
    }
  }
  set arrivals [::balance_arrivals $groups]
  set all_shift 0.0
  set all_cells 0
  dict for {name chain} $::balance_chains {
    set cells [llength $chain]
    if { $cells > 0 } {
      set shift [expr { [dict get $arrivals $name] - [dict get $start $name] }]
      dict set units $name [expr { min(40.0, max(12.0, $shift / $cells)) }]
      set all_shift [expr { $all_shift + $shift }]
      incr all_cells $cells
    }
  }
  set values [dict values $arrivals]
  puts [format "Clock tree: balance round %d, %d delay cells, %.1f ps a cell, groups from %.1f to %.1f ps" \
    $round $all_cells [expr { $all_cells ? $all_shift / $all_cells : 0 }] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
