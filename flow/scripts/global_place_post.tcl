source [file join [file dirname [info script]] timing_report.tcl]

# Port buffers and timing-driven repair add cells after the grid was built.
global_connect
report_placement 3_3_place_gp
