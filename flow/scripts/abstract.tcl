source $::env(SCRIPTS_DIR)/util.tcl

set design $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

if { ![file exists $::env(ABSTRACT_ODB)] } {
  error "no placed database at $::env(ABSTRACT_ODB)"
}

# ONE CORNER
# Only this corner's Liberty is read. With several corners loaded, the fast
# view got the slow corner's clock-to-output and hid hold misses at the top.
source_env_var_if_exists PLATFORM_TCL
define_corners $corner
set lib_key "[string toupper $corner]_LIB_FILES"
if { ![env_var_exists_and_non_empty $lib_key] } {
  error "$lib_key is not set, so corner $corner has no Liberty"
}
foreach lib $::env($lib_key) {
  read_liberty -corner $corner $lib
}

read_db $::env(ABSTRACT_ODB)

# CONSTRAINTS
# write_timing_model folds the driving cell of the clock port into every arc
# (about 25 ps), so the view is written from a copy of the SDC without
# set_driving_cell.
set source_sdc [open $::env(SDC_FILE) r]
set sdc_text [read $source_sdc]
close $source_sdc
set sdc_lines {}
set dropped 0
set continued 0
foreach line [split $sdc_text "\n"] {
  set skip [expr { $continued || [regexp {^\s*set_driving_cell\M} $line] }]
  set continued [expr { $skip && [regexp {\\\s*$} $line] }]
  if { $skip } {
    incr dropped
    continue
  }
  lappend sdc_lines $line
}
if { $dropped == 0 } {
  puts "Abstract: $::env(SDC_FILE) has no set_driving_cell"
}
set view_sdc $out_dir/${design}_$corner.sdc
set sdc_copy [open $view_sdc w]
puts $sdc_copy [join $sdc_lines "\n"]
close $sdc_copy
read_sdc $view_sdc

# PARASITICS AND CLOCKS
# A routed partition is extracted, and from the tree on the tree is
# propagated, so that the view carries its latency for the top to balance
# against. A placed one has estimated wires and ideal clocks. The model must
# not carry a source latency of its own, because the top adds the latency to
# the clock pin.
source $::env(PLATFORM_DIR)/setRC.tcl
set stage [file tail $::env(ABSTRACT_ODB)]
# extract_parasitics alone leaves the timer without wires (51,740
# unannotated drivers in the slice, whose registers then read 150.8 ps of
# mean latency against 205.9 ps), so the extraction is read back as SPEF.
if { [string match 6_* $stage] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out_dir/${design}_$corner.spef
  read_spef $out_dir/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}
if { [regexp {^[456]_} $stage] } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The top drives each partition clock pin from a buffer at the pin, so the
# port gets that buffer's slew in place of the driving cell dropped above.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_input_transition $::env(ABSTRACT_CLOCK_SLEW) [get_ports [get_full_name $source]]
  }
}

# LATENCY
# The mean arrival at the registers and memories, which the top's tree
# balances against.
if { [regexp {^[456]_} $stage] } {
  set sinks [all_registers -clock_pins -edge_triggered]
  set sum 0.0
  foreach pin $sinks {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  set mean [format %.1f [expr { $sum / [llength $sinks] }]]
  set handle [open $out_dir/${design}_$corner.latency w]
  puts $handle $mean
  close $handle
  puts "Abstract: mean clock latency $mean ps over [llength $sinks] clock pins"
}

# VIEWS
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
puts "Abstract: wrote $out_dir/${design}_$corner.lib"

if { $corner == [lindex $::env(CORNERS) 0] } {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "Abstract: wrote $out_dir/$design.lef"
}
