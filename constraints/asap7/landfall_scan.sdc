# Landfall-MPL on ASAP7: test ports

# Test
set test_clock [at_mean_arrival clk]
set test_period [get_property [get_clocks clk] period]
set test_inputs [get_ports {test_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$test_clock -max [expr {0.40 * $test_period}] $test_inputs
set_input_delay {*}$test_clock -min 0.0 $test_inputs
set_output_delay {*}$test_clock -max [expr {0.40 * $test_period}] $test_outputs
set_output_delay {*}$test_clock -min 0.0 $test_outputs

# Head of chain 0
# The cfg_clk flops head chain 0, so scan_in[0] is launched for cfg_clk.
# Against clk, its path would count the core tree's insertion at launch but
# not under the crossing's maximum delay, and miss by about 70 ps.
set head_clock [at_mean_arrival cfg_clk]
set head_period [get_property [get_clocks cfg_clk] period]
set_input_delay {*}$head_clock -max [expr {0.40 * $head_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$head_clock -min 0.0 [get_ports {scan_in[0]}]
