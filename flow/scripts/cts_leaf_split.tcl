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
  set count [expr { int(ceil($extent / $span)) }]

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
if { $moved > 0 } {
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  source [file join [file dirname [info script]] timing_report.tcl]
}
