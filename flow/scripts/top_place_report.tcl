source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set out [open $::env(TOP_REPORT) w]

proc say { channel text } {
  puts $channel $text
  puts $text
}

# AREAS
# The top region is the centre column under the project, less the channel
# between them. Every other row outside the partitions is channel.
set project NULL
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ire_project" } {
    set project $inst
  }
}
set project_box [$project getBBox]
set region_x0 [$project_box xMin]
set region_x1 [$project_box xMax]
set region_y0 [$core yMin]
set region_y1 [expr { [$project_box yMin] - int($::env(TOP_CHANNEL) * $dbu) }]

proc in_region { x y } {
  upvar region_x0 x0 region_x1 x1 region_y0 y0 region_y1 y1
  return [expr { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 }]
}

set site_area [dict create region 0.0 channels 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set height [expr { [$box yMax] - [$box yMin] }]
  set inside [expr { max(0, min($x1, $region_x1) - max($x0, $region_x0)) }]
  if { $y < $region_y0 || $y >= $region_y1 } {
    set inside 0
  }
  dict set site_area region [expr { [dict get $site_area region] + double($inside) * $height }]
  dict set site_area channels [expr { [dict get $site_area channels] + double($x1 - $x0 - $inside) * $height }]
}

set cell_area [dict create region 0.0 channels 0.0]
set cell_count [dict create region 0 channels 0]
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master getType] == "BLOCK" } {
    if { [$master getName] == "fakeram_256x128" } {
      set memory_area [expr { $memory_area + $area }]
    }
    continue
  }
  set box [$inst getBBox]
  set where [expr { [in_region [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]] ? "region" : "channels" }]
  dict set cell_area $where [expr { [dict get $cell_area $where] + $area }]
  dict incr cell_count $where
}

set square [expr { double($dbu) * $dbu }]
say $out "Utilization (standard cells over free row area)"
foreach where {region channels} {
  say $out [format "  %-9s %6d cells %9.1f um2 of %9.1f um2 rows  %5.1f%%" $where [dict get $cell_count $where] \
    [expr { [dict get $cell_area $where] / $square }] [expr { [dict get $site_area $where] / $square }] \
    [expr { 100.0 * [dict get $cell_area $where] / [dict get $site_area $where] }]]
}
set region_total [expr { double($region_x1 - $region_x0) * ($region_y1 - $region_y0) }]
say $out [format "  top region %.1f x %.1f um, cells and memories %.1f%% of its area" \
  [expr { ($region_x1 - $region_x0) / double($dbu) }] [expr { ($region_y1 - $region_y0) / double($dbu) }] \
  [expr { 100.0 * ([dict get $cell_area region] + $memory_area) / $region_total }]]

# FENCES
say $out "Fences (registers outside their region)"
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region == "NULL" } {
    continue
  }
  set outside 0
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    set held 0
    foreach boundary [$region getBoundaries] {
      if { [$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
           [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax] } {
        set held 1
      }
    }
    if { !$held } {
      incr outside
    }
  }
  say $out [format "  %-22s %4d registers, %d outside" [$group getName] [llength [$group getInsts]] $outside]
}

# TIMING
say $out "Timing at placement, slow corner, derated"
say $out [format "  worst slack %.1f ps" [expr { [sta::worst_slack_scene slow max] * 1e12 }]]
say $out [format "  total negative slack %.1f ps" [expr { [sta::total_negative_slack_scene_cmd slow max] * 1e12 }]]
say $out "  failing endpoints [sta::endpoint_violation_count max]"
close $out

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(TOP_REPORT)
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout cap} -digits 1 >> $::env(TOP_REPORT)
