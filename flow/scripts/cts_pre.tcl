# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the clock nets are
# routed on M4 and M5 (19 ohm/um on M5), so the builder over-buffers the tree.
set_wire_rc -clock -layer M5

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
