include = "signoff/landfall_ihp.limits.toml"
design = "designs/landfall_ihp_eco1.json"

[files]
synth = "build/ihp/results/ihp-sg13g2/landfall_ihp/eco1/1_2_yosys.v"
odb = "build/ihp/results/ihp-sg13g2/landfall_ihp/eco1/6_final.odb"
gds = "build/ihp/results/ihp-sg13g2/landfall_ihp/eco1/6_final.gds"

# Hand-off views
# make views-ihp-eco1 writes them from the final database. The committed copies
# must equal a fresh build.
[[rebuilt]]
committed = "views/ihp-eco1/landfall_mpl.lef"
built = "build/views/ihp-eco1/landfall_mpl.lef"

[[rebuilt]]
committed = "views/ihp-eco1/landfall_mpl_*.lib"
built = "build/views/ihp-eco1/landfall_mpl_*.lib"

[[rebuilt]]
committed = "views/ihp-eco1/landfall_mpl_*.sdc"
built = "build/views/ihp-eco1/landfall_mpl_*.sdc"

# Release 1.1 ECO
# The patched logic is copied into the routed database of release 1.0. Pins,
# their order, the outline and the clock tree stay as they were.
[frozen]
start = "build/ihp/results/ihp-sg13g2/landfall_ihp/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
reason = "a functional ECO on the signed-off layout of release 1.0, which the chip may already have placed"

# ECO targets
# The patch's logic is about 80 cells. The ECO moves and resizes no cell of
# the base, and reroutes at most 1% of its 58,300 nets.
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 580

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ihp/landfall_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ihp/landfall_shift.sdc"]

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
# The chip joins the block's grid at its TopMetal1 pins. We feed each strap
# at its two ends only, at the north and south edges, which is the longest
# path from the chip to a cell, not the whole length of every strap.
# signoff/power_sources.py writes the sources from the final database.
[power]
sources.VDD = [
  ["TopMetal1", 83.28, 11.96], ["TopMetal1", 83.28, 1106.92],
  ["TopMetal1", 184.08, 11.96], ["TopMetal1", 184.08, 1106.92],
  ["TopMetal1", 284.88, 11.96], ["TopMetal1", 284.88, 1106.92],
  ["TopMetal1", 385.68, 11.96], ["TopMetal1", 385.68, 1106.92],
  ["TopMetal1", 486.48, 4.4], ["TopMetal1", 486.48, 1114.48],
  ["TopMetal1", 587.28, 11.96], ["TopMetal1", 587.28, 1106.92],
  ["TopMetal1", 688.08, 11.96], ["TopMetal1", 688.08, 1106.92],
  ["TopMetal1", 788.88, 11.96], ["TopMetal1", 788.88, 1106.92],
  ["TopMetal1", 889.68, 4.4], ["TopMetal1", 889.68, 1114.48],
  ["TopMetal1", 990.48, 11.96], ["TopMetal1", 990.48, 1106.92],
  ["TopMetal1", 1091.28, 11.96], ["TopMetal1", 1091.28, 1106.92],
  ["TopMetal1", 1192.08, 11.96], ["TopMetal1", 1192.08, 1106.92],
  ["TopMetal1", 1292.88, 4.4], ["TopMetal1", 1292.88, 1114.48],
  ["TopMetal1", 1393.68, 4.4], ["TopMetal1", 1393.68, 1114.48],
  ["TopMetal1", 1494.48, 4.4], ["TopMetal1", 1494.48, 1114.48],
  ["TopMetal1", 1595.28, 11.96], ["TopMetal1", 1595.28, 1106.92],
  ["TopMetal1", 1696.08, 4.4], ["TopMetal1", 1696.08, 1114.48],
]
sources.VSS = [
  ["TopMetal1", 32.88, 4.4], ["TopMetal1", 32.88, 1114.48],
  ["TopMetal1", 133.68, 4.4], ["TopMetal1", 133.68, 1114.48],
  ["TopMetal1", 234.48, 4.4], ["TopMetal1", 234.48, 1114.48],
  ["TopMetal1", 335.28, 4.4], ["TopMetal1", 335.28, 1114.48],
  ["TopMetal1", 436.08, 4.4], ["TopMetal1", 436.08, 1114.48],
  ["TopMetal1", 536.88, 4.4], ["TopMetal1", 536.88, 1114.48],
  ["TopMetal1", 637.68, 4.4], ["TopMetal1", 637.68, 1114.48],
  ["TopMetal1", 738.48, 4.4], ["TopMetal1", 738.48, 1114.48],
  ["TopMetal1", 839.28, 4.4], ["TopMetal1", 839.28, 1114.48],
  ["TopMetal1", 940.08, 4.4], ["TopMetal1", 940.08, 1114.48],
  ["TopMetal1", 1040.88, 4.4], ["TopMetal1", 1040.88, 1114.48],
  ["TopMetal1", 1141.68, 4.4], ["TopMetal1", 1141.68, 1114.48],
  ["TopMetal1", 1242.48, 4.4], ["TopMetal1", 1242.48, 1114.48],
  ["TopMetal1", 1343.28, 4.4], ["TopMetal1", 1343.28, 1114.48],
  ["TopMetal1", 1444.08, 4.4], ["TopMetal1", 1444.08, 1114.48],
  ["TopMetal1", 1544.88, 4.4], ["TopMetal1", 1544.88, 1114.48],
  ["TopMetal1", 1645.68, 4.4], ["TopMetal1", 1645.68, 1114.48],
  ["TopMetal1", 1746.48, 4.4], ["TopMetal1", 1746.48, 1114.48],
]
