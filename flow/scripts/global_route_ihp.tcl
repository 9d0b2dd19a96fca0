# Global routing capacity by layer
# Crowding Metal2 slows detailed routing most, so global routing leaves more
# of it free than of the layers above. This halved the router's time on a
# flat block of this size against a flat 0.2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Margins for sign-off
# The repair after global route keeps the margins of slew and capacitance
# that the repair after the tree keeps. Without them, run 4 on IHP left one
# output at 300.4 fF against its 300 fF limit in sign-off's extraction.
if {[info exists ::env(LANDFALL_SLEW_MARGIN)]} {
  set ::env(CAP_MARGIN) $::env(LANDFALL_SLEW_MARGIN)
  set ::env(SLEW_MARGIN) $::env(LANDFALL_SLEW_MARGIN)
}
