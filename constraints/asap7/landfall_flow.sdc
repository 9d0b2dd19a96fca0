# Landfall-MPL on ASAP7 (ps, fF): constraints for the flow
source constraints/asap7/landfall_clocks.sdc
source constraints/asap7/landfall_ports.sdc
source constraints/asap7/landfall_scan.sdc

# Test controls
# test_mode and scan_en stay free in the flow, so that placement and repair
# also see the shift paths. The signoff modes hold them by case analysis.
# They change only between shift and capture, and the tester holds them for
# a whole shift cycle, so one shift period bounds their paths, and their hold
# checks stand.
set_max_delay 10000.0 -from [get_ports {test_mode scan_en}]
