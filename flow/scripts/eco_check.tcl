# Router's rule check of the whole ECO layout
# The router checks new wires against held wires by spacing alone, so
# corner and end-of-line rules are checked here, on a coarse grid as
# sign-off does, in a session of its own.
# The base is checked once too, since its own markers are not the ECO's.
set database $::env(RESULTS_DIR)/6_1_fill.odb
set report $::env(REPORTS_DIR)/eco_check_drc.rpt
if {[info exists ::env(LANDFALL_ECO_CHECK_BASE)]} {
  set database $::env(RESULTS_DIR)/../base/6_final.odb
  set report $::env(REPORTS_DIR)/eco_check_base.rpt
}
read_db $database
set block [ord::get_db_block]
odb::dbGCellGrid_create $block
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {min(int(13.1 * [$block getDbUnitsPerMicron] / 7), [$die dx] / 2, [$die dy] / 2)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  -output_file $report -marker_name eco
puts "eco: [[$block findMarkerCategory eco] getMarkerCount] markers in the rule check"
