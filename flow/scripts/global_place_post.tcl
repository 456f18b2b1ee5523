set hooks [file dirname [info script]]
source [file join $hooks timing_report.tcl]

# SCAN CHAINS AND SPARES
# Both need cell locations, and the later placement steps legalize them.
source [file join $hooks scan_stitch.tcl]
source [file join $hooks spares.tcl]
estimate_parasitics -placement

# A1 PROVISIONS
source [file join $hooks kept_nets.tcl]
kept_nets 1

# Port buffers and timing-driven repair add cells after the grid was built.
global_connect
report_placement 3_3_place_gp
