# Port budgets count from the mean clock arrival at the port registers, which
# the SDC reads from the built tree, so it is read again here and timing is
# repaired against the tree before the database is written.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
source [file join [file dirname [info script]] timing_report.tcl]
report_placement 4_cts
