# Landfall-MPL on IHP SG13G2

export DESIGN_NAME = landfall_mpl
export DESIGN_NICKNAME = landfall_ihp
export PLATFORM = ihp-sg13g2

LANDFALL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LANDFALL_ROOT
export LANDFALL_SCRIPTS = $(LANDFALL_ROOT)/flow/scripts

# Threads
# Pinned, so that a rebuild places and routes exactly as before
export NUM_CORES = 8

# Design
# The file list is the design's own, the kit's clock gate included
LANDFALL_DESIGN = $(LANDFALL_ROOT)/designs/landfall_ihp.json
export VERILOG_FILES = $(addprefix $(LANDFALL_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANDFALL_DESIGN)))
export VERILOG_INCLUDE_DIRS = $(LANDFALL_ROOT)/rtl
export SDC_FILE = $(LANDFALL_ROOT)/constraints/ihp/landfall_flow.sdc
export LANDFALL_SDC = $(SDC_FILE)

# Corners
# Setup is repaired at the slow corner and hold at both. Synthesis maps
# against the slow corner, where setup is judged. A hold margin of 0.03 ns
# left 12 scan hops 36 ps short at sign-off's fast corner. With 0.08 ns the
# first layout of the release 1.2 RTL left two scan hops into the clock
# entry's enable registers 41 and 20 ps short: detailed routing took over
# 0.1 ns from them against global route's estimate.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export HOLD_SLACK_MARGIN = 0.15

# Synthesis
# The area script of ABC maps for delay, and -noabc keeps the fast adders of
# the coarse map. ABC's buffers are removed at the floorplan, since the
# placement-aware repair buffers again.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 5556
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The final layout fills 58% of the core, which is 1.6 times as wide as high.
# The outline counts the synthesized cells with their scan flops and the
# buffers and ties that the fanout limit brings, and 7% more for the tree,
# hold buffers and repair: the tree of sg13g2_buf_8 and small delay chains
# added 7.5% after placement, where the tree of sg13g2_buf_16 had added 13%
# (run 4, 58.5% routed; the first pass, 58.0% placed to 65.4% routed).
# With 8% the die of the release 1.2 RTL came to 1,998,155 um2, over the
# 1,990,000 of the specification's limit. The keep-out along the pins is
# three rows (11.3 um) deep.
export PRE_FLOORPLAN_TCL = $(LANDFALL_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(LANDFALL_SCRIPTS)/floorplan.tcl
export LANDFALL_UTILIZATION = 58
export LANDFALL_GROWTH = 7
export LANDFALL_ASPECT = 1.6
export LANDFALL_MARGIN_ROWS = 2
export LANDFALL_PIN_LAYER = Metal4
export LANDFALL_PIN_ACCESS_ROWS = 3
export MAKE_TRACKS = $(LANDFALL_SCRIPTS)/tracks_ihp.tcl

# Fanout limit
# Liberty's limit of 8 loads a pin, which the outline allows for in buffers
# and ties. The floorplan lets the flops share their ties up to it.
export LANDFALL_MAX_FANOUT = 8
export LANDFALL_FANOUT_BUFFER = sg13g2_buf_1

# Power grid
export PDN_TCL = $(LANDFALL_SCRIPTS)/pdn_ihp.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(LANDFALL_SCRIPTS)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(LANDFALL_SCRIPTS)/detail_place.tcl
export LANDFALL_SCAN_CHAINS = 8
export PLACE_DENSITY_LB_ADDON = 0.2

# Clock tree
# Liberty's fanout limit of 8 binds the tree too: leaf clusters of 8 at most,
# and buffers along the trunk every 100 um. After the tree, port registers
# are held to half of sign-off's port skew limit (0.3 ns) of the mean
# arrival, and the repair keeps 20% of slew and capacitance and 0.2 ns of
# setup for sign-off's extraction margin (0.1 ns left a crossing path 33 ps
# short at sign-off).
#
# The tree is built of sg13g2_buf_8, not sg13g2_buf_16, and the chains that
# balance gated against free branches are rebuilt of sg13g2_buf_2 but their
# last buffer (delay_chains.tcl): on run 4, 318 sg13g2_buf_16 in these chains
# drew 3.69 of the 6.22 mW of idle power, 18.8% of the workload.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_8
export LANDFALL_DELAY_BUFFER = sg13g2_buf_2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANDFALL_SCRIPTS)/post_cts.tcl
export LANDFALL_PORT_SKEW = 0.3
export LANDFALL_SLEW_MARGIN = 20
export LANDFALL_SETUP_MARGIN = 0.2
export LANDFALL_BALANCE_BUFFER = sg13g2_buf_2

# Routing
# Signals stay on Metal5 and below, under the grid's TopMetal1. Metal1 serves
# the cells' pins and rails only.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(LANDFALL_SCRIPTS)/global_route_ihp.tcl

# Fill
# Plain fill cells only. The kit's decap cells break M1.b beside routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
