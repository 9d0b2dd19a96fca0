include = "signoff/landfall_ihp.limits.toml"
design = "designs/landfall_ihp.json"

[files]
synth = "build/ihp/results/ihp-sg13g2/landfall_ihp/base/1_2_yosys.v"
odb = "build/ihp/results/ihp-sg13g2/landfall_ihp/base/6_final.odb"
gds = "build/ihp/results/ihp-sg13g2/landfall_ihp/base/6_final.gds"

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
