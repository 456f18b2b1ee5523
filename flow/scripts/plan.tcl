# FLOORPLAN PLAN
# Anchors name a core edge and an optional offset in microns: west+27 puts the
# macro's west side 27 um from the core's west edge, east-30 its east side
# 30 um from the east edge, and middle centres it.

proc plan_coordinate { anchor low high size } {
  if { ![regexp {^(west|east|south|north|middle)([+-][0-9.]+)?$} $anchor -> edge offset] } {
    error "unknown anchor '$anchor'"
  }
  if { $offset == "" } {
    set offset 0
  }
  switch $edge {
    west - south { return [expr { $low + $offset }] }
    east - north { return [expr { $high - $size + $offset }] }
    middle { return [expr { ($low + $high - $size) / 2.0 + $offset }] }
  }
}

proc plan_macros { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# Pin column of a fakeram: the left edge in R0 and MX, the right in MY and R180.
proc plan_pin_side { orientation } {
  if { $orientation == "MY" || $orientation == "R180" } {
    return east
  }
  return west
}
