# LONG WIRES
# After extraction the top read up to 381 ps of slew, against 320 ps, at the
# ends of channel nets of 73 to 152 um driven by BUFx2 and INVx1 cells, which
# the global route's estimate had passed. Wires longer than REPAIR_MAX_WIRE
# um are buffered here whatever the estimate says.
global_route -start_incremental
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE) -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_long_wires.rpt
