# Landfall-MPL on ASAP7: the specification's limits
kind = "block"
kit = "asap7"
cells = 92000

# Corners: setup at the slow one, hold at both, power at the typical one
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8889

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Register port clock
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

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
load_ff = 10

# Test
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Throughput of the sustained workload
[[goal]]
figure = "bench_adc_interval_cycles"
max = 8

[[goal]]
figure = "bench_output_interval_cycles"
max = 32

# Outline at RTL freeze: 58% utilization of the final layout on a 1.6:1
# core, long side south (15,210.8 um2 of die as built from the frozen RTL)
[[goal]]
figure = "die_area_um2"
max = 15250
