# Rule check of the held route's result (flow/scripts/eco_a1.tcl). The
# router's checker runs on the database in which the held nets are regular
# again, inside the router's window, and writes its markers to CHECK_REPORT.
# Environment: CHECK_DB, CHECK_BOX (x1 y1 x2 y2 in database units),
# CHECK_REPORT, CHECK_THREADS.
read_db $::env(CHECK_DB)
set_thread_count $::env(CHECK_THREADS)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT)
# check_drc returned without an error, so a missing report means no marker.
if { ![file exists $::env(CHECK_REPORT)] } {
  close [open $::env(CHECK_REPORT) w]
  puts "HELD CHECK: no markers"
}
puts "HELD CHECK: done"
