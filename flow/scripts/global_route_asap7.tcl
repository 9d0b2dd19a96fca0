# Global routing capacity by layer
# With the platform's flat 0.25, global route put 44% of M2 and 31% of M3 to
# use and left M5 to M7 nearly empty, and detailed routing then met 15,805
# violations after its first pass, most of them on M2. Leaving more of M2 and
# M3 free moves the short wires up: at these values M2 carries half as much
# and M5 and M6 four to nine times as much, still without overflow. This runs
# before global route only, so placement is unchanged.
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.6
set_global_routing_layer_adjustment M4 0.4
set_global_routing_layer_adjustment M5-M7 0.1

# Margins for sign-off
# The repair after global route keeps the margins of slew and capacitance
# that the repair after the tree keeps. Without them, run 4 on IHP left one
# output at 300.4 fF against its 300 fF limit in sign-off's extraction.
if {[info exists ::env(LANDFALL_SLEW_MARGIN)]} {
  set ::env(CAP_MARGIN) $::env(LANDFALL_SLEW_MARGIN)
  set ::env(SLEW_MARGIN) $::env(LANDFALL_SLEW_MARGIN)
}
