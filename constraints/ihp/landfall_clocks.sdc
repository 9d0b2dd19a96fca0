# Landfall-MPL on IHP SG13G2: functional clocks and the crossing between them

# Core clock
create_clock -name clk -period 5.5556 [get_ports clk]
set_clock_uncertainty -setup 0.1667 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# Register port crossing
# cfg_clk is asynchronous to clk. The request and acknowledge levels cross
# through two-flop synchronizers, and the held address, write data and read
# data are sampled only after their level has crossed, so one core period
# bounds every path between the two clocks.
set_max_delay 5.5556 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 5.5556 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
