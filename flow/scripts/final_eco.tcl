# SETUP ECO
# A path that still misses setup on the routed database, or comes within
# FINAL_ECO_MARGIN ps of it at the slow corner, gets the SLVT twin of each
# of its cells. The twins share the LEF of the cells they replace, so every
# route stays as it is. A swap that takes the hold slack through the cell
# below FINAL_ECO_HOLD ps at the fast corner, or below what it was, is undone.
#
# extract_parasitics drops the routes' patches from the database that it
# reads, which then fails the minimum area rule on thousands of wires, so the
# cells are chosen in a session of their own and only swapped here.
set eco_list $::env(RESULTS_DIR)/6_eco_swaps.txt
file delete $eco_list
set ::env(FINAL_ECO_LIST) $eco_list
set eco_log $::env(LOG_DIR)/6_eco_select.log
if { [catch { exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
                [file join [file dirname [info script]] final_eco_select.tcl] \
                >& $eco_log } error] } {
  error "the setup ECO's selection failed, see $eco_log: $error"
}
if { ![file exists $eco_list] } {
  error "the setup ECO's selection wrote no $eco_list, see $eco_log"
}
set handle [open $eco_list r]
set swaps 0
foreach line [split [string trim [read $handle]] "\n"] {
  if { $line == "" } {
    continue
  }
  lassign $line name master_name
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    error "the setup ECO names $name or $master_name, which the database lacks"
  }
  # A dont_touch cell (the top's st_spare_receiver) takes its twin too.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
  incr swaps
}
close $handle
puts "Final ECO: $swaps cells swapped to SLVT, see $eco_log"
