set block [ord::get_db_block]

# New cells only
# Every other cell is locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {![string match "$::env(LANDFALL_ECO_PREFIX)_*" [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Touched nets lose their wires
set file [open $::env(LANDFALL_ECO_NETS)]
set touched [split [string trim [read $file]] "\n"]
close $file
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [llength $touched] touched nets, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
