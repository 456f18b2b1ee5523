set hooks [file dirname [info script]]
source [file join $hooks timing_report.tcl]

# SCAN CHAINS AND SPARES
source [file join $hooks scan_stitch.tcl]
source [file join $hooks scan_tail.tcl]
source [file join $hooks top_spares.tcl]
estimate_parasitics -placement

# A1 PROVISIONS
# st_spare has had a load only since the STATUS read group.
source [file join $hooks kept_nets.tcl]
kept_nets 1

# Port buffers and timing-driven repair add cells after the grid was built.
global_connect
report_placement 3_3_place_gp
