# Layer parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree runs on M5, at 19 ohm/um against the platform's 51 for clock wires
set_wire_rc -clock -layer M5

# The platform gives the grid's top layers no resistance, which stops the
# drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
