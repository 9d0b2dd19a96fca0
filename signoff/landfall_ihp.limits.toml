# Landfall-MPL on IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 58000

# Corners: setup at the slow one, hold at both, power at the typical one
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 5.5556

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 5.5556
uncertainty_ns = [0.05, 0.1667]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Register port clock
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# ADC bus
[[timing.port]]
name = ["adc_*"]
modes = ["func", "shift"]
input_pct = [0, 40]

# Output stream
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
output_pct = [0, 40]

# Commit and channel hold, across the radio to the AGC
[[timing.port]]
name = ["agc_*"]
modes = ["func", "shift"]
output_pct = [0, 55]
load_ff = 30

# Test
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

# Throughput of the sustained workload
[[goal]]
figure = "bench_adc_interval_cycles"
max = 8

[[goal]]
figure = "bench_output_interval_cycles"
max = 32

# Outline at RTL freeze: 58% utilization of the final layout on a 1.6:1
# core, long side south (1,984,980 um2 of die as built from the frozen RTL)
[[goal]]
figure = "die_area_um2"
max = 1990000
