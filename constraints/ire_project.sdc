# CLOCKS

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

set clk_period 892.8
if {$mode eq "shift"} {
  set clk_period 10000.0
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The implementation flow and sign-off's shift mode leave the scan enable
# free, so that its tree to the SE pin of every scan flop and clock gate is
# timed for hold in the flow, and for setup and hold in shift at 10 ns.
if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
  # Functional sign-off holds the scan enable low, the value it has in
  # functional operation.
  set_case_analysis 0 [get_ports scan_en]
}

# A timing view (flow/scripts/abstract.tcl sets ABSTRACT_CORNER) keeps the
# setup check of the scan enable, so that the top's shift mode times its
# path to this partition's pin.
if {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::env(ABSTRACT_CORNER)]} {
  # Setup from the scan enable is left to sign-off's shift mode, the only
  # mode in which it switches, at 10 ns; func holds it low. Timed at
  # 892.8 ps with the func share of the period outside, its tree to
  # about 6,840 scan flops missed by 62 ps after the project's clock tree
  # (Partition clock trees and slice routing, 2026-12-20). Hold from the
  # enable stays timed.
  set_false_path -setup -from [get_ports scan_en]
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CHANNEL PORTS

set channel_inputs [get_ports {rst_n cfg_* ctl_* dw* rs_* pw_*}]
set channel_outputs [get_ports {res_* st_*}]

set_input_delay {*}$outside -max 300 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 300 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# SCAN

# Share of the period outside the partition. The top keeps 40% of the
# period outside its own scan ports in both modes, and the route across the
# top region between a partition's scan pin and the top's port needs a share
# of its own: 15% of the func period (134 ps) and 10% of the shift period.
# With 40% in func the shares summed to the whole period, and the closure
# round's top missed setup by 40.4 ps at scan_out[5], the slice's chain whose
# pin lies farthest from the south edge.
set scan_share 0.55
if {$mode eq "shift"} {
  set scan_share 0.5
}

set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay {*}$outside -max [expr {$scan_share * $clk_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {$scan_share * $clk_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have typical views only, so they take twice the standard derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
