set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Bus bits keep their index order along the edge.
proc pin_order { a b } {
  regexp {^(.*?)(\[([0-9]+)\])?$} $a -> a_base - a_bit
  regexp {^(.*?)(\[([0-9]+)\])?$} $b -> b_base - b_bit
  if { $a_base != $b_base } {
    return [string compare $a_base $b_base]
  }
  if { $a_bit == "" || $b_bit == "" } {
    return 0
  }
  return [expr { $a_bit - $b_bit }]
}

proc exact_pattern { name } {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

proc partition_of_port { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] in {ire_slice ire_project} } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# LANDMARKS
set project NULL
set west_slices {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "ire_project" } {
    set project $inst
  } elseif { $master == "ire_slice" && [[$inst getBBox] xMax] < [$die xMax] / 2 } {
    lappend west_slices $inst
  }
}
if { $project == "NULL" || [llength $west_slices] != 2 } {
  error "pin plan needs the project and two west slices in place"
}
set column_west [microns [[$project getBBox] xMin]]
set column_east [microns [[$project getBBox] xMax]]
set centre [expr { ($column_west + $column_east) / 2.0 }]
set channel_south [microns [tcl::mathfunc::min {*}[lmap s $west_slices { [$s getBBox] yMax }]]]
set channel_north [microns [tcl::mathfunc::max {*}[lmap s $west_slices { [$s getBBox] yMin }]]]
set die_east [microns [$die xMax]]

# GROUPS
# Both streams leave on the south edge under the centre column, in_* west of
# the centre and out_* east of it, with clk at the centre and rst_n and
# scan_en beside it, because those two reach every part of the die. AHB-Lite,
# irq, hclk and hresetn enter on the west edge at the channel between the
# west slices. The chain ports take the rest of the south edge, each beside
# the side of the die whose chains it serves.
set groups {}
lappend groups [list bottom [expr { $centre - 0.5 }] [expr { $centre + 0.5 }] {clk}]
lappend groups [list bottom [expr { $centre + 0.5 }] [expr { $centre + 2.0 }] {rst_n}]
lappend groups [list bottom [expr { $centre - 2.0 }] [expr { $centre - 0.5 }] {scan_en}]
lappend groups [list bottom [expr { $column_west + 1.0 }] [expr { $centre - 17.0 }] {in_valid in_ready in_data*}]
lappend groups [list bottom [expr { $centre + 17.0 }] [expr { $column_east - 1.0 }] {out_valid out_ready out_data*}]
lappend groups [list left [expr { $channel_south + 0.5 }] [expr { $channel_north - 0.5 }] \
  {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}]

# The project's chain ports stand at the centre, between the streams and
# below its scan pins, which are on its south edge 142 um up. Among the west
# chain ports they were 244 um from those pins, and the route from
# u_project/scan_out[11] to scan_out[35] missed setup by 30.4 ps.
set scan_west {}
set scan_east {}
set scan_project_in {}
set scan_project_out {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match scan_in* $name] && ![string match scan_out* $name] } {
    continue
  }
  set partition [partition_of_port $bterm]
  if { $partition == $project } {
    if { [string match scan_in* $name] } {
      lappend scan_project_in [exact_pattern $name]
    } else {
      lappend scan_project_out [exact_pattern $name]
    }
  } elseif { $partition != "NULL" && [[$partition getBBox] xMin] > [[$project getBBox] xMax] } {
    lappend scan_east [exact_pattern $name]
  } else {
    lappend scan_west [exact_pattern $name]
  }
}
lappend groups [list bottom [expr { $centre - 16.0 }] [expr { $centre - 2.0 }] $scan_project_in]
lappend groups [list bottom [expr { $centre + 2.0 }] [expr { $centre + 16.0 }] $scan_project_out]
lappend groups [list bottom 2.0 [expr { $column_west - 2.0 }] $scan_west]
if { $scan_east != {} } {
  lappend groups [list bottom [expr { $column_east + 2.0 }] [expr { $die_east - 2.0 }] $scan_east]
}

# CONSTRAINTS
set placed {}
foreach group $groups {
  lassign $group edge start end patterns
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [$bterm getSigType] in {POWER GROUND} || $name in $placed } {
        continue
      }
      if { [string match $pattern $name] } {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -command pin_order [lsort -dictionary $matched]]
    lappend placed {*}$matched
  }
  if { $names == {} } {
    error "pin group {$patterns} matches no port"
  }
  set region [format "%s:%.2f-%.2f" $edge $start $end]
  set_io_pin_constraint -region $region -pin_names $names
  if { [llength $names] > 1 } {
    set_io_pin_constraint -group -order -pin_names $names
  }
  puts "Pins: [llength $names] on $region, from [lindex $names 0] to [lindex $names end]"
}

# EVERY PORT PLANNED
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed } {
    error "port [$bterm getName] is not in the pin plan"
  }
}
