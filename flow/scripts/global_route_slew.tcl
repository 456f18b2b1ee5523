source [file join [file dirname [info script]] global_route_pre.tcl]

# The estimate of global routing passed scan hops of about 40 um on an
# SDFHx1 output that read up to 338 ps after extraction, against the 320 ps
# limit, so the repair here aims below the limit.
set ::env(SLEW_MARGIN) $::env(REPAIR_SLEW_MARGIN)

# High-fanout nets are split before the repair
if { [info exists ::env(REPAIR_MAX_FANOUT)] } {
  set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
}

# Nets below clock gates may route with the default rule (GATED_TREE_NDR).
source [file join [file dirname [info script]] clock_ndr.tcl]
