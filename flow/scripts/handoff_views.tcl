source $::env(SCRIPTS_DIR)/util.tcl

set design $::env(DESIGN_NAME)
set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# LIBERTY AND LEF
# The partition views' own script writes the view of one corner. The top's
# view needs a Liberty cell for each partition, and an instance without one
# would drop out of the model without a word, so that is checked here. The
# session that writes the LEF also writes the netlist again from the
# database as the flow does, so that the shell can compare the two.
if { $step eq "liberty" } {
  source [file join [file dirname [info script]] abstract.tcl]
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq "" } {
      lappend missing "[$inst getName] ([$master getName])"
    }
  }
  if { [llength $missing] } {
    error "no Liberty cell at corner $::env(ABSTRACT_CORNER) for [join $missing {, }]"
  }
  puts "Handoff: every macro of $design has a Liberty cell at corner $::env(ABSTRACT_CORNER)"
  if { $::env(ABSTRACT_CORNER) eq [lindex $::env(CORNERS) 0] } {
    write_verilog -remove_cells [find_physical_only_masters] $handoff_dir/$design.odb.v
  }
  exit 0
}

if { $step ne "sdc" } {
  error "HANDOFF_STEP is $step, expected liberty or sdc"
}

# MODE CONSTRAINTS
# The slow corner with the sign-off run's slow parasitics, so that the port
# budgets are measured against the same mean clock arrival as in that run.
set mode $::env(HANDOFF_MODE)
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The tree builder escapes the slashes in the names that it makes under a
# kept module, and the netlist and the parasitics carry them plain. The names
# are made plain in this session alone, or those nets stay unannotated.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if { [regsub -all {\\/} [$object getName] / plain] } {
    $object rename $plain
  }
}

# Flat names contain slashes, so the path divider follows the SPEF header
# while it is read.
set spef $::env(HANDOFF_SPEF)
set header [open $spef r]
set divider ""
while { [gets $header line] >= 0 } {
  if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] } {
    break
  }
}
close $header
if { $divider eq "" } {
  error "no *DIVIDER line in $spef"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# The SDC is read as the sign-off run reads it, with the clock tree built.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if { [catch { read_sdc $::env(SDC_FILE) } message] } {
  error "read_sdc $::env(SDC_FILE): $message"
}

# write_sdc writes the session's units, the kit's ps and fF, without saying
# so. The file states them on its first line, because a reader whose first
# library is in ns would otherwise take 892.8 for 892.8 ns.
set body $handoff_dir/${design}_$mode.body.sdc
write_sdc -no_timestamp -digits 4 $body
set source [open $body r]
set text [read $source]
close $source
file delete $body

foreach {quantity scale} {time 1e-12 capacitance 1e-15 resistance 1e3} {
  if { abs([sta::unit_scale $quantity] / $scale - 1.0) > 1e-6 } {
    error "the session's $quantity unit is [sta::unit_scale $quantity], not $scale"
  }
}
set sdc [open $handoff_dir/${design}_$mode.sdc w]
puts $sdc "set_units -time ps -capacitance fF -resistance kOhm"
puts -nonewline $sdc $text
close $sdc
puts "Handoff: wrote $handoff_dir/${design}_$mode.sdc"
