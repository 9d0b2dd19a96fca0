# Landfall-MPL on IHP SG13G2: ports, by interface, for every mode

# Delay variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {agc_ctrl[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Register port
set register_port [at_mean_arrival cfg_clk]
set register_period [get_property [get_clocks cfg_clk] period]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$register_port -max [expr {0.50 * $register_period}] $register_inputs
set_input_delay {*}$register_port -min 0.0 $register_inputs
set_output_delay {*}$register_port -max [expr {0.50 * $register_period}] $register_outputs
set_output_delay {*}$register_port -min 0.0 $register_outputs

# ADC
set core [at_mean_arrival clk]
set core_period [get_property [get_clocks clk] period]
set adc_inputs [get_ports {adc_i[*] adc_q[*] adc_valid}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $adc_inputs
set_input_delay {*}$core -min 0.0 $adc_inputs

# Output stream
set stream_outputs [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# AGC
# The commit and hold lines cross the radio to the AGC, which leaves them 45%
# of the period inside the block.
set agc_outputs [get_ports {agc_ctrl[*]}]
set_output_delay {*}$core -max [expr {0.55 * $core_period}] $agc_outputs
set_output_delay {*}$core -min 0.0 $agc_outputs

# Resets
# rst_n and cfg_rst_n assert asynchronously and are released through their
# synchronizers, or in test mode drive the resets directly. They have no clock
# of their own, so one core period bounds them and no hold check applies.
set_max_delay 5.5556 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
