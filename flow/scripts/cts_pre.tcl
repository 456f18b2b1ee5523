# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the clock nets are
# routed on M4 and M5 (19 ohm/um on M5), so the builder over-buffers the tree.
set_wire_rc -clock -layer M5

# GATED LEAVES
# Each clock gate is cloned until it drives at most CTS_GATE_LEAF registers,
# and each copy stands at the centre of its registers. The builder would put
# the gates on a tree of their own and build a second tree under each one,
# then pad the free registers' root with delay buffers to match: 19 of them
# in the project, whose tree took 377 ps. Here each gate is replaced by a
# proxy flop for the tree, so that the register tree reaches the gated
# registers too, and the hook after the tree puts the gate where the proxy's
# leaf buffer stands. A gated register then sees one gate where a free one
# sees one leaf buffer.
set block [ord::get_db_block]
set ::gate_proxies {}
if { [info exists ::env(CTS_GATE_LEAF)] && $::env(CTS_GATE_LEAF) > 0 } {
  set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
  set proxy_master [[ord::get_db] findMaster $::env(CTS_GATE_PROXY)]
  if { $gate_master == "NULL" || $proxy_master == "NULL" } {
    utl::error FLW 930 "no cell $::env(CTS_GATE_CELL) or $::env(CTS_GATE_PROXY) for the gated leaves"
  }
  set span [expr { $::env(CTS_GATE_SPAN) * [$block getDbUnitsPerMicron] }]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set root [[$gate findITerm CLK] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    if { $root == "NULL" || $gated == "NULL" || [llength [$root getBTerms]] == 0 } {
      puts "Clock tree: [$gate getName] is not on a clock port and keeps its place"
      continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks $iterm
      }
    }

    # Groups by halving along the longer side
    set groups [list $sinks]
    set done {}
    while { [llength $groups] > 0 } {
      set group [lindex $groups 0]
      set groups [lrange $groups 1 end]
      set xs {}
      set ys {}
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
      set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      if { [llength $group] < 2 || ([llength $group] <= $::env(CTS_GATE_LEAF) && max($width, $height) <= $span) } {
        lappend done $group
        continue
      }
      set axis [expr { $width >= $height ? 0 : 1 }]
      set keyed {}
      foreach iterm $group {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
      }
      set keyed [lsort -integer -index 0 $keyed]
      set half [expr { [llength $keyed] / 2 }]
      lappend groups [lmap item [lrange $keyed 0 [expr { $half - 1 }]] { lindex $item 1 }]
      lappend groups [lmap item [lrange $keyed $half end] { lindex $item 1 }]
    }

    # One gate a group
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set index 0
    foreach group $done {
      if { $index == 0 } {
        set copy $gate
        $copy swapMaster $gate_master
        set net $gated
      } else {
        set copy [odb::dbInst_create $block $gate_master [$gate getName]_leaf_$index]
        set net [odb::dbNet_create $block [$gated getName]_leaf_$index]
        $net setSigType CLOCK
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $test
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      set x [expr { $sum_x / [llength $group] }]
      set y [expr { $sum_y / [llength $group] }]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm CLK] disconnect
      set proxy [odb::dbInst_create $block $proxy_master clkproxy_[llength $::gate_proxies]]
      [$proxy findITerm CLK] connect $root
      $proxy setLocation $x $y
      $proxy setPlacementStatus PLACED
      lappend ::gate_proxies [list $proxy $copy]
      incr index
    }
  }
  puts "Clock tree: [llength $gates] clock gates, $copies copies, [llength $::gate_proxies] proxies in the tree"
}

# MEMORY AND SPARE CLOCK PINS
# The builder puts memories on a tree of their own and clocks them well ahead
# of the flops around them. Their clock pins are taken off here and hung on the
# nearest leaf of the register tree once it is built. Spare flops go the same
# way, a group at a time: clustered with far registers, ten of them ended a
# 30 um leaf at 70 ps of slew (TT), over the 60 ps limit.
set ::aside_clock_pins {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
source [file join [file dirname [info script]] scan_clock.tcl]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    if { [scan_clock_of $iterm] ni $clock_ports } {
      continue
    }
    lappend ::aside_clock_pins [list $iterm [$net getName] [$inst getName]]
    $iterm disconnect
  }
}
set memory_pins [llength $::aside_clock_pins]

foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^(spare_[0-9]+)_} [$inst getName] - group] || ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    continue
  }
  lappend ::aside_clock_pins [list $iterm [$net getName] $group]
  $iterm disconnect
}
puts "Clock tree: $memory_pins memory and [expr { [llength $::aside_clock_pins] - $memory_pins }] spare clock pins set aside"

# PARTITION CLOCK PINS
# At the top, the partitions' clock pins leave the tree too. Each gets a
# branch of its own after the tree, timed against the partition's view.
set ::aside_partition_pins {}
if { [info exists ::env(CTS_PARTITION_BUFFER)] } {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "BLOCK" || [string match fake* [$master getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![$iterm isInputSignal] || [scan_clock_of $iterm] ni $clock_ports } {
        continue
      }
      lappend ::aside_partition_pins [list $iterm [$net getName] [$inst getName]]
      $iterm disconnect
    }
  }
  puts "Clock tree: [llength $::aside_partition_pins] partition clock pins set aside"
}
