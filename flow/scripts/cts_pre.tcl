# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the clock nets are
# routed on M4 and M5 (19 ohm/um on M5), so the builder over-buffers the tree.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The builder puts memories on a tree of their own and clocks them well ahead
# of the flops around them. Their clock pins are taken off here and hung on the
# nearest leaf of the register tree once it is built.
set ::memory_clock_pins {}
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
    lappend ::memory_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::memory_clock_pins] memory clock pins set aside"
