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
    # The database names escape the brackets that the timer's names show,
    # so the instance is taken from the timer's object.
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$inst getName]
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

# SLEW
# A pin over its slew limit gets the SLVT twin of the cell that drives its
# net, which drives harder. A swap that takes the hold slack through the
# driver below the floor, or below what it was, is undone.
set slew_report $::env(FINAL_ECO_LIST).slew
report_check_types -max_slew -violators > $slew_report
set handle [open $slew_report r]
set drivers [dict create]
foreach line [split [read $handle] "\n"] {
  if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - pin_name] } {
    continue
  }
  set iterm [$block findITerm $pin_name]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    continue
  }
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      dict set drivers [[$other getInst] getName] $other
    }
  }
}
close $handle
file delete $slew_report
set slew_before [sta::max_slew_violation_count]
set slew_swaps 0
dict for {name driver} $drivers {
  set inst [$driver getInst]
  set master [$inst getMaster]
  # A dont_touch driver may take its twin here too: the twin keeps the
  # cell, its place, pins and nets, which is what dont_touch holds for A1.
  # The top's st_spare_receiver, which drives the net st_spare from the
  # project's pin to the STATUS read group, read 356.8 ps of slew at
  # st_spare_load/A against 320 ps at SS (top of commit 823dea6).
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt] } {
    puts "Final ECO: slew at the net of $name left, its driver has no twin to take"
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if { $twin == "NULL" } {
    continue
  }
  set pin [get_pins $name/[[$driver getMTerm] getName]]
  set hold_was [worst_hold $pin]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $kept
  set hold [worst_hold $pin]
  if { $hold < $hold_floor && $hold < $hold_was } {
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
    puts [format "Final ECO: %s kept as %s for slew, hold %.1f ps as SLVT" $name [$master getName] $hold]
    continue
  }
  puts $list [list $name [$twin getName]]
  puts [format "Final ECO: slew, %s %s -> %s" $name [$master getName] [$twin getName]]
  incr slew_swaps
}
puts "Final ECO: $slew_swaps drivers swapped for slew, pins over their limit $slew_before -> [sta::max_slew_violation_count]"

# HOLD
# A hold path that the route left below FINAL_ECO_HOLD_TARGET ps (0 unless
# set) is mended on its clocks, with footprint twins only: a buffer on the
# capture branch that the launch clock does not pass gets its faster twin
# (capture earlier), or else a buffer on the launch branch that the capture
# clock does not pass gets its slower twin (launch later). A swap stands
# only if the path's slack rises, the worst
# hold of the design does not fall and the worst setup stays above the
# margin or where it was; swaps that raise the path's slack but leave it
# short stand too, and the next cell is tried. The target covers the flow's timing reading up to
# a few ps more optimistic than sign-off's.
if { [info exists ::env(FINAL_ECO_HOLD_TARGET)] } {
  set hold_target $::env(FINAL_ECO_HOLD_TARGET)
} else {
  set hold_target 0
}
proc clock_chain { inst } {
  set chain {}
  set iterm [$inst findITerm CLK]
  while { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    set driver "NULL"
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set cell [$driver getInst]
    lappend chain $cell
    set iterm "NULL"
    foreach input [$cell getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" && [[$input getNet] getSigType] == "CLOCK" } {
        set iterm $input
      }
    }
  }
  return $chain
}
# The twin one Vt step faster (toward SLVT) or slower (toward RVT).
proc vt_twin { master direction } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt] } {
    return "NULL"
  }
  set order {R L SL}
  set index [expr { [lsearch -exact $order $vt] + $direction }]
  if { $index < 0 || $index >= [llength $order] } {
    return "NULL"
  }
  return [[ord::get_db] findMaster $stem[lindex $order $index]]
}
# Path slacks from get_property and -slack_max are in the library's unit
# (ps in ASAP7); worst_slack_scene gives seconds.
set hold_swaps 0
set hold_paths [find_timing_paths -path_delay min -scenes fast -sort_by_slack -slack_max $hold_target \
  -group_path_count 100 -endpoint_path_count 1]
puts "Final ECO: [llength $hold_paths] hold paths below $hold_target ps at the fast corner"
# A swap times the design again and leaves the path objects stale, so each
# path's ends and slack are read first.
set hold_ends {}
foreach path $hold_paths {
  set endpoint [get_property $path endpoint]
  set startpoint [get_property $path startpoint]
  set capture "NULL"
  set launch "NULL"
  if { ![sta::Pin_is_top_level_port $endpoint] } {
    set capture [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
  }
  if { ![sta::Pin_is_top_level_port $startpoint] } {
    set launch [sta::sta_to_db_inst [get_cells -of_objects $startpoint]]
  }
  lappend hold_ends [list $endpoint [get_full_name $endpoint] [get_property $path slack] $capture $launch]
}
foreach end $hold_ends {
  lassign $end endpoint endpoint_name was capture launch
  if { $capture == "NULL" || $launch == "NULL" } {
    puts "Final ECO: hold at $endpoint_name has no flop at both ends, left"
    continue
  }
  set launch_chain [clock_chain $launch]
  set capture_chain [clock_chain $capture]
  set tries {}
  foreach cell $capture_chain {
    if { [lsearch -exact $launch_chain $cell] < 0 } {
      lappend tries [list $cell 1]
    }
  }
  foreach cell $launch_chain {
    if { [lsearch -exact $capture_chain $cell] < 0 } {
      lappend tries [list $cell -1]
    }
  }
  set mended 0
  foreach try $tries {
    lassign $try cell direction
    if { [$cell isDoNotTouch] } {
      continue
    }
    set master [$cell getMaster]
    set twin [vt_twin $master $direction]
    if { $twin == "NULL" } {
      continue
    }
    set setup_now [sta::worst_slack_scene slow max]
    set hold_now [sta::worst_slack_scene fast min]
    $cell swapMaster $twin
    set closed [get_property [lindex [find_timing_paths -to $endpoint -path_delay min -scenes fast] 0] slack]
    set setup_new [sta::worst_slack_scene slow max]
    set hold_new [sta::worst_slack_scene fast min]
    if { $closed > $was && $hold_new >= $hold_now && $setup_new * 1e12 >= min($setup_now * 1e12, $margin) } {
      puts $list [list [$cell getName] [$twin getName]]
      puts [format "Final ECO: hold at %s %.1f -> %.1f ps, %s %s -> %s" $endpoint_name \
        $was $closed [$cell getName] [$master getName] [$twin getName]]
      incr hold_swaps
      set was $closed
      if { $closed >= $hold_target } {
        set mended 1
        break
      }
      continue
    }
    $cell swapMaster $master
  }
  if { !$mended } {
    puts [format "Final ECO: hold at %s left at %.1f ps" $endpoint_name $was]
  }
}
close $list

set setup_after [sta::worst_slack_scene slow max]
set hold_after [sta::worst_slack_scene fast min]
puts [format "Final ECO: %d cells to swap for setup, %d kept, %d for hold; worst setup %.1f -> %.1f ps, worst hold %.1f -> %.1f ps" \
  [expr { [dict size $candidates] - $kept }] $kept $hold_swaps \
  [expr { $setup_before * 1e12 }] [expr { $setup_after * 1e12 }] \
  [expr { $hold_before * 1e12 }] [expr { $hold_after * 1e12 }]]
