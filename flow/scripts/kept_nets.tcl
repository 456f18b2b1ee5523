# Nets that revision A1 taps, named in KEPT_NETS (Fatwood-IRE specification,
# section Revision A1 provisions). Each must exist with one driver and is set
# dont_touch, which eliminate_dead_logic and remove_buffers both honour, so
# the net keeps its name and its loads. With need_load set, each must also
# have a load.
proc ::kept_nets { need_load } {
  if { ![info exists ::env(KEPT_NETS)] || [llength $::env(KEPT_NETS)] == 0 } {
    utl::error FLW 940 "KEPT_NETS names no net"
  }
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    set name [string map {\\ ""} [$net getName]]
    if { $name in $::env(KEPT_NETS) } {
      dict set found $name $net
    }
  }

  foreach name $::env(KEPT_NETS) {
    if { ![dict exists $found $name] } {
      utl::error FLW 941 "kept net $name is not in the netlist"
    }
    set net [dict get $found $name]
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      set pin "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      if { [$iterm isOutputSignal] } {
        lappend drivers $pin
      } elseif { [$iterm isInputSignal] } {
        lappend loads $pin
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        lappend drivers "port [$bterm getName]"
      } else {
        lappend loads "port [$bterm getName]"
      }
    }
    if { [llength $drivers] != 1 } {
      utl::error FLW 942 "kept net $name has [llength $drivers] drivers"
    }
    if { $need_load && [llength $loads] == 0 } {
      utl::error FLW 943 "kept net $name has no load"
    }
    $net setDoNotTouch 1
    puts "Kept net $name: driver [lindex $drivers 0], loads [llength $loads]"
  }
}
