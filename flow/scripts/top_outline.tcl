set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "no abstract for $name among the LEFs"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# OUTLINE FROM THE ABSTRACTS
# West slices, centre column and east slices side by side, north and south
# slices one above the other, with one channel between neighbours. The
# partition flows set their outlines from measured utilization, so the die is
# worked out here from the abstracts that were read.
lassign [master_size ire_slice] slice_width slice_height
lassign [master_size ire_project] project_width project_height
lassign [master_size fakeram_256x128] memory_width memory_height

set site NULL
foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

set channel $::env(TOP_CHANNEL)
set margin_x [expr { ceil($::env(TOP_MARGIN) / $site_width) * $site_width }]
set margin_y [expr { ceil($::env(TOP_MARGIN) / $row_height) * $row_height }]

# The core is rounded down to whole sites and rows. place_macro then moves
# each partition by up to a track pitch to put its pins on track, so each
# vertical channel is planned 0.1 um narrower and never ends up wider than
# the limit.
set snap 0.1
set core_width [expr { floor((2 * $slice_width + $project_width + 2 * ($channel - $snap)) / $site_width) * $site_width }]
set core_height [expr { floor((2 * $slice_height + $channel) / $row_height) * $row_height }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

# The input buffer memories stand in the region under the project, with room
# for the stream registers below them and the broadcast logic above.
set region_height [expr { $core_height - $project_height - $channel }]
set region_need [expr { $memory_height + $::env(TOP_MEMORY_LIFT) + $::env(TOP_MEMORY_HEADROOM) }]
if { $region_height < $region_need } {
  error [format "top region is %.1f um high, the input buffer needs %.1f" $region_height $region_need]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "Outline: slice %.2f x %.2f, project %.2f x %.2f" $slice_width $slice_height $project_width $project_height]
puts [format "Outline: die %.2f x %.2f (ratio %.2f), top region %.2f high" \
  $die_width $die_height [expr { $die_width / $die_height }] $region_height]
puts "Outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
