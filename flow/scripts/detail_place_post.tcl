source [file join [file dirname [info script]] timing_report.tcl]

global_connect
report_placement 3_5_place_dp
