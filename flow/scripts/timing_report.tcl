# Slow-corner timing, utilization and Vt mix, written beside the flow's reports.
proc report_placement { name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report $::env(REPORTS_DIR)/${name}_summary.rpt
  set out [open $report w]

  # TIMING
  set wns [expr { [sta::worst_slack_scene slow max] * 1e12 }]
  set tns [expr { [sta::total_negative_slack_scene_cmd slow max] * 1e12 }]
  puts $out [format "worst slack (slow, setup) %.1f ps" $wns]
  puts $out [format "total negative slack      %.1f ps" $tns]
  puts $out ""
  puts $out [format "%-9s %-6s %-60s %s" slack depth startpoint endpoint]
  set paths [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
    -group_path_count 5 -endpoint_path_count 1]
  foreach path $paths {
    set depth 0
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if { ![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] == "output" } {
        incr depth
      }
    }
    puts $out [format "%-9.1f %-6d %-60s %s" [get_property $path slack] $depth \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }

  # UTILIZATION
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  set cell_area 0.0
  set macro_area 0.0
  set vt_count [dict create R 0 L 0 SL 0]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master getType] == "BLOCK" } {
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt] } {
      dict incr vt_count $vt
    }
  }
  puts $out ""
  puts $out [format "core area                 %.1f um2" $core_area]
  puts $out [format "standard cells and taps   %.1f um2, %d instances" $cell_area $cells]
  puts $out [format "macros                    %.1f um2" $macro_area]
  puts $out [format "utilization               %.1f %%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
  foreach vt {R L SL} {
    puts $out [format "Vt %-3s                    %d cells, %.1f %%" $vt [dict get $vt_count $vt] \
      [expr { 100.0 * [dict get $vt_count $vt] / max($cells, 1) }]]
  }
  close $out

  report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout} >> $report
  puts [exec cat $report]
}
