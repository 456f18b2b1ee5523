# The top's own hook swaps the cells of paths near setup to their SLVT twins,
# which a metal-only revision must not do, so A1 runs it without that step.
unset -nocomplain ::env(FINAL_ECO_MARGIN)
source [file join [file dirname [info script]] top_layer_rc.tcl]
