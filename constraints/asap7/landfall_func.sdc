# Landfall-MPL on ASAP7 (ps, fF): functional mode
source constraints/asap7/landfall_clocks.sdc

# Mode straps
# In functional mode the reset synchronizers drive the resets and every scan
# flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/asap7/landfall_ports.sdc
source constraints/asap7/landfall_scan.sdc
