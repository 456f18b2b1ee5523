set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_project}
set judge_clock [expr { $corner eq "ss" }]
set failures {}

set start [clock seconds]
proc stage { name } {
  puts "flat_timing: $name at [expr { [clock seconds] - $::start }] s"
}

proc fail { item } {
  lappend ::failures $item
  puts "FLAT FAIL_ITEM $item"
}

proc verdict {} {
  if { [llength $::failures] } {
    puts "FLAT FAIL [join $::failures {; }]"
    exit 1
  }
  puts "FLAT PASS"
  exit 0
}

# LIBRARIES
# Standard cells first, so that the session's units are the kit's (ps, fF).
# The kit's SIMPLE libraries carry timing groups on output pins (1212), which
# the timer ignores.
suppress_msg 1212
set lib_dir $::env(FLAT_LIB_DIR)
set corner_tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group stamp suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
    set lib $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$stamp$suffix
    if { ![file exists $lib] } {
      fail "missing Liberty $lib"
      continue
    }
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_128x64} {
  set lib $lib_dir/$macro.lib
  if { ![file exists $lib] } {
    fail "missing Liberty $lib"
    continue
  }
  read_liberty $lib
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  if { ![file exists $netlist] } {
    fail "missing netlist $netlist"
    continue
  }
  read_verilog $netlist
}

# Cells without Liberty become black boxes, and only physical cells (taps,
# fillers, decaps) may be among them. Their per-instance warnings (198, 199)
# are left out, and the black boxes are listed instead.
suppress_msg 198 199
if { [catch { link_design ire_top } message] } {
  fail "link: $message"
  verdict
}
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if { ![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL" } {
    dict incr black_boxes [get_property $cell ref_name]
  }
}
dict for {name count} $black_boxes {
  if { [string match {TAPCELL*} $name] || [string match {FILLER*} $name] || [string match {DECAP*} $name] } {
    puts "FLAT physical_cells $name $count"
  } else {
    fail "$count instances of $name have no Liberty cell"
  }
}

# Every partition must be linked as its gate netlist, never as a Liberty cell.
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if { $cell eq "" } {
    fail "no instance $instance"
  } elseif { ![get_property $cell is_hierarchical] } {
    fail "$instance is a leaf cell [get_property $cell ref_name], not a gate netlist"
  } else {
    set count [llength [get_cells -quiet $instance/*]]
    puts "FLAT instance $instance [get_property $cell ref_name] $count cells"
    if { $count == 0 } {
      fail "$instance is empty"
    }
  }
}
if { [llength $failures] } {
  verdict
}

# PARASITICS
stage parasitics
set parasitics [list {} $::env(FLAT_TOP_SPEF)]
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  lappend parasitics $instance $::env(FLAT_SLICE_SPEF)
}
lappend parasitics u_project $::env(FLAT_PROJECT_SPEF)
foreach {instance spef} $parasitics {
  if { ![file exists $spef] } {
    fail "missing parasitics $spef"
    continue
  }
  set path [expr { $instance eq "" ? {} : [list -path $instance] }]
  if { [catch { read_spef {*}$path $spef } message] } {
    fail "read_spef $spef: $message"
  }
}
if { [llength $failures] } {
  verdict
}

# CONSTRAINTS
# clk and hclk are asynchronous and their crossings are bounded by
# set_max_delay, so the warning that they share no period (1010) is expected.
# The SDC measures port budgets on the built tree only with clock_tree_built.
stage constraints
suppress_msg 1010
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  if { [catch { read_sdc $sdc } message] } {
    fail "read_sdc $sdc: $message"
    verdict
  }
}
set_propagated_clock [all_clocks]

# SHIFT MODE
# The top's SDC leaves the scan enable free in shift, so that its path to
# every SE pin of the engine is timed at the shift period; func holds it low.

# ANNOTATION
# A driver with no load has nothing to annotate, so the unannotated drivers
# are counted only when they drive a wire. Every listed name must resolve.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file [open $out_dir/parasitics.txt w]
puts $annotation_file $annotation
close $annotation_file

proc drives_wire { pin } {
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  set wire 0
  while { [$edges has_next] } {
    if { [[$edges next] role] eq "wire" } {
      set wire 1
      break
    }
  }
  $edges finish
  return $wire
}

set section ""
set found {}
set listed {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section] } {
    dict set found $section $count
    dict set listed $section 0
  } elseif { $section ne "" && [regexp {^ (\S+)$} $line -> name] } {
    dict incr listed $section
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      fail "report_parasitic_annotation lists $name, which is no pin"
    } elseif { $section eq "unannotated" && ![drives_wire $pin] } {
      incr unloaded
    }
  } elseif { $line ne "" && ![regexp {^  \S+$} $line] } {
    fail "unparsed line in report_parasitic_annotation: $line"
  }
}
if { [lsort [dict keys $found]] ne {{partially unannotated} unannotated} || $found ne $listed } {
  fail "report_parasitic_annotation counts $found but lists $listed"
} else {
  set missing [expr { [dict get $found unannotated] - $unloaded + [dict get $found {partially unannotated}] }]
  puts "FLAT unannotated_drivers [dict get $found unannotated] of which unloaded $unloaded"
  puts "FLAT partially_unannotated_drivers [dict get $found {partially unannotated}]"
  if { $missing > $::env(FLAT_UNANNOTATED_LIMIT) } {
    fail "$missing loaded drivers without full parasitics > $::env(FLAT_UNANNOTATED_LIMIT)"
  }
}

# SLACK
stage slack
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts [format "FLAT setup_wns_ps %.1f" $setup_wns]
puts [format "FLAT setup_tns_ps %.1f" [total_negative_slack -max]]
puts [format "FLAT hold_wns_ps %.1f" $hold_wns]
puts [format "FLAT hold_tns_ps %.1f" [total_negative_slack -min]]
if { $setup_wns < 0 } {
  fail [format "setup slack %.1f ps" $setup_wns]
}
if { $hold_wns < 0 } {
  fail [format "hold slack %.1f ps" $hold_wns]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out_dir/hold_paths.txt

# CROSSING PATHS
# One search through every partition pin for each check. A crossing path
# starts or ends inside a partition, so each is listed under its partitions
# by the names of its start and end points.
stage "crossing paths"
set boundary [get_pins -of_objects [get_cells $partitions]]
set crossing_file [open $out_dir/crossing.txt w]
foreach {check path_delay} {setup max hold min} {
  set paths [find_timing_paths -through $boundary -path_delay $path_delay -sort_by_slack \
    -group_path_count 500 -endpoint_path_count 1]
  if { ![llength $paths] } {
    puts "FLAT cross_${check}_wns_ps none"
    continue
  }
  puts [format "FLAT cross_%s_wns_ps %.1f" $check [get_property [lindex $paths 0] slack]]
  set worst {}
  puts $crossing_file "$check, worst [llength $paths] crossing paths"
  puts $crossing_file [format "%9s  %-60s %s" slack startpoint endpoint]
  foreach path $paths {
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $crossing_file [format "%9.1f  %-60s %s" $slack $from $to]
    foreach instance $partitions {
      if { ([string match $instance/* $from] || [string match $instance/* $to])
           && ![dict exists $worst $instance] } {
        dict set worst $instance $slack
      }
    }
  }
  puts $crossing_file ""
  foreach instance $partitions {
    if { [dict exists $worst $instance] } {
      puts [format "FLAT cross_%s_wns_ps %s %.1f" $check $instance [dict get $worst $instance]]
    } else {
      puts "FLAT cross_${check}_wns_ps $instance none in the worst [llength $paths]"
    }
  }
  report_checks -through $boundary -path_delay $path_delay -group_path_count 3 \
    -format full_clock_expanded -digits 1 >> $out_dir/crossing_paths.txt
}
close $crossing_file

# CLOCK ARRIVALS
# The edge of a sink's clock pin that launches its outputs or captures its
# inputs. A register file's write clock has no output arc.
proc active_edge { vertex } {
  set edges [$vertex out_edge_iterator]
  set active ""
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] in {"Reg Clk to Q" setup} } {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# {clock latency_ps}: the latest (max) or earliest (min) arrival of the given
# transition at the pin, less the time of the source clock edge. Clock source
# latency is part of the arrival.
proc clock_latency { pin transition side } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind] } {
      dict lappend ::tag_problems unparsed "[get_full_name $pin]: [$path tag]"
      continue
    }
    if { $kind eq "ideal" } {
      dict lappend ::tag_problems ideal "[get_full_name $pin] ($clock)"
    }
    set source_edge [expr { $mark eq "^" ? "rise" : "fall" }]
    set latency [expr { ([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12 }]
    if { ![dict exists $found $clock] || ($side eq "max" ? $latency > [dict get $found $clock] : $latency < [dict get $found $clock]) } {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

proc region { name } {
  foreach instance $::partitions {
    if { [string match $instance/* $name] } {
      return $instance
    }
  }
  return top
}

# SINKS
# Every edge-triggered register and every memory, at every level.
stage "clock arrivals"
set tag_problems {}
set sinks [all_registers -clock_pins -edge_triggered]
set memory_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
set memory_pins {}
foreach memory $memory_cells {
  set clock_pins [get_pins -of_objects $memory -filter "is_clock == 1"]
  if { ![llength $clock_pins] } {
    fail "memory [get_full_name $memory] has no clock pin"
  }
  lappend memory_pins {*}$clock_pins
}
set sink_names [lmap pin $sinks { get_full_name $pin }]
foreach pin $memory_pins {
  if { [get_full_name $pin] ni $sink_names } {
    lappend sinks $pin
  }
}
puts "FLAT clock_pins [llength $sinks] of which memory [llength $memory_pins]"

set csv [open $out_dir/latency.csv w]
puts $csv "pin,cell,region,clock,edge,early_ps,late_ps"
set late_all {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if { $edge eq "" } {
    fail "sink $name has no clock-to-output arc"
    continue
  }
  set late [clock_latency $pin $edge max]
  set early [clock_latency $pin $edge min]
  if { ![dict size $late] } {
    lappend unclocked $name
    continue
  }
  dict for {clock latency} $late {
    set cell [get_property [$pin instance] ref_name]
    puts $csv [format "%s,%s,%s,%s,%s,%.1f,%.1f" $name $cell [region $name] $clock $edge \
      [dict get $early $clock] $latency]
    dict lappend late_all $clock [list $latency $name]
  }
}
close $csv
if { [info exists unclocked] } {
  puts "FLAT unclocked_sinks [llength $unclocked]"
  fail "[llength $unclocked] sinks with no clock arrival, such as [lindex $unclocked 0]"
}

# INSERTION AND SKEW
set limit_insertion $::env(FLAT_INSERTION_LIMIT_PS)
set limit_skew $::env(FLAT_SKEW_LIMIT_PS)
set limit_entry $::env(FLAT_ENTRY_LIMIT_PS)
set limit_partition $::env(FLAT_PARTITION_LIMIT_PS)
set judged [expr { $judge_clock ? "judged" : "reported only, judged at SS" }]
foreach clock {clk hclk} {
  if { ![dict exists $late_all $clock] } {
    fail "clock $clock reaches no sink"
    continue
  }
  set ranked [lsort -real -index 0 [dict get $late_all $clock]]
  lassign [lindex $ranked 0] low low_pin
  lassign [lindex $ranked end] high high_pin
  set prefix [expr { $clock eq "clk" ? "" : "${clock}_" }]
  puts [format "FLAT %ssinks %d" $prefix [llength $ranked]]
  puts [format "FLAT %sinsertion_min_ps %.1f %s" $prefix $low $low_pin]
  puts [format "FLAT %sinsertion_max_ps %.1f %s" $prefix $high $high_pin]
  puts [format "FLAT %sskew_ps %.1f" $prefix [expr { $high - $low }]]
  if { $clock ne "clk" } {
    continue
  }
  puts "FLAT clock_limits $judged: insertion $limit_insertion ps, skew $limit_skew ps"
  if { $judge_clock && $high > $limit_insertion } {
    set over 0
    foreach entry $ranked {
      if { [lindex $entry 0] > $limit_insertion } {
        incr over
      }
    }
    fail [format "clk insertion %.1f ps > %s ps at %s (and %d other sinks)" $high $limit_insertion $high_pin [expr { $over - 1 }]]
  }
  if { $judge_clock && $high - $low > $limit_skew } {
    fail [format "clk skew %.1f ps > %s ps" [expr { $high - $low }] $limit_skew]
  }

  # By region, for the balance between the top and the partitions.
  set regions {}
  foreach entry $ranked {
    dict lappend regions [region [lindex $entry 1]] [lindex $entry 0]
  }
  dict for {name values} $regions {
    puts [format "FLAT region %s sinks %d min_ps %.1f max_ps %.1f" $name [llength $values] \
      [lindex $values 0] [lindex $values end]]
  }
}

# PARTITION CLOCK PINS
# A hierarchical pin has no arrival of its own, so a partition's clock entry
# is the first cell input inside it on the net of its clk pin. The wire from
# the boundary to that input counts on the top's side.
stage "partition clock pins"
foreach instance $partitions {
  set entries {}
  set pins [[get_pins $instance/clk] connected_pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [$pin is_leaf] && [$pin is_load] && [string match $instance/* [get_full_name $pin]] } {
      set latency [clock_latency $pin rise max]
      if { [dict exists $latency clk] } {
        lappend entries [list [dict get $latency clk] [get_full_name $pin]]
      }
    }
  }
  $pins finish
  if { ![llength $entries] } {
    fail "$instance/clk reaches no cell input inside the partition"
    continue
  }
  set entries [lsort -real -index 0 $entries]
  lassign [lindex $entries 0] entry_first entry_pin
  lassign [lindex $entries end] entry_last
  set inside {}
  foreach item [dict get $late_all clk] {
    if { [string match $instance/* [lindex $item 1]] } {
      lappend inside [lindex $item 0]
    }
  }
  set inside [lsort -real $inside]
  set internal [expr { [lindex $inside end] - $entry_first }]
  puts [format "FLAT partition %s entry_ps %.1f internal_max_ps %.1f sinks %d entry_pin %s" \
    $instance $entry_last $internal [llength $inside] $entry_pin]
  if { $judge_clock && $entry_last > $limit_entry } {
    fail [format "%s clock entry %.1f ps > %s ps" $instance $entry_last $limit_entry]
  }
  if { $judge_clock && $internal > $limit_partition } {
    fail [format "%s internal insertion %.1f ps > %s ps" $instance $internal $limit_partition]
  }
}

# VERDICT
puts "FLAT runtime_s [expr { [clock seconds] - $start }]"
dict for {kind pins} $tag_problems {
  fail "[llength $pins] clock arrivals $kind, such as [lindex $pins 0]"
}
verdict
