# Landfall-MPL on IHP SG13G2: functional mode
source constraints/ihp/landfall_clocks.sdc

# Mode straps
# In functional mode the reset synchronizers drive the resets and every scan
# flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Register port hold
# The clocks have no fixed phase, so a hold check between them means nothing
# here. The synchronizers and the held words stand in for it. The flow keeps
# these checks, with both clocks at phase 0 as in shift mode, where the tester
# drives them from one source.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

source constraints/ihp/landfall_ports.sdc
source constraints/ihp/landfall_scan.sdc
