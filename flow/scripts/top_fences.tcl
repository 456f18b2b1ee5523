set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Fences hold the registers at the block's edges in place, because placement
# and every later legalization keep a group inside its region. A script that
# moved the registers after global placement would leave their fan-in placed
# for the old positions, and each later legalization could pull them away.
# The regions are inclusive, but legalization still keeps other cells out of
# them, so each is sized for its own cells and leaves room around it.

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]
}

proc signal_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Register that drives a net, through buffers and inverters.
proc driving_register { net } {
  for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return NULL
    }
    if { [[$driver getMaster] isSequential] } {
      return $driver
    }
    if { ![is_repeater $driver] } {
      return NULL
    }
    set net [[signal_input $driver] getNet]
  }
  return NULL
}

# Registers whose data input a net reaches through buffers and inverters and
# at most one other gate, which is the enable multiplexer of a port register.
proc loading_registers { net } {
  set found {}
  set pending [list [list $net 0]]
  for { set depth 0 } { $depth < 6 && $pending != {} } { incr depth } {
    set next {}
    foreach entry $pending {
      lassign $entry net gates
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$inst getMaster] isSequential] } {
          if { [[$iterm getMTerm] getName] == "D" } {
            lappend found $inst
          }
          continue
        }
        set through [expr { $gates + ![is_repeater $inst] }]
        if { $through > 1 } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [list [$output getNet] $through]
          }
        }
      }
    }
    set pending $next
  }
  return [lsort -unique $found]
}

proc register_area { insts } {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  return $area
}

# Depth of a strip that holds the registers at the fence density, on the
# site or row grid, and never under the minimum.
proc strip_depth { insts length step } {
  set depth [expr { [register_area $insts] / ($length * $::env(TOP_FENCE_DENSITY)) }]
  set minimum [expr { $::env(TOP_FENCE_MINIMUM) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set depth [expr { max($depth, $minimum) }]
  return [expr { int(ceil($depth / $step)) * $step }]
}

proc add_fence { name insts x0 y0 x1 y1 } {
  if { $insts == {} } {
    puts "Fence $name: no registers, no region"
    return
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [expr { max($x0, [$core xMin]) }]
  set y0 [expr { max($y0, [$core yMin]) }]
  set x1 [expr { min($x1, [$core xMax]) }]
  set y1 [expr { min($y1, [$core yMax]) }]

  # Edges go inward onto the site and row grid, or the placement check counts
  # a cell that straddles an edge as outside its region.
  set row [lindex [$block getRows] 0]
  lassign [$row getOrigin] origin_x origin_y
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set x0 [expr { $origin_x + int(ceil(double($x0 - $origin_x) / $site_width)) * $site_width }]
  set x1 [expr { $origin_x + int(floor(double($x1 - $origin_x) / $site_width)) * $site_width }]
  set y0 [expr { $origin_y + int(ceil(double($y0 - $origin_y) / $row_height)) * $row_height }]
  set y1 [expr { $origin_y + int(floor(double($y1 - $origin_y) / $row_height)) * $row_height }]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  set area [expr { double($x1 - $x0) * ($y1 - $y0) }]
  puts [format "Fence %-22s %4d cells in %7.2f %7.2f %7.2f %7.2f, %4.1f%% full" $name [llength $insts] \
    [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }] \
    [expr { 100.0 * [register_area $insts] / $area }]]
}

set claimed {}
proc claim { insts } {
  upvar claimed claimed
  set fresh {}
  foreach inst $insts {
    if { ![dict exists $claimed $inst] } {
      dict set claimed $inst 1
      lappend fresh $inst
    }
  }
  return $fresh
}

# AHB BLOCK
# The AHB-Lite block goes to the west end of the channel between the west
# slices, beside its pins. Its registers are those on hclk, and the module
# that holds most of them brings its logic along.
set hclk_net [[$block findBTerm hclk] getNet]
set ahb_members {}
set modules [dict create]
foreach iterm [$hclk_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isSequential] } {
    lappend ahb_members $inst
    set path [split [$inst getName] /]
    if { [llength $path] > 1 } {
      dict incr modules [lindex $path 0]
    }
  }
}
if { [dict size $modules] > 0 } {
  set ahb_module [lindex [lsort -stride 2 -index 1 -integer -decreasing $modules] 0]
  foreach inst [$block getInsts] {
    if { [string first "$ahb_module/" [$inst getName]] == 0 && [[$inst getMaster] getType] == "CORE" } {
      lappend ahb_members $inst
    }
  }
  puts "Fence ahb: registers on hclk and the cells of $ahb_module"
}
set ahb_members [claim [lsort -unique $ahb_members]]

set west_slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ire_slice" && [[$inst getBBox] xMax] < ([$core xMin] + [$core xMax]) / 2 } {
    lappend west_slices $inst
  }
}
set halo_x [expr { int($::env(TOP_HALO) * $dbu) }]
set halo_y $halo_x
set channel_y0 [expr { [tcl::mathfunc::min {*}[lmap s $west_slices { [$s getBBox] yMax }]] + $halo_y }]
set channel_y1 [expr { [tcl::mathfunc::max {*}[lmap s $west_slices { [$s getBBox] yMin }]] - $halo_y }]

# A band along the north side of the channel stays free for the buffers of
# the AHB pins' nets.
set ahb_y1 [expr { $channel_y1 - int($::env(TOP_AHB_BAND) * $dbu) }]
set ahb_length [strip_depth $ahb_members [expr { $ahb_y1 - $channel_y0 }] $site_width]
add_fence ahb $ahb_members [$core xMin] $channel_y0 [expr { [$core xMin] + $ahb_length }] $ahb_y1

# STREAM PORT REGISTERS
# A strip along the core's south edge under each stream's pins.
foreach {name patterns} {stream_in {in_*} stream_out {out_*}} {
  set registers {}
  set pins_x0 [$core xMax]
  set pins_x1 [$core xMin]
  set unregistered {}
  foreach bterm [$block getBTerms] {
    if { ![string match $patterns [$bterm getName]] } {
      continue
    }
    set box [$bterm getBBox]
    set pins_x0 [expr { min($pins_x0, [$box xMin]) }]
    set pins_x1 [expr { max($pins_x1, [$box xMax]) }]
    set net [$bterm getNet]
    if { [$bterm getIoType] == "INPUT" } {
      set found [loading_registers $net]
    } else {
      set found [driving_register $net]
      if { $found == "NULL" } {
        set found {}
      }
    }
    if { $found == {} } {
      lappend unregistered [$bterm getName]
    }
    lappend registers {*}$found
  }
  foreach {fence pattern} $::env(TOP_FENCE_EXTRA) {
    if { $fence != $name } {
      continue
    }
    set matched 0
    foreach inst [$block getInsts] {
      if { [string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] } {
        lappend registers $inst
        incr matched
      }
    }
    if { $matched == 0 } {
      utl::error FLW 945 "TOP_FENCE_EXTRA: $pattern names no register for fence $name"
    }
    puts "Fence $name: $matched registers of $pattern join it"
  }
  set registers [claim [lsort -unique $registers]]
  if { $unregistered != {} } {
    puts "Fence $name: no register next to [join $unregistered {, }]"
  }
  set depth [strip_depth $registers [expr { $pins_x1 - $pins_x0 }] $row_height]
  add_fence $name $registers $pins_x0 [$core yMin] $pins_x1 [expr { [$core yMin] + $depth }]
}

# PARTITION INPUT REGISTERS
# Each partition input is driven from a register in the channel or region
# beside the pin's edge, so a crossing is register, wire, register.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni {ire_slice ire_project} } {
    continue
  }
  set box [$inst getBBox]
  set by_side [dict create]
  set undriven 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set register [driving_register [$iterm getNet]]
    if { $register == "NULL" } {
      incr undriven
      continue
    }
    set pin [$iterm getBBox]
    set distance [dict create \
      west [expr { [$pin xMin] - [$box xMin] }] \
      east [expr { [$box xMax] - [$pin xMax] }] \
      south [expr { [$pin yMin] - [$box yMin] }] \
      north [expr { [$box yMax] - [$pin yMax] }]]
    dict lappend by_side [lindex [lsort -stride 2 -index 1 -integer $distance] 0] $register
  }
  puts "Fence [$inst getName]: $undriven inputs come straight from ports or logic"

  dict for {side registers} $by_side {
    set shared [expr { [llength [lsort -unique $registers]] }]
    set registers [claim [lsort -unique $registers]]
    if { [llength $registers] < $shared } {
      puts "Fence [$inst getName] $side: [expr { $shared - [llength $registers] }] registers already serve another edge"
    }
    set name "[$inst getName]_$side"
    switch $side {
      east {
        set x0 [expr { [$box xMax] + $halo_x }]
        set x1 [expr { $x0 + [strip_depth $registers [$box getDY] $site_width] }]
        add_fence $name $registers $x0 [$box yMin] $x1 [$box yMax]
      }
      west {
        set x1 [expr { [$box xMin] - $halo_x }]
        set x0 [expr { $x1 - [strip_depth $registers [$box getDY] $site_width] }]
        add_fence $name $registers $x0 [$box yMin] $x1 [$box yMax]
      }
      south {
        set y1 [expr { [$box yMin] - $halo_y }]
        set y0 [expr { $y1 - [strip_depth $registers [$box getDX] $row_height] }]
        add_fence $name $registers [$box xMin] $y0 [$box xMax] $y1
      }
      north {
        set y0 [expr { [$box yMax] + $halo_y }]
        set y1 [expr { $y0 + [strip_depth $registers [$box getDX] $row_height] }]
        add_fence $name $registers [$box xMin] $y0 [$box xMax] $y1
      }
    }
  }
}
