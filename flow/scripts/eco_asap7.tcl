# ECO on the routed ASAP7 database: port registers to the mean clock arrival,
# the hold that this moves, and the head of scan chain 1
#
# ASAP7 run 2 was routed before the port-skew hook found registers with a
# bracket in their name, and sign-off read port skew at 84.5 ps against
# 44.4 ps and hold at -6.3 ps on the hop from scan_in[1] to the head of
# chain 1. Rebuilding from the tree takes over two hours of detailed
# routing, so the fixed hook runs here on the routed database, followed by
# setup and hold repair, and only the nets whose pins changed are routed
# again. Run by 'make flow-asap7-eco' in a copy of the build folder. Its one
# trial touched 255 nets and was stopped after 17 minutes in the router's
# first pass, at 60% of the die with 2,196 markers (runs/final_clock.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Each net's pins, to find the nets that the edits touch
proc eco_signatures {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Mean clock arrival, as after the tree
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

set before [eco_signatures $block]
remove_fillers
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
global_route -start_incremental
estimate_parasitics -placement

# Port registers
source $::env(LANDFALL_SCRIPTS)/port_skew.tcl
balance_port_registers $block
estimate_parasitics -placement

# Head of chain 1
# Two small buffers at the scan input of the chain's first flop, on the
# side away from the port, so that the port's own net keeps its wires.
set head [get_pins -of_objects [get_nets -of_objects [get_pins scan_in_buffer_1/Y]] -filter "direction == input"]
foreach count {0 1} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $head \
    -buffer_name eco_scan_hold_$count -net_name eco_scan_hold_net_$count
  estimate_parasitics -placement
}

# Setup and hold that the moves changed, with the flow's margins
repair_timing -setup -setup_margin $::env(LANDFALL_SETUP_MARGIN) -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
report_worst_slack -max
report_worst_slack -min

# Only new cells are placed; the routed ones stay where they are
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the touched nets
set after [eco_signatures $block]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "ECO: $touched nets to route again"
global_route -end_incremental

# Detailed route, as the flow's route stage
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 -droute_end_iter 64
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
