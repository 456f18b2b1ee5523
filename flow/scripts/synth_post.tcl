source [file join [file dirname [info script]] kept_nets.tcl]

# A1 PROVISIONS
# The floorplan's dead-logic removal and remove_buffers run next, so the nets
# are held from here on.
kept_nets 0
