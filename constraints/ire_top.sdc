# CLOCKS

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

set clk_period 892.8
set hclk_period 2500.0
if {$mode eq "shift"} {
  set clk_period 10000.0
  set hclk_period 10000.0
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# The implementation flow and sign-off's shift mode leave the scan enable
# free, so that its tree to the SE pin of every scan flop and clock gate and
# to the partitions' pins is timed for hold in the flow, and for setup and
# hold in shift at 10 ns.
if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
  # Functional sign-off holds the scan enable low, the value it has in
  # functional operation.
  set_case_analysis 0 [get_ports scan_en]
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival hclk]

# STREAMS

set stream_input_delay 400
set stream_output_delay 360
if {$mode eq "shift"} {
  set stream_input_delay [expr {0.4 * $clk_period}]
  set stream_output_delay [expr {0.4 * $clk_period}]
}

set stream_inputs [get_ports {in_valid in_data[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*]}]

set_input_delay {*}$core_outside -max $stream_input_delay $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_output_delay $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AHB

set bus_input_delay 1100
set bus_output_delay 1000
if {$mode eq "shift"} {
  set bus_input_delay [expr {0.4 * $hclk_period}]
  set bus_output_delay [expr {0.4 * $hclk_period}]
}

set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq}]

set_input_delay {*}$bus_outside -max $bus_input_delay $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max $bus_output_delay $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# SCAN

# Chains 0 to 40 are clocked by clk (six for each slice, twelve for the
# project, then five in the top region), and chain 41 is the top's hclk chain.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 41} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set bus_scan_input [get_ports {scan_in[41]}]
set bus_scan_output [get_ports {scan_out[41]}]
set scan_enable [get_ports scan_en]

set_input_delay {*}$core_outside -max [expr {0.4 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$bus_outside -max [expr {0.4 * $hclk_period}] $bus_scan_input
set_input_delay {*}$bus_outside -min 0 $bus_scan_input
set_output_delay {*}$bus_outside -max [expr {0.4 * $hclk_period}] $bus_scan_output
set_output_delay {*}$bus_outside -min 0 $bus_scan_output

# The scan enable reaches registers of both clocks, so it is timed against
# each of them.
set_input_delay {*}$core_outside -max [expr {0.4 * $clk_period}] $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable
set_input_delay {*}$bus_outside -max [expr {0.4 * $hclk_period}] -add_delay $scan_enable
set_input_delay {*}$bus_outside -min 0 -add_delay $scan_enable

if {![info exists ::env(SIGNOFF_MODE)]} {
  # The implementation flow times each budget of the free scan enable only
  # to the registers of its own clock (Chip integration, Port budgets:
  # chains 0 to 40 on clk, chain 41 on hclk), because the clocks are
  # asynchronous in func.
  set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks hclk]
  # Likewise its hclk budget is not timed to clk registers.
  set_false_path -from [get_clocks hclk] -through $scan_enable -to [get_clocks clk]
  # Setup from the scan enable is left to sign-off's shift mode, the only
  # mode in which it switches, at 10 ns. Timed at 892.8 ps, its tree to some
  # 3,400 flops and the five partitions missed by 93 ps after placement.
  set_false_path -setup -from $scan_enable
  # The flow gives the clk scan inputs 50 ps less than their budget. The
  # partitions' timing views read the setup of a slice's scan input 25.5 ps
  # earlier than flat timing of the same layouts, and flat timing counts the
  # budget from the mean clock arrival over every level's registers, 20 ps
  # later than over the top's alone: scan_in[3] into u_slice0 met setup by
  # 11.5 ps at SS in the top's sign-off and missed by 35.9 ps in flat timing
  # (top built by make signoff at commit 96425c1).
  set_input_delay {*}$core_outside -max [expr {0.4 * $clk_period + 50}] $core_scan_inputs
} elseif {$mode eq "shift"} {
  # In shift the clk budget of the scan enable also reaches the hclk
  # registers of chain 41, and its hclk budget the clk registers. The clocks
  # stay asynchronous, so each such path is a crossing, bounded by one shift
  # period of the receiving clock.
  set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks clk] -through $scan_enable -to [get_clocks hclk]
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -through $scan_enable -to [get_clocks clk]
  # Hold across the asynchronous clocks has no meaning here. Each register
  # keeps the hold check against its own clock's budget.
  set_false_path -hold -from [get_clocks clk] -through $scan_enable -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -through $scan_enable -to [get_clocks clk]
}

# RESET

# rst_n is asynchronous to both clocks and reaches only the first stages of
# the reset synchronizers on clk and hclk, so it has no input delay. Both
# edges must reach them within one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Hold is not checked on rst_n because the synchronizers take either edge
# at any time.
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS

# One core period bounds every crossing in both directions. It is the
# destination period from hclk to clk, and shorter than it the other way,
# so a toggle or status level reaches its synchronizer within one cycle of
# either clock and the configuration is settled before the synchronized
# START copies it.
set crossing_bound 892.8

set start_synchronizer [get_pins {u_control/u_start_sync/stage1*/D}]
set shadow_registers [get_pins {u_control/shadow_*/D}]
set core_synchronizers [get_pins {u_ahb/u_core_sync/stage1*/D}]
set ahb_reset_synchronizer [get_pins {u_control/u_ahb_reset_sync/stage1*/D}]

# The START toggle crosses from hclk to clk through a two-flop synchronizer.
# The transfer registers that it guards load only with an accepted START and
# hold until the block ends, and the shadow registers copy them on the
# synchronized toggle.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [concat $start_synchronizer $shadow_registers]
# Hold across the asynchronous clocks has no meaning for these paths.
set_false_path -hold -from [get_clocks hclk] -to [concat $start_synchronizer $shadow_registers]

# The done, tile, acknowledge and finish toggles and the shape error level
# cross from clk to hclk through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $core_synchronizers
# Hold across the asynchronous clocks has no meaning for these paths.
set_false_path -hold -from [get_clocks clk] -to $core_synchronizers

# hresetn enters clk through the two-flop synchronizer of the core's copy of
# the AHB reset. The path starts after its input budget, so the bound adds
# one core period to that.
set_max_delay -ignore_clock_latency [expr {$bus_input_delay + $crossing_bound}] -from [get_ports hresetn] -to $ahb_reset_synchronizer
# Both edges are taken by that synchronizer on a clk edge, so hold against hclk does not apply.
set_false_path -hold -from [get_ports hresetn] -to $ahb_reset_synchronizer

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The input buffer memories have typical views only, so they take twice the
# standard derate.
set memories [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
