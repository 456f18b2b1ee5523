# The ECO of revision A1 (eco_a1.tcl) sources this map on a database that
# it has read itself, with A1_MAP_SOURCED set, and builds on the spares and
# nets chosen here.
set ::a1_map_sourced [expr { [info exists ::env(A1_MAP_SOURCED)] && $::env(A1_MAP_SOURCED) == 1 }]
if { !$::a1_map_sourced } {
  read_db $::env(A1_MAP_ODB)
}
set block [ord::get_db_block]
set level [$block getName]
set reach 25.0
if { [info exists ::env(A1_MAP_REACH)] && $::env(A1_MAP_REACH) != "" } {
  set reach $::env(A1_MAP_REACH)
}

set ::report ""
if { [info exists ::env(A1_MAP_REPORT)] && $::env(A1_MAP_REPORT) != "" } {
  set ::report [open $::env(A1_MAP_REPORT) w]
}
proc say { text } {
  puts $text
  if { $::report != "" } {
    puts $::report $text
  }
}

set ::failures {}
proc failure { text } {
  lappend ::failures $text
  say "  FAIL $text"
}

# NAMES AND PLACES
# Names in the database escape their brackets, and the RTL names do not.
proc plain { name } {
  return [string map {\\ ""} $name]
}

set ::nets {}
foreach net [$block getNets] {
  dict set ::nets [plain [$net getName]] $net
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc iterm_place { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    return [centre [$iterm getInst]]
  }
  return [list [microns $x] [microns $y]]
}

proc bterm_place { bterm } {
  set box [$bterm getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc distance { a b } {
  return [expr { hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) }]
}

proc place_text { xy } {
  return [format "(%.2f, %.2f)" {*}$xy]
}

proc signal_iterms { net } {
  set iterms {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Pins of a net as {text place role}, driver first.
proc net_pins { net } {
  set drivers {}
  set loads {}
  foreach iterm [signal_iterms $net] {
    set inst [$iterm getInst]
    set text "[plain [$inst getName]]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
    if { [$iterm isOutputSignal] } {
      lappend drivers [list $text [iterm_place $iterm] driver]
    } else {
      lappend loads [list $text [iterm_place $iterm] load]
    }
  }
  foreach bterm [$net getBTerms] {
    set role [expr { [$bterm getIoType] == "INPUT" ? "driver" : "load" }]
    set entry [list "port [plain [$bterm getName]]" [bterm_place $bterm] $role]
    if { $role == "driver" } {
      lappend drivers $entry
    } else {
      lappend loads $entry
    }
  }
  return [concat $drivers $loads]
}

proc driver_of { net } {
  foreach iterm [signal_iterms $net] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { master } {
  return [regexp {^(BUF|HB|CLKBUF)} [$master getName]]
}

proc is_inverter { master } {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc is_combinational { inst } {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [$master findMTerm CLK] != "NULL" } {
    return 0
  }
  return 1
}

proc input_nets { inst } {
  set nets {}
  foreach iterm [signal_iterms $inst] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc output_net { inst } {
  foreach iterm [signal_iterms $inst] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# A signal with the repair buffers behind it: every net reached from it
# through buffers carries the same value and can be tapped.
proc buffer_tree { net } {
  set tree [list $net]
  for { set i 0 } { $i < [llength $tree] } { incr i } {
    foreach iterm [signal_iterms [lindex $tree $i]] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_buffer [$inst getMaster]] } {
        set next [output_net $inst]
        if { $next != "NULL" && $next ni $tree } {
          lappend tree $next
        }
      }
    }
  }
  return $tree
}

# Nearest pin of a signal's buffer tree, as {distance net text place}.
set ::tree_pins {}
proc nearest_pin { xy net } {
  if { ![dict exists $::tree_pins $net] } {
    set pins {}
    foreach member [buffer_tree $net] {
      foreach pin [net_pins $member] {
        lappend pins [list $member {*}$pin]
      }
    }
    dict set ::tree_pins $net $pins
  }
  set best ""
  foreach pin [dict get $::tree_pins $net] {
    lassign $pin member text place
    set d [distance $xy $place]
    if { $best == "" || $d < [lindex $best 0] } {
      set best [list $d $member $text $place]
    }
  }
  return $best
}

# SIGNALS FOUND BY NAME
proc kept_net { name } {
  if { [dict exists $::nets $name] } {
    return [list [dict get $::nets $name]]
  }
  return {}
}

proc flop_pin_net { pattern pin } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [plain [$inst getName]]] } {
      set iterm [$inst findITerm $pin]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        return [list [$iterm getNet]]
      }
    }
  }
  return {}
}

# SIGNALS FOUND BY STRUCTURE
# STATUS bit 3 (shape_error_sync) enters the read mux through a gate whose
# other input is the STATUS select, shared with bits 0 to 2.
proc status_select { } {
  set start [kept_net u_ahb/shape_error_sync]
  if { $start == {} } {
    return [list {} "net u_ahb/shape_error_sync, STATUS bit 3, is missing"]
  }
  set frontier $start
  set others {}
  for { set step 0 } { $step < 4 && [llength $frontier] > 0 } { incr step } {
    set next {}
    foreach net $frontier {
      foreach iterm [signal_iterms $net] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set inputs [input_nets $inst]
        if { [llength $inputs] == 1 } {
          if { [output_net $inst] != "NULL" } {
            lappend next [output_net $inst]
          }
          continue
        }
        foreach input $inputs {
          if { $input != $net && [llength [signal_iterms $input]] > 2 && $input ni $others } {
            lappend others $input
          }
        }
      }
    }
    if { [llength $others] > 0 } {
      break
    }
    set frontier $next
  }
  if { [llength $others] != 1 } {
    set names {}
    foreach net $others {
      lappend names [plain [$net getName]]
    }
    return [list {} "[llength $others] shared select nets beside u_ahb/shape_error_sync: $names"]
  }
  return [list $others ""]
}

# STATUS bit 2 (CORE_RESET) is read through the gate of the STATUS select
# whose output reaches the D pin of hrdata_q[2] and of no other STATUS bit.
# The gate's other inputs carry the core reset level.
proc reaches { net target depth } {
  set frontier [list $net]
  for { set step 0 } { $step <= $depth && [llength $frontier] > 0 } { incr step } {
    set next {}
    foreach member $frontier {
      if { $member == $target } {
        return 1
      }
      foreach iterm [signal_iterms $member] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [is_combinational $inst] && [output_net $inst] != "NULL" } {
          lappend next [output_net $inst]
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  return 0
}

proc core_reset_level { } {
  lassign [status_select] select reason
  if { $select == {} } {
    return [list {} $reason]
  }
  set select [lindex $select 0]
  set targets {}
  foreach bit {0 1 2 3} {
    set net [flop_pin_net "^u_ahb/hrdata_q\\\[$bit\\\]" D]
    if { $net == {} } {
      return [list {} "no hrdata_q\[$bit\] flop with a D net"]
    }
    dict set targets $bit [lindex $net 0]
  }
  set levels {}
  foreach iterm [signal_iterms $select] {
    set gate [$iterm getInst]
    set output [output_net $gate]
    if { ![$iterm isInputSignal] || $output == "NULL" || ![reaches $output [dict get $targets 2] 3] } {
      continue
    }
    set other 0
    foreach bit {0 1 3} {
      if { [reaches $output [dict get $targets $bit] 3] } {
        set other 1
      }
    }
    if { $other } {
      continue
    }
    foreach input [input_nets $gate] {
      if { $input != $select && $input ni $levels } {
        lappend levels $input
      }
    }
  }
  if { [llength $levels] < 1 || [llength $levels] > 2 } {
    set names {}
    foreach net $levels {
      lappend names [plain [$net getName]]
    }
    return [list {} "[llength $levels] nets beside the STATUS select on the path to hrdata_q\[2\]: $names"]
  }
  return [list $levels ""]
}

# The read data register loads 0 outside a read, through an AOI21 ahead of
# every hrdata_q D pin whose B input is the one blocking term. That term is
# the complement of the read enable at the STATUS address.
proc read_blocked { } {
  set data [flop_pin_net {^u_ahb/hrdata_q\[4\]} D]
  if { $data == {} } {
    return [list {} "no hrdata_q\[4\] flop with a D net"]
  }
  set driver [driver_of [lindex $data 0]]
  if { $driver == "" || ![string match AOI21* [[[$driver getInst] getMaster] getName]] } {
    return [list {} "hrdata_q\[4\]/D is not driven by an AOI21"]
  }
  set blocked [[[$driver getInst] findITerm B] getNet]
  set root $blocked
  while { [set source [driver_of $root]] != "" && [is_buffer [[$source getInst] getMaster]] } {
    set root [[[$source getInst] findITerm A] getNet]
  }
  set tree [buffer_tree $root]
  set missing {}
  for { set bit 0 } { $bit < 32 } { incr bit } {
    set net [flop_pin_net "^u_ahb/hrdata_q\\\[$bit\\\]" D]
    set gate [expr { $net == {} ? "" : [driver_of [lindex $net 0]] }]
    if { $gate == "" || ![string match AOI21* [[[$gate getInst] getMaster] getName]]
         || [[[$gate getInst] findITerm B] getNet] ni $tree } {
      lappend missing $bit
    }
  }
  if { $missing != {} } {
    return [list {} "the blocking term of hrdata_q\[4\] is not on the B input of the D drivers of bits $missing"]
  }
  return [list [list $blocked] ""]
}

# The NAND2 of the STATUS select and the core ready term, which A0 has for
# the busy and pending bits: STATUS is read and the core is out of reset.
proc status_ready_n { } {
  lassign [status_select] select reason
  if { $select == {} } {
    return [list {} $reason]
  }
  lassign [core_ready] ready reason
  if { $ready == {} } {
    return [list {} $reason]
  }
  set wanted [lsort [list [lindex $select 0] [lindex $ready 0]]]
  set found {}
  foreach iterm [signal_iterms [lindex $select 0]] {
    set gate [$iterm getInst]
    if { [$iterm isInputSignal] && [string match NAND2* [[$gate getMaster] getName]]
         && [lsort [input_nets $gate]] == $wanted && [output_net $gate] != "NULL" } {
      lappend found [output_net $gate]
    }
  }
  if { [llength $found] != 1 } {
    return [list {} "[llength $found] NAND2 gates of the STATUS select and the core ready term"]
  }
  return [list $found ""]
}

# The ID register's select, low-active: the nets that are 1 for every
# index of haddr[5:2] but 0 (REG_ID). They are found by their function,
# which scripts/a1_select.py evaluates with the cells' Liberty functions on
# the netlist of the database as read here.
set ::map_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
proc id_select_n { } {
  set dir [file join $::map_root build a1_map]
  file mkdir $dir
  set netlist [file join $dir "[[ord::get_db_block] getName].select.v"]
  write_verilog $netlist
  set command [list python3 [file join $::map_root scripts a1_select.py] --netlist $netlist \
    --inputs {haddr[2] haddr[3] haddr[4] haddr[5]} --ones 0]
  if { [catch { exec {*}$command 2>@1 } output] } {
    return [list {} "scripts/a1_select.py found no ID select: [lindex [split $output \n] end]"]
  }
  set found {}
  foreach line [split $output "\n"] {
    if { [regexp {^COMPLEMENT (\S+)$} $line - name] } {
      set net [kept_net $name]
      if { $net == {} } {
        return [list {} "scripts/a1_select.py names net $name, which the database lacks"]
      }
      lappend found {*}$net
    }
  }
  if { $found == {} } {
    return [list {} "no low-active ID select in haddr\[5:2\], only: [join [split $output \n] {; }]"]
  }
  # Buffered copies of another match are reached through its buffer tree.
  set roots {}
  foreach net $found {
    set copy 0
    foreach other $found {
      if { $other != $net && $net in [buffer_tree $other] } {
        set copy 1
      }
    }
    if { !$copy } {
      lappend roots $net
    }
  }
  if { [llength $roots] != 1 } {
    return [list {} "[llength $roots] separate low-active ID selects: [lmap net $roots { plain [$net getName] }]"]
  }
  return [list $roots ""]
}

# The complement of the core reset level, as A0 reads it into the busy and
# pending bits: the NOR2 of both core_reset_level nets, or the inverter of
# the one.
proc core_ready { } {
  lassign [core_reset_level] levels reason
  if { $levels == {} } {
    return [list {} $reason]
  }
  set kind [expr { [llength $levels] == 2 ? "NOR2" : "INV" }]
  set found {}
  foreach iterm [signal_iterms [lindex $levels 0]] {
    set gate [$iterm getInst]
    if { [$iterm isInputSignal] && [string match $kind* [[$gate getMaster] getName]]
         && [lsort [input_nets $gate]] == [lsort $levels] && [output_net $gate] != "NULL" } {
      lappend found [output_net $gate]
    }
  }
  if { [llength $found] != 1 } {
    return [list {} "[llength $found] $kind gates of the core reset level"]
  }
  return [list $found ""]
}

# CLOCK OF A FLOP
# Returns the clock net, its driver, the root port and whether a clock gate
# lies on the way.
proc clock_trace { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return [list "" "" "" 0]
  }
  set leaf_net $net
  set leaf [driver_of $net]
  set leaf_text [expr { $leaf == "" ? "none" : "[plain [[$leaf getInst] getName]] [[[$leaf getInst] getMaster] getName]" }]
  set gated 0
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [plain [$leaf_net getName]] $leaf_text [$bterm getName] $gated]
      }
    }
    set driver [driver_of $net]
    if { $driver == "" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB|CLKBUF)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if { $net == "NULL" } {
      break
    }
  }
  return [list [plain [$leaf_net getName]] $leaf_text "" $gated]
}

# SPARE CELLS
# Spare groups name their cells spare_<group>_<cell>_<index>. A spare is free
# while its inputs stay on its group's tie net (the clock excepted) and its
# output drives nothing.
set kinds {SDFH NAND2 NOR2 XOR2 AOI22 AO22 INV}
set ::spares {}
set inventory {}
set busy 0
foreach inst [$block getInsts] {
  if { ![regexp {^spare_([0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] - group] } {
    continue
  }
  if { ![regexp {^([A-Z0-9]+)x} [[$inst getMaster] getName] - kind] || $kind ni $kinds } {
    continue
  }
  set free 1
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net != "NULL" && [llength [signal_iterms $net]] + [llength [$net getBTerms]] > 1 } {
        set free 0
      }
    } elseif { [[$iterm getMTerm] getName] != "CLK" } {
      if { $net == "NULL" || [plain [$net getName]] != "spare_${group}_low" } {
        set free 0
      }
    }
  }
  dict incr inventory $kind
  if { !$free } {
    incr busy
    continue
  }
  lappend ::spares [list $inst $kind [centre $inst]]
}
set ::used {}

proc nearest_spare { xy insts } {
  set best ""
  foreach inst $insts {
    set d [distance $xy [centre $inst]]
    if { $best == "" || $d < $best } {
      set best $d
    }
  }
  return $best
}

say "A1 spare map of $level"
say "Database $::env(A1_MAP_ODB)"
say [format "Reach %.1f um" $reach]
set counts {}
foreach kind $kinds {
  lappend counts "$kind [expr { [dict exists $inventory $kind] ? [dict get $inventory $kind] : 0 }]"
}
say "Spare cells: [join $counts {, }] ($busy already in use)"
say ""

# FUNCTIONS OF REVISION A1
# A function gives its name, what A1 builds, the spare kinds, the tapped
# signals each with a flag that binds the spares to them, the functions that
# feed it and the clock of its flops. st_spare in the top is not binding,
# because A1 routes it from the project's pin across the top region.
switch $level {
  ire_slice {
    set signals {
      window_columns[1] {kept_net window_columns[1]}
      window_columns[2] {kept_net window_columns[2]}
      bank_conflict[0] {kept_net u_arbiter/bank_conflict[0]}
      bank_conflict[1] {kept_net u_arbiter/bank_conflict[1]}
      bank_conflict[2] {kept_net u_arbiter/bank_conflict[2]}
      bank_conflict[3] {kept_net u_arbiter/bank_conflict[3]}
      fill_wait {kept_net fill_wait}
    }
    set functions {
      {window_compare "read priority while window_columns < 2: NOR2 of bits 2 and 1, and an inverter for its complement"
        {NOR2 INV} {{window_columns[1] 1} {window_columns[2] 1}} {} ""}
      {conflict_any "OR of the four bank conflicts: two NOR2 and a NAND2"
        {NOR2 NOR2 NAND2} {{bank_conflict[0] 1} {bank_conflict[1] 1} {bank_conflict[2] 1} {bank_conflict[3] 1}} {} ""}
      {fill_wait_or "fill_wait | (priority & any conflict): an AO22 between fill_wait and its loads"
        {AO22} {{fill_wait 1}} {window_compare conflict_any} ""}
      {grant_flip_0 "bank 0 conflict seen by the read grant, masked by the priority: an AO22 used as AND"
        {AO22} {{bank_conflict[0] 1}} {window_compare} ""}
      {grant_flip_1 "bank 1 conflict seen by the read grant, masked by the priority: an AO22 used as AND"
        {AO22} {{bank_conflict[1] 1}} {window_compare} ""}
      {grant_flip_2 "bank 2 conflict seen by the read grant, masked by the priority: an AO22 used as AND"
        {AO22} {{bank_conflict[2] 1}} {window_compare} ""}
      {grant_flip_3 "bank 3 conflict seen by the read grant, masked by the priority: an AO22 used as AND"
        {AO22} {{bank_conflict[3] 1}} {window_compare} ""}
    }
  }
  ire_project {
    set signals {
      below_low {kept_net u_output/u_requant/below_low}
      above_high {kept_net u_output/u_requant/above_high}
      s4_valid {kept_net u_output/u_requant/s4_valid}
      s4_keep {kept_net u_output/u_requant/s4_tag[0]}
      in_flight_qn[0] {flop_pin_net {^u_output/in_flight\[0\]} QN}
      in_flight_qn[1] {flop_pin_net {^u_output/in_flight\[1\]} QN}
      block_start_q {kept_net block_start_q}
      rst_n_q {kept_net rst_n_q}
      st_spare {kept_net st_spare}
    }
    set functions {
      {saturation_or "either clamp condition, below_low or above_high (kept nets): NOR2 of the two, giving the saturation low-active"
        {NOR2} {{below_low 1} {above_high 1}} {} ""}
      {saturation_enable "every term of a saturation but the clamp, low-active: AO22 as AND of s4_valid and s4_tag[0], AO22 as AND of the next with rst_n_q, AOI22 of the in_flight QN pins and block_start_q (in_flight != 0 without a block start), NAND2 of both ANDs"
        {AO22 AO22 AOI22 NAND2} {{s4_valid 1} {s4_keep 1} {in_flight_qn[0] 1} {in_flight_qn[1] 1} {block_start_q 1} {rst_n_q 1}} {saturation_or} ""}
      {flag_hold "the flag kept without a saturation, low-active: NOR2 of its QN and block_start_q, NAND2 with rst_n_q"
        {NOR2 NAND2} {{block_start_q 1} {rst_n_q 1}} {saturation_or} ""}
      {sticky_flag "flag flop on clk behind an AOI22 of the hold, the enable and the saturation, so the clear wins; bound to the clamp nets, whose path ends at its D"
        {AOI22 SDFH} {{below_low 1} {above_high 1}} {saturation_or saturation_enable flag_hold} clk}
      {st_spare_driver "inverter from the flag's QN onto st_spare, in place of the tie-low cell"
        {INV} {{st_spare 1}} {sticky_flag} ""}
    }
  }
  ire_top {
    set signals {
      st_spare {kept_net st_spare}
      status_select {status_select}
      core_reset_level {core_reset_level}
      hrdata_d4 {flop_pin_net {^u_ahb/hrdata_q\[4\]} D}
      read_blocked {read_blocked}
      core_ready {core_ready}
      status_ready_n {status_ready_n}
      id_select_n {id_select_n}
      hrdata_d0 {flop_pin_net {^u_ahb/hrdata_q\[0\]} D}
    }
    set functions {
      {st_spare_sync "two-flop synchronizer of st_spare on hclk, placed at the AHB read mux: the scan flops have QN alone, so an inverter between the stages lets the second stage hold the flag true, as the first does, and its QN gives the flag low-active"
        {SDFH SDFH INV} {{st_spare 0} {hrdata_d4 1}} {} hclk}
      {status_bit4 "STATUS bit 4 read-mux term: NAND2 with both inputs on A0's NAND2 of the STATUS select and the core ready term (STATUS read out of reset), NOR2 of the low-active flag and the read's blocking term, and an AO22 that ORs the AND of both into the bit 4 path ahead of hrdata_q[4]"
        {NAND2 NOR2 AO22} {{status_ready_n 1} {read_blocked 1} {hrdata_d4 1}} {st_spare_sync} ""}
      {id_bit0 "ID bit 0, the revision: NOR2 of the low-active ID select and the read's blocking term, and an AO22 that ORs it into the bit 0 path ahead of hrdata_q[0]"
        {NOR2 AO22} {{id_select_n 1} {read_blocked 1} {hrdata_d0 1}} {} ""}
    }
  }
  default {
    say "FAIL no A1 functions are defined for $level"
    exit 1
  }
}

# TAPPED SIGNALS
set resolved {}
say "TAPPED SIGNALS"
dict for {label how} $signals {
  set result [{*}$how]
  if { [lindex $how 0] == "kept_net" } {
    set found $result
    set reason "net [lindex $how 1] is missing"
  } elseif { [lindex $how 0] == "flop_pin_net" } {
    set found $result
    set reason "no flop matches [lindex $how 1] with a [lindex $how 2] net"
  } else {
    lassign $result found reason
  }
  dict set resolved $label $found
  if { $found == {} } {
    say "$label"
    failure "$label: $reason"
    continue
  }
  foreach net $found {
    set tree [buffer_tree $net]
    set extra [expr { [llength $tree] > 1 ? ", [expr { [llength $tree] - 1 }] buffered copies" : "" }]
    say "$label: net [plain [$net getName]]$extra"
    set pins [net_pins $net]
    foreach pin [lrange $pins 0 11] {
      lassign $pin text place role
      say [format "  %-6s %s %s" $role $text [place_text $place]]
    }
    if { [llength $pins] > 12 } {
      say "  ... [expr { [llength $pins] - 12 }] more pins"
    }
    if { [llength $pins] == 1 } {
      say "  (no other pin)"
    }
  }
}
say ""

# CHOICE OF SPARES
# Each spare is chosen once, nearest first, and must lie within the reach of
# the nearest pin of every tapped signal that is bound by it.
set chosen {}
say "FUNCTIONS"
foreach function $functions {
  lassign $function name text needs taps inputs clock
  say "$name: $text"

  set bound {}
  set loose {}
  set missing {}
  foreach tap $taps {
    lassign $tap label limited
    set found [dict get $resolved $label]
    if { $found == {} } {
      lappend missing $label
      continue
    }
    foreach net $found {
      if { [llength $found] > 1 } {
        set net_label "$label [plain [$net getName]]"
      } else {
        set net_label $label
      }
      if { $limited } {
        lappend bound [list $net_label $net]
      } else {
        lappend loose [list $net_label $net]
      }
    }
  }

  # Spares that feed this function bound it as well, so a chain of gates
  # stays together.
  set feeds {}
  foreach input $inputs {
    if { [dict exists $chosen $input] && [dict get $chosen $input] != {} } {
      lappend feeds $input
    }
  }
  if { $missing != {} } {
    failure "$name: tapped signals missing: [join $missing {, }]"
  }
  if { [llength $bound] == 0 } {
    say "  no spare chosen, since no tapped signal bounds its place"
    say ""
    continue
  }

  set counts {}
  foreach kind $needs {
    dict incr counts $kind
  }
  set picks {}
  dict for {kind count} $counts {
    set ranked {}
    set wrong ""
    foreach spare $::spares {
      lassign $spare inst spare_kind xy
      if { $spare_kind != $kind || $inst in $::used } {
        continue
      }
      set cost 0.0
      foreach tap $bound {
        set cost [expr { max($cost, [lindex [nearest_pin $xy [lindex $tap 1]] 0]) }]
      }
      foreach input $feeds {
        set cost [expr { max($cost, [nearest_spare $xy [dict get $chosen $input]]) }]
      }
      if { $kind == "SDFH" } {
        lassign [clock_trace [$inst findITerm CLK]] - - port gated
        if { $port != $clock || $gated } {
          if { $wrong == "" || $cost < [lindex $wrong 0] } {
            set wrong [list $cost $inst $port $gated]
          }
          continue
        }
      }
      lappend ranked [list $cost $inst]
    }
    set ranked [lsort -real -index 0 $ranked]

    set within 0
    foreach entry [lrange $ranked 0 [expr { $count - 1 }]] {
      if { [lindex $entry 0] <= $reach } {
        lappend ::used [lindex $entry 1]
        lappend picks [lindex $entry 1]
        incr within
      }
    }
    if { $within < $count } {
      set what [expr { $kind == "SDFH" ? "free $kind on ungated $clock" : "free $kind" }]
      set beyond [lindex $ranked $within]
      if { $beyond == "" } {
        set detail "none remaining"
      } else {
        set detail [format "closest remaining %s at %.1f um" [[lindex $beyond 1] getName] [lindex $beyond 0]]
      }
      if { $wrong != "" && [lindex $wrong 0] <= $reach } {
        lassign $wrong cost inst port gated
        append detail [format ", while %s at %.1f um is on %s%s" [$inst getName] $cost \
          [expr { $port == "" ? "no clock port" : $port }] [expr { $gated ? " through a clock gate" : "" }]]
      }
      failure "$name: needs $count $what within [format %.1f $reach] um, has $within ($detail)"
    }
  }

  foreach inst $picks {
    set xy [centre $inst]
    say [format "  spare %s %s at %s" [$inst getName] [[$inst getMaster] getName] [place_text $xy]]
    foreach tap [concat $bound $loose] {
      lassign $tap label net
      lassign [nearest_pin $xy $net] d member pin place
      set via [expr { $member == $net ? "" : " on copy [plain [$member getName]]" }]
      set note [expr { [lsearch -exact $loose $tap] >= 0 ? ", wired without a bound" : "" }]
      say [format "    %-22s %6.1f um to %s%s%s" $label $d $pin $via $note]
    }
    foreach input $feeds {
      say [format "    %-22s %6.1f um to its nearest spare" "from $input" [nearest_spare $xy [dict get $chosen $input]]]
    }
    if { [[$inst getMaster] findMTerm CLK] != "NULL" } {
      lassign [clock_trace [$inst findITerm CLK]] clock_net leaf port gated
      set own [expr { $port == $clock && !$gated ? "yes" : "no" }]
      say "    clock net $clock_net, leaf buffer $leaf, root [expr { $port == "" ? "none" : $port }][expr { $gated ? " through a clock gate" : "" }], on $clock: $own"
    }
  }
  if { [llength $picks] > 1 } {
    set span 0.0
    foreach a $picks {
      foreach b $picks {
        set span [expr { max($span, [distance [centre $a] [centre $b]]) }]
      }
    }
    say [format "  spares lie within %.1f um of each other" $span]
  }
  dict set chosen $name $picks
  say ""
}

say "SUMMARY"
if { [llength $::failures] == 0 } {
  say "PASS $level: every function of revision A1 has its nets and spares within [format %.1f $reach] um"
} else {
  foreach text $::failures {
    say "FAIL $text"
  }
  set count [llength $::failures]
  say "FAIL $level: $count [expr { $count == 1 ? "problem" : "problems" }]"
}
if { $::report != "" } {
  close $::report
}
if { $::a1_map_sourced } {
  set ::a1_chosen $chosen
  set ::a1_resolved $resolved
  return
}
exit [expr { [llength $::failures] == 0 ? 0 : 1 }]
