# ECO on the routed database: fanout splits, then the changed nets routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set limit $::env(LANDFALL_MAX_FANOUT)

source $::env(LANDFALL_SCRIPTS)/fanout_split.tcl
lassign [split_fanout $block $limit] added changed
if {![llength $added]} {
  puts "ECO: no net exceeds the fanout limit"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Legal places for the new cells only
# Fill comes out first, and every other cell is locked, so that no routed
# cell moves.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing of the changed nets
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(LANDFALL_SCRIPTS)/global_route_ihp.tcl
global_route -start_incremental
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args

# Antennas, then fill and supplies
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
