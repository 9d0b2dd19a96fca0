# Router's rule check of the whole ECO layout
# The router checks new wires against held wires by spacing alone, so
# corner and end-of-line rules are checked here, on a coarse grid as
# sign-off does, in a session of its own.
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
odb::dbGCellGrid_create $block
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {min(int(13.1 * [$block getDbUnitsPerMicron] / 7), [$die dx] / 2, [$die dy] / 2)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  -output_file $::env(REPORTS_DIR)/eco_check_drc.rpt -marker_name eco
puts "eco: [[$block findMarkerCategory eco] getMarkerCount] markers in the rule check"
