# GATED LEAVES
# Each clock gate takes the place of its proxy's leaf buffer: it is fed from
# the net that feeds that buffer. A leaf buffer left with no load goes.
set block [ord::get_db_block]
set emptied {}
foreach entry $::gate_proxies {
  lassign $entry proxy gate
  set leaf [[$proxy findITerm CLK] getNet]
  set feed $leaf
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^(BUF|CLKBUF)} [[[$iterm getInst] getMaster] getName]] } {
      set feed [[[$iterm getInst] findITerm A] getNet]
      lappend emptied $leaf
    }
  }
  odb::dbInst_destroy $proxy
  [$gate findITerm CLK] connect $feed
}
set removed 0
foreach leaf [lsort -unique $emptied] {
  set loads {}
  set driver ""
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { ![string match clkload* [[$iterm getInst] getName]] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 && $driver != "" } {
    foreach iterm [$leaf getITerms] {
      if { [string match clkload* [[$iterm getInst] getName]] } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    incr removed
  }
}
puts "Clock tree: [llength $::gate_proxies] clock gates on the tree, $removed empty leaf buffers removed"

# MEMORY AND SPARE CLOCK PINS
# Each memory, and each spare group, set aside before the tree gets a buffer
# of its own beside its clock pins, driven from the net that feeds the
# nearest register leaf buffer under its old clock net, without passing a
# clock gate. Its latency then matches the leaves around it, and its pin load
# and wire stay off the leaf nets (hung on a leaf directly, the memory pins
# slowed the leaf's other sinks past the clock slew limit and missed hold by
# 190 ps after global routing).
set groups {}
foreach entry $::aside_clock_pins {
  dict lappend groups [lindex $entry 2] $entry
}
set index 0
dict for {name entries} $groups {
  set kind [expr { [string match spare_* $name] ? "spare" : "memory" }]
  lassign [lindex $entries 0] iterm root_name
  set root [$block findNet $root_name]
  if { $root == "NULL" } {
    utl::error FLW 921 "clock net $root_name is gone after the tree"
  }

  # LEAF BUFFERS UNDER THE OLD NET
  set leaf_buffers {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set master [[$load getInst] getMaster]
      if { [regexp {^(BUF|CLKBUF)} [$master getName]] } {
        # Dummy loads that balance the tree drive nothing.
        set output [[[$load getInst] findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      } elseif { [string match *DF* [$master getName]] } {
        set leaf 1
      }
    }
    if { $leaf } {
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          lappend leaf_buffers [$candidate getInst]
        }
      }
    }
  }
  if { [llength $leaf_buffers] == 0 } {
    utl::error FLW 920 "no register leaf under $root_name for $name"
  }

  # NEAREST LEAF BUFFER
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr { hypot($x - $pin_x, $y - $pin_y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $buffer]
    }
  }
  set leaf_buffer [lindex $best 1]

  # OWN BUFFER
  # A spare group's buffer stands beside the leaf buffer whose feed it
  # shares. A memory's buffer stands at the memory's pins, fed from the net
  # above the leaf's feed. Fed from the leaf's feed, a buffer at the pin hung
  # a 50 to 65 um branch on the feed net and the slice's top-edge memories
  # came 100 ps after its registers. Beside the leaf buffer, it drove that
  # wire itself and took 98.7 ps at FF, so the memory clock came 85 ps after
  # the registers that write it, and hold missed by 10.6 ps at 13 memory
  # inputs. Fed from the leaf buffer's output, the memories came at 310 to
  # 348 ps against 242 to 300 ps for the registers at placement, and from
  # the net above the feed at 214 to 277 ps against 247 to 317 ps. A
  # leaf-sized buffer at the row end beside a memory read 0.63% of static
  # drop against the 0.5% limit, so it stands CTS_MEMORY_OFFSET um into the
  # rows.
  set master [[ord::get_db] findMaster $::env(CTS_MEMORY_BUFFER)]
  if { $master == "NULL" } {
    utl::error FLW 922 "no cell $::env(CTS_MEMORY_BUFFER) for the memory clock buffers"
  }
  set buffer [odb::dbInst_create $block $master clkbuf_${kind}_$index]
  set net [odb::dbNet_create $block clknet_${kind}_$index]
  $net setSigType CLOCK
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  [$buffer findITerm Y] connect $net
  if { $kind == "memory" } {
    set feed_driver ""
    foreach candidate [[[$leaf_buffer findITerm A] getNet] getITerms] {
      if { [$candidate isOutputSignal] } {
        set feed_driver [$candidate getInst]
      }
    }
    if { $feed_driver != "" && [[$feed_driver getMaster] findMTerm A] != "NULL" } {
      [$buffer findITerm A] connect [[$feed_driver findITerm A] getNet]
    } else {
      [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    }
    set macro_box [[$iterm getInst] getBBox]
    set offset [expr { int($::env(CTS_MEMORY_OFFSET) * [$block getDbUnitsPerMicron]) }]
    if { $pin_x >= ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
      set x [expr { int($pin_x) + $offset }]
    } else {
      set x [expr { int($pin_x) - $offset - [$master getWidth] }]
    }
    set y [expr { int($pin_y) }]
  } else {
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    lassign [$leaf_buffer getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Clock tree: $name on clkbuf_${kind}_$index, fed beside [$leaf_buffer getName]"
  incr index
}
if { [info exists ::env(CTS_BALANCE_CLOCKS)] } {
  source [file join [file dirname [info script]] cts_balance.tcl]
}
detailed_placement

# Port budgets count from the mean clock arrival at the port registers, which
# the SDC reads from the built tree, so it is read again here and timing is
# repaired against the tree before the database is written.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# Hold repair may use the kit's delay cells, which the platform bars with the
# other xp cells. On the stitched chains nearly every shift hop needs delay,
# and one delay cell stands for two or three buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
source [file join [file dirname [info script]] timing_report.tcl]
report_placement 4_cts
