# Landfall-MPL on IHP SG13G2: functional mode
source constraints/ihp/landfall_clocks.sdc

# Mode straps
# In functional mode the reset synchronizers drive the resets and every scan
# flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ihp/landfall_ports.sdc
source constraints/ihp/landfall_scan.sdc
