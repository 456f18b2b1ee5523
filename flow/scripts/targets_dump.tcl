proc json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_box { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format {[%.4f, %.4f, %.4f, %.4f]} [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
    [expr { [$box yMax] / double($dbu) }]]
}

read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
set out [open $::env(TARGETS_JSON) w]
puts $out "\{"
puts $out "\"database\": [json_string $::env(TARGETS_ODB)],"
puts $out "\"block\": [json_string [$block getName]],"
puts $out "\"dbu\": [$block getDbUnitsPerMicron],"
puts $out "\"die\": [json_box [$block getDieArea]],"
puts $out "\"core\": [json_box [$block getCoreArea]],"
puts $out "\"die_rectangle\": [[$block getDieAreaPolygon] isRect],"

# MASTERS
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set dbu [$block getDbUnitsPerMicron]
set entries {}
foreach name [dict keys $masters] {
  set master [dict get $masters $name]
  lappend entries [format {%s: {"type": "%s", "width": %.4f, "height": %.4f}} [json_string $name] \
    [$master getType] [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}
puts $out "\"masters\": \{\n[join $entries ",\n"]\n\},"

# INSTANCES
set entries {}
foreach inst [$block getInsts] {
  lappend entries "\[[json_string [$inst getName]], [json_string [[$inst getMaster] getName]],\
    [json_box [$inst getBBox]], [json_string [$inst getPlacementStatus]]\]"
}
puts $out "\"instances\": \[\n[join $entries ",\n"]\n\],"

# PINS
set entries {}
foreach bterm [$block getBTerms] {
  set box null
  if { [llength [$bterm getBPins]] > 0 } {
    set box [json_box [$bterm getBBox]]
  }
  lappend entries "\[[json_string [$bterm getName]], [json_string [$bterm getSigType]], $box\]"
}
puts $out "\"pins\": \[\n[join $entries ",\n"]\n\]"

puts $out "\}"
close $out
puts "Dumped [llength [$block getInsts]] instances and [llength [$block getBTerms]] pins of [$block getName]"
