# MEMORY CLOCK PINS
# Each pin set aside before the tree joins the leaf net of its old clock net's
# tree whose driver is nearest, without passing a clock gate.
set block [ord::get_db_block]
foreach entry $::memory_clock_pins {
  lassign $entry iterm root_name
  set leaves {}
  set root [$block findNet $root_name]
  if { $root == "NULL" } {
    utl::error FLW 921 "clock net $root_name is gone after the tree"
  }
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
      lappend leaves $net
    }
  }
  if { [llength $leaves] == 0 } {
    utl::error FLW 920 "no register leaf under $root_name for [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  foreach net $leaves {
    set driver $root_name
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        lassign [[$candidate getInst] getLocation] x y
        set distance [expr { hypot($x - $pin_x, $y - $pin_y) }]
        if { $best == "" || $distance < [lindex $best 0] } {
          set best [list $distance $net]
        }
      }
    }
  }
  if { $best == "" } {
    set best [list 0 [lindex $leaves 0]]
  }
  $iterm connect [lindex $best 1]
  puts "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[lindex $best 1] getName]"
}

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
