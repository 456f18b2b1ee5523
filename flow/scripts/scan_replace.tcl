set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE AND TIE-OFFS
set scan_en_net [[$block findBTerm scan_en] getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt] } {
    lappend flops [list $inst $drive $vt]
  }
}

set flop_count [llength $flops]
set chain_length [expr { ($flop_count + $::env(SCAN_CHAINS) - 1) / $::env(SCAN_CHAINS) }]
if { $chain_length > $::env(SCAN_CHAIN_LIMIT) } {
  utl::warn FLW 900 "$flop_count flops need chains of $chain_length, over $::env(SCAN_CHAIN_LIMIT)"
}

# Each future chain gets one tie-low on its SI pins until the chains are
# stitched. The nets are dont_touch so that repair does not buffer them.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_nets {}
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set tie [odb::dbInst_create $block $tie_master scan_tie_$chain]
  set net [odb::dbNet_create $block scan_si_$chain]
  [$tie findITerm $tie_port] connect $net
  lappend tie_nets $net
}

# SWAP TO SCAN FLOPS
# SDFH has the same QN function as DFFHQN when SE is low, but two more pins,
# so swapMaster refuses it and each flop is rebuilt under its own name.
set index 0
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
  [$scan_flop findITerm SI] connect [lindex $tie_nets [expr { $index / $chain_length }]]
  incr index
}

foreach net $tie_nets {
  set_dont_touch [get_nets [$net getName]]
}

puts "Scan: $flop_count flops replaced, $::env(SCAN_CHAINS) chains of at most $chain_length"
