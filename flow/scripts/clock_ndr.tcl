# GATED TREES WITHOUT THE DOUBLE-SPACING RULE
# The tree builder gives the root net of every tree its non-default rule
# (double spacing on ASAP7), and with the project's own gate trees every
# clock gate roots a tree. The project's 32 parameter gates of the output
# requantizer each drive a root net of 9 pins over the same 35 x 18 um
# (x 67 to 110, y 53 to 75 um), so 64 double-spaced nets overlapped there.
# Detailed routing of the layout of commit f16a5b8 kept 1,793 violations
# after its second pass, 1,081 of them in that area and 299 on those nets.
# With GATED_TREE_NDR = none the nets below each clock gate route with the
# default rule; the trunk above the gates keeps its rule.
if { [info exists ::env(GATED_TREE_NDR)] && $::env(GATED_TREE_NDR) == "none" } {
  set block [ord::get_db_block]
  set cleared 0
  set visited [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^ICG} [[$inst getMaster] getName]] } {
      continue
    }
    set queue {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend queue [$iterm getNet]
      }
    }
    while { [llength $queue] > 0 } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set name [$net getName]
      if { [dict exists $visited $name] } {
        continue
      }
      dict set visited $name 1
      if { [$net getNonDefaultRule] != "NULL" } {
        $net setNonDefaultRule NULL
        incr cleared
      }
      # Down through the tree's buffers and inverters, not into registers.
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { ![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] } {
          continue
        }
        foreach out [$load getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  puts "Clock NDR: the rule taken off $cleared nets below clock gates"
}
