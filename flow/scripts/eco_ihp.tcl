# ECO on the routed database: fanout splits, then the changed nets routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set limit $::env(LANDFALL_MAX_FANOUT)

proc is_buffer_master {master} {
  return [get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc centre_x {iterm} {
  set box [[$iterm getInst] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Nets over the fanout limit
# Liberty's limit of 8 binds the clock nets too. The tree builder leaves a few
# of its H-tree roots with 16 gate loads, and placement repair an odd data
# buffer with 9. Antenna diodes are no loads.
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  set ports 0
  foreach bterm [$net getBTerms] {
    incr ports [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  if {$driver ne "NULL" && [llength $loads] + $ports > $limit} {
    lappend over [list $net $driver $loads]
  }
}

# Split by a twin driver
# The driving buffer gets a twin on the same input, which takes the eastern
# half of the loads. A twin is parallel, so the clock arrival at the moved
# sinks changes by the smaller load alone.
set changed {}
set added {}
foreach entry $over {
  lassign $entry net driver loads
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![is_buffer_master $master]} {
    puts "ECO: [$net getName] exceeds the fanout limit behind [$master getName], which is no buffer"
    continue
  }
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set source [$input getNet]
  set twin [odb::dbInst_create $block $master "[$inst getName]_split"]
  set split [odb::dbNet_create $block "[$net getName]_split"]
  $split setSigType [$net getSigType]
  [$twin findITerm [[$input getMTerm] getName]] connect $source
  [$twin findITerm [[$driver getMTerm] getName]] connect $split

  set sorted [lsort -integer -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $loads]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set x 0
  set y 0
  foreach iterm $moved {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin [[$iterm getMTerm] getName]
    set load [$iterm getInst]
    $iterm disconnect
    [$load findITerm $pin] connect $split
  }
  $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  lappend added $twin
  lappend changed $net $split $source
  puts [format "ECO: %s with %d loads, %d moved to %s" [$net getName] [llength $loads] [llength $moved] [$twin getName]]
}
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
