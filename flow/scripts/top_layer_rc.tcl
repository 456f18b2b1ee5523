# The platform gives M8 and M9 no resistance, and the top's mesh uses both,
# so the drop analysis would stop on them. The values follow the kit's
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source [file join [file dirname [info script]] final_pre.tcl]

if { [info exists ::env(FINAL_ECO_MARGIN)] } {
  source [file join [file dirname [info script]] final_eco.tcl]
}
