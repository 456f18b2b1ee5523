# SPARE SUPPLIES
# global_connect leaves the pins of dont_touch cells alone, so the spare gates
# and ties are freed for it and held again.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "Final: [llength $held] dont_touch cells connected to the supplies"
