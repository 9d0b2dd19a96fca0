# Landfall-MPL on IHP SG13G2: scan shift mode

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock
# The tester drives both clock pins from one source, so cfg_clk has the
# period and phase of clk here, and the two are timed as one related pair.
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# Mode straps
# In shift mode the resets come straight from their pins and every scan flop
# takes its scan input. Every clock gate is held open by scan_en.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/ihp/landfall_ports.sdc
source constraints/ihp/landfall_scan.sdc
