# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5 that are also the partition's supply pins,
# so the top level joins them from M6 without a ring.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_STRAP_PITCH) -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MEMORY GRID
# The memories obstruct M1 to M4 only, so the core straps cross them. Their
# supply pins are M4 bars across the full width, and this grid only drops
# M4-M5 vias where a strap crosses a bar. At a strap pitch under 5.7 um every
# memory, even the 6.08 um wide one, lies under a strap of each net.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend memories [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memory -voltage_domains CORE -macro -cells [lsort -unique $memories] \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid memory -layers {M4 M5}
