source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(CONE_OUT) [file tail $::env(RESULTS_DIR)].spef]
write_spef $spef
read_spef $spef

set report [open [file join $::env(CONE_OUT) [file tail $::env(RESULTS_DIR)].txt] w]
proc line { text } {
  puts $text
  puts $::report $text
}

proc pin_slack { pin } {
  set values {}
  foreach property {arrival_max_rise arrival_max_fall slack_max_rise slack_max_fall} {
    set value [get_property $pin $property]
    lappend values [expr { [string is double -strict $value] ? [format %8.2f $value] : [format %8s $value] }]
  }
  return [format "%-44s arrival %s / %s ps  slack %s / %s ps (rise / fall)" [get_full_name $pin] {*}$values]
}

proc place { inst_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst == "NULL" } {
    return "$inst_name not found"
  }
  set box [$inst getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%-34s %-24s (%.2f, %.2f)" $inst_name [[$inst getMaster] getName] \
    [expr { ([$box xMin] + [$box xMax]) / 2.0 / $unit }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $unit }]]
}

# SUMMARY
line "Database $::env(RESULTS_DIR)/6_final.odb"
line [format "worst setup slack %.2f ps, TNS %.2f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
if { [catch { sta::endpoint_violation_count max } failing] } {
  set failing "not counted ($failing)"
}
line "setup endpoints failing: $failing"
foreach name {eco_a1_fill_wait fill_wait} {
  if { [get_nets -quiet $name] != "" } {
    set paths [find_timing_paths -through [get_nets $name] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    line "setup endpoints failing through $name: [llength $paths]"
    break
  }
}
line ""

# PINS OF THE CONE
# Drivers and loads of the kept nets, the read request and the fill grant.
line "PINS"
set cone_nets {read_request u_arbiter/bank_conflict[0] u_arbiter/bank_conflict[1]
  u_arbiter/bank_conflict[2] u_arbiter/bank_conflict[3] fill_wait eco_a1_fill_wait
  eco_a1_any_conflict eco_a1_columns_below_two window_columns[1] window_columns[2]
  eco_a1_write_first_0 eco_a1_write_first_1 eco_a1_write_first_2 eco_a1_write_first_3
  u_arbiter/_005_ u_arbiter/net422 fill_grant read_grant}
foreach name $cone_nets {
  set net [get_nets -quiet $name]
  if { $net == "" } {
    continue
  }
  line "net $name"
  foreach pin [get_pins -of_objects $net] {
    if { ![get_property $pin is_hierarchical] } {
      line "  [pin_slack $pin]"
    }
  }
}
line ""

line "PLACES"
foreach name {u_arbiter/u_conflict/_07_ u_arbiter/u_conflict/_11_ u_arbiter/u_conflict/_09_
  u_arbiter/u_conflict/_14_ u_arbiter/_073_ u_arbiter/wire423 u_arbiter/_158_
  spare_6_nor2x1_34 spare_6_invx1_23 spare_6_nor2x1_26 spare_6_nor2x1_10 spare_6_nand2x1_9
  spare_6_ao22x1_29 spare_6_ao22x1_21 spare_6_ao22x1_37 spare_6_ao22x1_13 spare_6_ao22x1_5
  u_dw_control/_349_} {
  line "  [place $name]"
}
line ""

# PATHS
line "WORST PATH THROUGH THE FILL WAIT"
foreach name {eco_a1_fill_wait fill_wait} {
  if { [get_nets -quiet $name] != "" } {
    set paths [find_timing_paths -through [get_nets $name] -path_delay max -group_path_count 1]
    foreach path $paths {
      line [format "  through %s: slack %.2f ps at %s" $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
line ""
close $report

report_checks -through [get_nets [expr { [get_nets -quiet eco_a1_fill_wait] != "" ? "eco_a1_fill_wait" : "fill_wait" }]] \
  -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2 \
  > [file join $::env(CONE_OUT) [file tail $::env(RESULTS_DIR)].fill_wait.rpt]
report_checks -through [get_nets u_arbiter/bank_conflict[0]] -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 2 \
  > [file join $::env(CONE_OUT) [file tail $::env(RESULTS_DIR)].bank_conflict.rpt]
report_checks -to [get_pins {u_fill/fill_address[5]$_DFFE_PP_/D}] -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 2 \
  > [file join $::env(CONE_OUT) [file tail $::env(RESULTS_DIR)].fill_address.rpt]
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end \
  > [file join $::env(CONE_OUT) [file tail $::env(RESULTS_DIR)].endpoints.rpt]
exit
