# Landfall-MPL on ASAP7: test ports

# Test
set test_clock [at_mean_arrival clk]
set test_period [get_property [get_clocks clk] period]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$test_clock -max [expr {0.40 * $test_period}] $test_inputs
set_input_delay {*}$test_clock -min 0.0 $test_inputs
set_output_delay {*}$test_clock -max [expr {0.40 * $test_period}] $test_outputs
set_output_delay {*}$test_clock -min 0.0 $test_outputs
