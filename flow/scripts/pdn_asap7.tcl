# Power grid: M1 and M2 rails, M8 and M9 straps, supply pins on M9

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch
# At full load the block draws about 65 mW, 93 mA at 0.7 V (our estimate
# from the placed netlist at an input activity of 1/8), or 4.1 uA per um of
# VDD rail. With M9 straps of each net 10 um apart, the M1 and M2 rails
# (28 ohm/um together) drop 1.4 mV midway between two straps and a via stack
# two cuts wide (about 46 ohm) 1.9 mV: 0.5% of the supply, which leaves 1.5%
# to the chip's grid. Twice the pitch would drop 1.4%.
set strap_pitch 10.0
set mesh_pitch 10.26

# M8 and M9 straps
# The rails reach M9 through via stacks that cross M8, so an M8 strap
# shadows every rail beneath it. The M8 straps are therefore narrow and lie
# midway between two rails, and pdngen builds them in a grid of their own,
# since in one grid with the rails it stops with PDN-0179. Vias between M8
# and M9 stand 0.114 um apart, as the deck wants.
define_pdn_grid -name straps -voltage_domains CORE -pins M9
add_pdn_stripe -grid straps -layer M8 -width 0.144 -pitch $mesh_pitch -offset 2.835
add_pdn_stripe -grid straps -layer M9 -width 1.6 -pitch $strap_pitch -offset 2.5 -extend_to_boundary
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen
pdngen -reset

# M1 and M2 rails
# Each rail meets every M9 strap of its net through a stack two cuts wide,
# which keeps M3 to M7 open for signals. The flow runs pdngen on this grid.
# The M9 straps run to the die edge: ending at the core's edge, they left the
# top row's VDD rail without a stack, and 161 cells unconnected.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -voltage_domains CORE -pins M9
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M9 -width 1.6 -pitch $strap_pitch -offset 2.5 -extend_to_boundary
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
