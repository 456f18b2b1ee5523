# The swap rebuilds every flop under its own name, and the timing engine then
# drops the old pins from each path exception. An exception whose pin list
# empties would cover every path of its clock, so the constraints are written
# out before the swap and read back onto the rebuilt flops.
set before_scan $::env(OBJECTS_DIR)/top_before_scan.sdc
write_sdc -no_timestamp $before_scan

source [file join [file dirname [info script]] scan_replace.tcl]

sta::clear_sta
read_sdc $before_scan
