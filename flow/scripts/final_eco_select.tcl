# Chooses the cells of the setup ECO (final_eco.tcl) on the routed database
# and writes them to FINAL_ECO_LIST, one instance and its new master a line.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set margin $::env(FINAL_ECO_MARGIN)
set hold_floor $::env(FINAL_ECO_HOLD)
set db [ord::get_db]
set block [ord::get_db_block]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(FINAL_ECO_LIST).spef
write_spef $eco_spef
read_spef $eco_spef
file delete $eco_spef

set setup_before [sta::worst_slack_scene slow max]
set hold_before [sta::worst_slack_scene fast min]

# CANDIDATES
set paths [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
  -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
set candidates [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [sta::Pin_is_top_level_port $pin] || [get_property $pin direction] != "output" } {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if { $inst == "NULL" || [$inst isDoNotTouch] } {
      continue
    }
    set master [$inst getMaster]
    if { [$master getType] != "CORE" || [$master isSequential] } {
      continue
    }
    if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt] } {
      continue
    }
    set twin [$db findMaster ${stem}SL]
    if { $twin == "NULL" } {
      continue
    }
    dict set candidates $name [list $inst $master $twin $pin]
  }
}
puts "Final ECO: [llength $paths] paths within $margin ps at the slow corner, [dict size $candidates] cells to swap"

# SWAPS
proc worst_hold { pin } {
  set worst [find_timing_paths -path_delay min -scenes fast -through $pin -group_path_count 1]
  if { ![llength $worst] } {
    return 1e30
  }
  return [get_property [lindex $worst 0] slack]
}
set hold_was [dict create]
dict for {name entry} $candidates {
  lassign $entry inst master twin pin
  dict set hold_was $name [worst_hold $pin]
  $inst swapMaster $twin
}
set kept 0
set list [open $::env(FINAL_ECO_LIST) w]
dict for {name entry} $candidates {
  lassign $entry inst master twin pin
  set hold [worst_hold $pin]
  if { $hold < $hold_floor && $hold < [dict get $hold_was $name] } {
    $inst swapMaster $master
    incr kept
    puts [format "Final ECO: %s kept as %s, hold %.1f ps as SLVT" $name [$master getName] $hold]
  } else {
    puts $list [list $name [$twin getName]]
    puts [format "Final ECO: %s %s -> %s" $name [$master getName] [$twin getName]]
  }
}
close $list

set setup_after [sta::worst_slack_scene slow max]
set hold_after [sta::worst_slack_scene fast min]
puts [format "Final ECO: %d cells to swap, %d kept; worst setup %.1f -> %.1f ps, worst hold %.1f -> %.1f ps" \
  [expr { [dict size $candidates] - $kept }] $kept \
  [expr { $setup_before * 1e12 }] [expr { $setup_after * 1e12 }] \
  [expr { $hold_before * 1e12 }] [expr { $hold_after * 1e12 }]]
