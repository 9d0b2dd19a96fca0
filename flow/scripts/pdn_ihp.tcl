# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, supply pins on TopMetal1

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch
# At full load the block draws about 140 mW, 117 mA at 1.2 V (our estimate
# from the placed netlist at an input activity of 1/8). Spread over the core
# that is 0.52 uA per um of VDD rail. With TopMetal1 straps of each net
# 100.8 um apart, a Metal1 rail (0.31 ohm/um) drops 0.2 mV midway between two
# straps and a via stack about 0.1 mV, so nearly all of the 2% (24 mV) is
# left to the chip's grid. Metal5 straps every 28 rows join the TopMetal1
# straps across.
set strap_pitch 100.8
set mesh_pitch 105.84

# Metal5 and TopMetal1 straps
# pdngen leaves Metal1 rails near a Metal5 strap unconnected and stops with
# PDN-0179, so the straps and the rails are built as two grids. The Metal5
# straps lie between two rails, clear of the rails' via stacks.
define_pdn_grid -name straps -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -pitch $mesh_pitch -offset 28.35
add_pdn_stripe -grid straps -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset 25.2
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
pdngen
pdngen -reset

# Metal1 rails
# The rails reach the same TopMetal1 straps through via stacks. The flow runs
# pdngen on this grid. Its straps run to the die edge: ended at the core,
# they stop on the centre line of the outer rails, and pdngen leaves those
# two VSS rails without stacks, so the first and last rows are off VSS.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset 25.2 -extend_to_boundary
add_pdn_connect -grid rails -layers {Metal1 TopMetal1}
