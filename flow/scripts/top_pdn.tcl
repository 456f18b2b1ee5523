set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# MESH
# M1 and M2 rails and M5 straps exist only where the top has rows: the
# channels and the top region. The partitions' abstracts block M1 to M5, so
# the M5 straps stop at their edges. M6 to M9 run over the whole die. M9 is
# the top's supply pin layer, where the bumps land every 50 um for each net,
# so each net has an M9 strap every 25 um.
#
# The partitions draw their current up through the M6 rows that cross their
# M5 straps. With M6 every 5.4 um, M7 every 10.8 um and M8 every 25 um, the
# top's drop at the slices' straps read 3.1 to 4.4% with each partition's
# current spread as its own run feeds it (scripts/ir_spread.py), against the
# 3% of top and partition together. M6 to M8 have twice the straps here, and
# M8 carries no signal.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 4.0

# The default via arrays break the cut spacing rules on V6 and V8, so those
# two connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions' supply pins are their own M5 straps. The top's M6 straps
# cross them, and this grid only adds the vias.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ire_slice ire_project} \
  -halo "$halo_x $halo_y $halo_x $halo_y"
add_pdn_connect -grid partitions -layers {M5 M6}

# MEMORY GRID
# The input buffer memories have M4 supply bars across their full width,
# joined by M5 straps of their own as in the partitions.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo "$halo_x $halo_y $halo_x $halo_y" -grid_over_boundary
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 0.5
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
