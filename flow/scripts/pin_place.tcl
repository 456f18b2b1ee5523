set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PIN GROUPS
set placed {}
foreach group $::env(PIN_PLAN) {
  lassign $group side start end patterns
  switch $side {
    west  { set edge left ; set length [expr { [$die dy] / double($dbu) }] }
    east  { set edge right ; set length [expr { [$die dy] / double($dbu) }] }
    south { set edge bottom ; set length [expr { [$die dx] / double($dbu) }] }
    north { set edge top ; set length [expr { [$die dx] / double($dbu) }] }
  }

  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [$bterm getSigType] == "SIGNAL" && [string match $pattern $name] && $name ni $placed } {
        lappend matched $name
      }
    }
    set matched [lsort -dictionary $matched]
    lappend names {*}$matched
    lappend placed {*}$matched
  }
  if { $names == {} } {
    error "pin group {$patterns} matches no port"
  }

  set region [format "%s:%.2f-%.2f" $edge [expr { $start * $length }] [expr { $end * $length }]]
  set_io_pin_constraint -region $region -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
  puts "Pins: [llength $names] on $region, from [lindex $names 0] to [lindex $names end]"
}

# EVERY PORT PLANNED
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [$bterm getName] ni $placed } {
    error "port [$bterm getName] is not in PIN_PLAN"
  }
}
