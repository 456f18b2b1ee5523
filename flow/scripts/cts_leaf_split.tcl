# LONG LEAVES
# The builder keeps each cluster within CTS_CLUSTER_DIAMETER, yet in the
# routed project it left one row of 17 weight registers spread over 154 um on
# a single leaf buffer, at 66 ps of clock slew (TT) against the 60 ps limit.
# The sinks of a leaf that spans more than CTS_LEAF_SPAN are cut into strips
# along its long side. Every strip after the first gets a leaf buffer of its
# own, fed from the old buffer's input net, so the tree depth stays the same.
set block [ord::get_db_block]
set span [expr { $::env(CTS_LEAF_SPAN) * [$block getDbUnitsPerMicron] }]
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [string match clkload* [[$iterm getInst] getName]] } {
      # A dummy load that balances the tree stays where it is.
      continue
    } elseif { [string match *DF* [$master getName]] } {
      lappend sinks $iterm
    } else {
      set leaf 0
    }
  }
  if { !$leaf || $driver == "" || ![string match clkbuf_* [$driver getName]] || [llength $sinks] < 2 } {
    continue
  }

  # EXTENT
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set extent [expr { max($width, $height) }]
  if { $extent <= $span } {
    continue
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set low [tcl::mathfunc::min {*}[expr { $axis ? $ys : $xs }]]
  set count [expr { int(ceil(double($extent) / $span)) }]

  # STRIPS
  set strips [dict create]
  foreach iterm $sinks {
    set position [lindex [[$iterm getInst] getLocation] $axis]
    set strip [expr { min($count - 1, int(($position - $low) * $count / $extent)) }]
    dict lappend strips $strip $iterm
  }
  # The first strip keeps the old buffer, which moves to its middle.
  set feed [[$driver findITerm A] getNet]
  set first 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set members [dict get $strips $strip]
    if { $first } {
      set buffer $driver
      set first 0
    } else {
      set buffer [odb::dbInst_create $block $leaf_master clkbuf_strip_$index]
      set strip_net [odb::dbNet_create $block clknet_strip_$index]
      $strip_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $strip_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $strip_net
      }
      puts "Clock tree: [llength $members] sinks of [$net getName] ([format %.1f [expr { $extent / [$block getDbUnitsPerMicron] }]] um) on clkbuf_strip_$index"
      incr index
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength $members]
    $buffer setLocation [expr { $sum_x / $size }] [expr { $sum_y / $size }]
    $buffer setPlacementStatus PLACED
  }
}
puts "Clock tree: $index strip buffers for long leaves"

source [file join [file dirname [info script]] cts_post.tcl]

# SPARE BUFFERS AT THEIR GROUPS
# cts_post.tcl stands a spare group's clock buffer beside the leaf buffer
# whose feed it shares. Where no register leaf is near, as for spare_40 in
# the north-west corner 48 um from clkbuf_leaf_19_clk_regs, the buffer drove
# that wire and its five flops saw 117.6 ps of clock slew at TT (layout of
# commit 08dfcdb) against 60 ps. A buffer farther than CTS_SPARE_REACH um from
# its flops moves to their middle, so that the feed net takes the long wire.
set reach [expr { $::env(CTS_SPARE_REACH) * [$block getDbUnitsPerMicron] }]
set moved 0
foreach buffer [$block getInsts] {
  if { ![string match clkbuf_spare_* [$buffer getName]] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count == 0 } {
    continue
  }
  set x [expr { $sum_x / $count }]
  set y [expr { $sum_y / $count }]
  lassign [$buffer getLocation] buffer_x buffer_y
  set distance [expr { abs($x - $buffer_x) + abs($y - $buffer_y) }]
  if { $distance > $reach } {
    $buffer setLocation $x $y
    puts [format "Clock tree: %s moved %.1f um to its flops" [$buffer getName] [expr { $distance / [$block getDbUnitsPerMicron] }]]
    incr moved
  }
}
puts "Clock tree: $moved spare buffers moved to their flops"

# DELAY TRIM
# The builder balances each clock gate's tree by delay buffers above it, from
# its own wire estimate. In the project of commit 076de53 it put one more
# delay buffer (delaybuf_10_clk) above the leaf of parameter gates 9, 11, 14
# and 15 than above the other 28, and their 280 registers came at 407 to 417
# ps against 384 to 395 ps for the other parameter gates and a median of
# about 390 ps at placement. The head of scan chain 8 under gate 14 then
# missed port skew by 0.4 ps at SS. A delay buffer is bypassed while the
# mean arrival of the register clock pins below it, less half its own delay,
# is later than the median of all register clock pins, so that bypassing it
# brings those registers nearer the median. One buffer goes at a time, the
# one farthest past the median, and the tree is timed again after each.
proc clock_sink_arrivals { } {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" && $arrival ne "INF" && $arrival ne "-INF" } {
      lappend arrivals [list $pin $arrival]
    }
  }
  return $arrivals
}
proc delay_buffers_above { pin } {
  set above {}
  set net [get_nets -quiet -of_objects $pin]
  for { set level 0 } { $level < 24 && $net != "" } { incr level } {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { $driver == "" } {
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if { [string match *delaybuf_* $name] } {
      lappend above $name
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
    set clock_input ""
    foreach input $inputs {
      if { [get_property $input lib_pin_name] in {A CLK} } {
        set clock_input $input
      }
    }
    if { $clock_input == "" } {
      break
    }
    set net [get_nets -quiet -of_objects $clock_input]
  }
  return $above
}
set trimmed 0
if { [info exists ::env(CTS_DELAY_TRIM)] && $::env(CTS_DELAY_TRIM) } {
  for { set round 0 } { $round < 40 } { incr round } {
    estimate_parasitics -placement
    set arrivals [clock_sink_arrivals]
    if { [llength $arrivals] == 0 } {
      utl::error FLW 925 "delay trim: no register clock pin has an arrival"
    }
    set sorted [lsort -real [lmap item $arrivals { lindex $item 1 }]]
    set median [lindex $sorted [expr { [llength $sorted] / 2 }]]
    set below [dict create]
    foreach item $arrivals {
      lassign $item pin arrival
      foreach buffer [delay_buffers_above $pin] {
        dict lappend below $buffer $arrival
      }
    }
    set best ""
    dict for {buffer list} $below {
      set mean [expr { [tcl::mathop::+ {*}$list] / [llength $list] }]
      set delay [expr { [get_property [get_pins $buffer/Y] arrival_max_rise] - [get_property [get_pins $buffer/A] arrival_max_rise] }]
      set excess [expr { $mean - $delay / 2.0 - $median }]
      if { $excess > 0 && ($best == "" || $excess > [lindex $best 1]) } {
        set best [list $buffer $excess $mean $delay [llength $list]]
      }
    }
    if { $best == "" } {
      break
    }
    lassign $best name excess mean delay count
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts [format "Clock tree: %s bypassed, %d registers below at a mean of %.1f ps against a median of %.1f ps, its delay %.1f ps" \
      $name $count $mean $median $delay]
    incr trimmed
  }
}
puts "Clock tree: $trimmed delay buffers bypassed"

if { $moved > 0 || $trimmed > 0 } {
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  source [file join [file dirname [info script]] timing_report.tcl]
}
