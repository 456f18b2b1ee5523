# The repair after global routing keeps the setup margin of the tree stage.
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)

# LAYER ADJUSTMENTS
# Global routing with the platform's 0.25 on every layer put 32% of M2 and
# M3 to use and under 12% of M4 and M5 in the project, and detailed routing
# started at 14,944 violations, 80% of them on M2 and M3. Each layer named
# here gets its own reduction, so that the long nets go up.
if { [info exists ::env(GRT_LAYER_ADJUSTMENTS)] } {
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
