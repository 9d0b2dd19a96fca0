# Timing repair after the clock tree, against port budgets measured on it
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Fanout limit on the tree
if {[info exists ::env(LANDFALL_MAX_FANOUT)]} {
  source $::env(LANDFALL_SCRIPTS)/fanout_split.tcl
  split_fanout $block $::env(LANDFALL_MAX_FANOUT)
  estimate_parasitics -placement
}

# Delay chains in small buffers
if {[info exists ::env(LANDFALL_DELAY_BUFFER)]} {
  source $::env(LANDFALL_SCRIPTS)/delay_chains.tcl
  resize_delay_chains $block $::env(LANDFALL_DELAY_BUFFER)
  estimate_parasitics -placement
}

# Register port clock latency
# In shift mode the tester drives clk and cfg_clk from one source, so the
# small cfg_clk tree would clock its registers about 2 ns (IHP) ahead of the
# core's, and every crossing between them would miss hold. A chain of
# buffers at the cfg_clk root brings its mean arrival to within half a buffer
# of the core's. Buffers track the tree across corners, where delay cells
# would not.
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

set core_arrival [mean_arrival clk]
set port_arrival [mean_arrival cfg_clk]
set gap [expr {$core_arrival - $port_arrival}]
puts [format "Balance: clk %.3f, cfg_clk %.3f, gap %.3f" $core_arrival $port_arrival $gap]
set root_net [[$block findBTerm cfg_clk] getNet]
set port_box [[$block findBTerm cfg_clk] getBBox]
set location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
  [expr {[$port_box yMax] / double([$block getDbUnitsPerMicron]) + 20.0}]]
set step $gap
set count 0
while {$gap > 0.5 * $step && $count < 60} {
  insert_buffer -buffer_cell $::env(LANDFALL_BALANCE_BUFFER) -net [$root_net getName] -location $location \
    -buffer_name cfg_clk_balance_$count -net_name cfg_clk_balance_net_$count
  incr count
  estimate_parasitics -placement
  set before $gap
  set gap [expr {$core_arrival - [mean_arrival cfg_clk]}]
  set step [expr {$before - $gap}]
}
puts [format "Balance: %d buffers, gap %.3f" $count $gap]

# Port register skew
if {[info exists ::env(LANDFALL_PORT_SKEW)]} {
  source $::env(LANDFALL_SCRIPTS)/port_skew.tcl
  balance_port_registers $block
}

# Port budgets
# The budgets count from the mean clock arrival at the registers, which
# exists only now. Reading the constraints again gives each port delay its
# reference pin on the built tree.
set ::clock_tree_built 1
read_sdc $::env(LANDFALL_SDC)
estimate_parasitics -placement

# Margins for sign-off
# Sign-off reads the slow corner with 12% more wire capacitance than the
# flow's extraction, which left one long net of the second pass 0.35 ns and
# 60 ps of slew worse there than in the flow's own report.
if {[info exists ::env(LANDFALL_SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(LANDFALL_SLEW_MARGIN) -cap_margin $::env(LANDFALL_SLEW_MARGIN)
}
if {[info exists ::env(LANDFALL_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(LANDFALL_SETUP_MARGIN)
}

# Setup and hold repair at both corners, then legal placement again
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
