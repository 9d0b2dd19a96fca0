include = "signoff/landfall_asap7.limits.toml"
design = "designs/landfall_asap7_eco1.json"

[files]
synth = "build/asap7/results/asap7/landfall_asap7/eco1/1_2_yosys.v"
odb = "build/asap7/results/asap7/landfall_asap7/eco1/6_final.odb"
gds = "build/asap7/results/asap7/landfall_asap7/eco1/6_final.gds"

# Hand-off views
# make views-asap7-eco1 writes them from the final database. The committed copies
# must equal a fresh build.
[[rebuilt]]
committed = "views/asap7-eco1/landfall_mpl.lef"
built = "build/views/asap7-eco1/landfall_mpl.lef"

[[rebuilt]]
committed = "views/asap7-eco1/landfall_mpl_*.lib"
built = "build/views/asap7-eco1/landfall_mpl_*.lib"

[[rebuilt]]
committed = "views/asap7-eco1/landfall_mpl_*.sdc"
built = "build/views/asap7-eco1/landfall_mpl_*.sdc"

# Release 1.1 ECO
# The patched logic is copied into the routed database of release 1.0. Pins,
# their order, the outline and the clock tree stay as they were.
[frozen]
start = "build/asap7/results/asap7/landfall_asap7/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
reason = "a functional ECO on the signed-off layout of release 1.0, which the chip may already have placed"

# ECO targets
# The patch's logic is about 80 cells. The ECO moves and resizes no cell of
# the base, and reroutes at most 1% of its 56,400 nets.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 560

# Modes
[[mode]]
name = "func"
sdc = ["constraints/asap7/landfall_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/landfall_shift.sdc"]

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the 8 chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the cfg_clk segment and the clk flops of chain 0, open while cfg_clk is low"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each released by its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level", "u_cfg_port.ack_level"]
reason = "request and acknowledge levels of the four-phase register port, one two-flop synchronizer each"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.acc_we", "u_cfg_port.acc_addr", "u_cfg_port.acc_wdata", "u_regfile.acc_rdata"]
reason = "held request word and read data, loaded before the level that announces them and sampled only after that level has crossed"

# Supply feed
# The chip joins the block's grid at its M9 pins. Each strap is fed at its
# two ends only, at the south and north edges, which is the longest path from
# the chip to a cell, not over the whole length of every strap.
# signoff/power_sources.py writes the sources from the final database.
[power]
sources.VDD = [
  ["M9", 8.58, 3.2], ["M9", 8.58, 94.81],
  ["M9", 18.58, 3.2], ["M9", 18.58, 94.81],
  ["M9", 28.58, 3.2], ["M9", 28.58, 94.81],
  ["M9", 38.58, 3.2], ["M9", 38.58, 94.81],
  ["M9", 48.58, 3.2], ["M9", 48.58, 94.81],
  ["M9", 58.58, 3.2], ["M9", 58.58, 94.81],
  ["M9", 68.58, 3.2], ["M9", 68.58, 94.81],
  ["M9", 78.58, 3.2], ["M9", 78.58, 94.81],
  ["M9", 88.58, 3.2], ["M9", 88.58, 94.81],
  ["M9", 98.58, 3.2], ["M9", 98.58, 94.81],
  ["M9", 108.58, 3.2], ["M9", 108.58, 94.81],
  ["M9", 118.58, 3.2], ["M9", 118.58, 94.81],
  ["M9", 128.58, 3.2], ["M9", 128.58, 94.81],
  ["M9", 138.58, 3.2], ["M9", 138.58, 94.81],
  ["M9", 148.58, 3.2], ["M9", 148.58, 94.81],
]
sources.VSS = [
  ["M9", 3.58, 3.2], ["M9", 3.58, 94.81],
  ["M9", 13.58, 3.2], ["M9", 13.58, 94.81],
  ["M9", 23.58, 3.2], ["M9", 23.58, 94.81],
  ["M9", 33.58, 3.2], ["M9", 33.58, 94.81],
  ["M9", 43.58, 3.2], ["M9", 43.58, 94.81],
  ["M9", 53.58, 3.2], ["M9", 53.58, 94.81],
  ["M9", 63.58, 3.2], ["M9", 63.58, 94.81],
  ["M9", 73.58, 3.2], ["M9", 73.58, 94.81],
  ["M9", 83.58, 3.2], ["M9", 83.58, 94.81],
  ["M9", 93.58, 3.2], ["M9", 93.58, 94.81],
  ["M9", 103.58, 3.2], ["M9", 103.58, 94.81],
  ["M9", 113.58, 3.2], ["M9", 113.58, 94.81],
  ["M9", 123.58, 3.2], ["M9", 123.58, 94.81],
  ["M9", 133.58, 3.2], ["M9", 133.58, 94.81],
  ["M9", 143.58, 3.2], ["M9", 143.58, 94.81],
  ["M9", 153.58, 3.2], ["M9", 153.58, 94.81],
]
