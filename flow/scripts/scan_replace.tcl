set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE AND TIE-OFF
set scan_en_net [[$block findBTerm scan_en] getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# The flops of the reset synchronizers stay plain flops, since a scan mux in
# front of them would let the scan enable reach the reset of the domain.
set flops {}
set kept 0
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt] } {
    if { [string match *reset_sync* [$inst getName]] } {
      incr kept
      continue
    }
    lappend flops [list $inst $drive $vt]
  }
}

# Every SI pin waits on one tie-low until the chains are stitched after global
# placement. The net is dont_touch so that repair does not buffer it.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $tie_net

# SWAP TO SCAN FLOPS
# SDFH has the same QN function as DFFHQN when SE is low, but two more pins,
# so swapMaster refuses it and each flop is rebuilt under its own name.
foreach flop $flops {
  lassign $flop inst drive vt
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  [$scan_flop findITerm SI] connect $tie_net
}
set_dont_touch [get_nets scan_si_tie]

puts "Scan: [llength $flops] flops replaced, $kept reset synchronizer flops kept"
