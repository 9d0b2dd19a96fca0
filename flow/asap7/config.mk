# Landfall-MPL on ASAP7

export DESIGN_NAME = landfall_mpl
export DESIGN_NICKNAME = landfall_asap7
export PLATFORM = asap7

LANDFALL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LANDFALL_ROOT
export LANDFALL_SCRIPTS = $(LANDFALL_ROOT)/flow/scripts

# Threads
# Pinned, so that a rebuild places and routes exactly as before
export NUM_CORES = 9

# Design
# The file list is the design's own, the kit's clock gate included
LANDFALL_DESIGN = $(LANDFALL_ROOT)/designs/landfall_asap7.json
export VERILOG_FILES = $(addprefix $(LANDFALL_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANDFALL_DESIGN)))
export VERILOG_INCLUDE_DIRS = $(LANDFALL_ROOT)/rtl
export SDC_FILE = $(LANDFALL_ROOT)/constraints/asap7/landfall_flow.sdc
export LANDFALL_SDC = $(SDC_FILE)

# Corners
# Setup is repaired at the slow corner and hold at both. Synthesis maps
# against the slow corner (the platform's default is the fast one). Sign-off
# read hold up to 12 ps worse than the flow's estimate on the first pass,
# which a margin of 6 ps left 3 to 6 ps short on four endpoints.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 12

# Slew repair on the routed database, before the final report
# The limit is the Liberty's default max_transition, in ps.
export LANDFALL_SLEW_ECO = $(LANDFALL_SCRIPTS)/slew_eco.tcl
export LANDFALL_SLEW_ECO_LIMIT = 320
export LANDFALL_SLEW_ECO_MARGIN = 2

# Cells
# The first threshold named gives the flops and the clock buffers. SLVT is
# held to at most 32% of the cells. Yosys maps every flop to DFFHQx4, which
# has no scan twin, and the platform sets this list with '=', so it is
# overridden here.
export ASAP7_USE_VT = LVT RVT SLVT
export LANDFALL_SLVT_SHARE = 32
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQx4_*

# Synthesis
# The area script of ABC maps for delay. With no adder map and -noabc the
# adders stay the fast ones of the coarse map instead of full-adder chains.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 889

# Floorplan
# The final layout fills 58% of the core, which is 1.6 times as wide as high.
# The outline counts the synthesized cells with their scan flops, and 16%
# more for the tree, hold buffers and repair (59.1% placed to 69% at global
# route on the first pass, 7,300 to 8,430 um2 at global route of the release
# 1.2 RTL). With 17% that RTL's die came to 15,284 um2, over the 15,250 of
# the specification's limit. The keep-out along the pins is ten rows (2.7 um)
# deep.
export PRE_FLOORPLAN_TCL = $(LANDFALL_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(LANDFALL_SCRIPTS)/floorplan.tcl
export LANDFALL_UTILIZATION = 58
export LANDFALL_GROWTH = 16
export LANDFALL_ASPECT = 1.6
export LANDFALL_MARGIN_ROWS = 4
export LANDFALL_PIN_LAYER = M5
export LANDFALL_PIN_ACCESS_ROWS = 10

# Power grid
export PDN_TCL = $(LANDFALL_SCRIPTS)/pdn_asap7.tcl

# Parasitics
# The platform estimates clock wires at 51 ohm/um, where the tree's M5 has 19
export LAYER_PARASITICS_FILE = $(LANDFALL_SCRIPTS)/rc_asap7.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(LANDFALL_SCRIPTS)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(LANDFALL_SCRIPTS)/detail_place.tcl
export LANDFALL_SCAN_CHAINS = 8
export PLACE_DENSITY_LB_ADDON = 0.2

# Clock tree
# Each repair may swap cells to SLVT, so the share is checked after each.
# After the tree, port registers are held to half of sign-off's port skew
# limit (30 ps) of the mean arrival, and the repair keeps 20% of slew and capacitance and 10 ps
# of setup for sign-off's extraction margin.
#
# The tree is built of BUFx12, not the platform's BUFx24, and the chains that
# balance gated against free branches are rebuilt of BUFx2 but their last
# buffer (delay_chains.tcl): on the first pass the free-running chains of
# BUFx24 set idle power at 18.7% of the workload.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export LANDFALL_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANDFALL_SCRIPTS)/post_cts_asap7.tcl
export LANDFALL_PORT_SKEW = 30
export LANDFALL_SLEW_MARGIN = 20
export LANDFALL_SETUP_MARGIN = 10
export LANDFALL_BALANCE_BUFFER = BUFx2_ASAP7_75t_R

# Routing
# Signals stay on M7 and below, under the grid's M8 and M9. M1 serves the
# cells' pins and rails only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(LANDFALL_SCRIPTS)/global_route_asap7.tcl
export POST_GLOBAL_ROUTE_TCL = $(LANDFALL_SCRIPTS)/vt_share_asap7.tcl
