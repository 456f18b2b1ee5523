# CLOCK PORT OF A PIN
# Traced back through clock gates, buffers and inverters.
proc ::scan_clock_of { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
