# After global placement: the clock entry, scan chains and checks
source $::env(LANDFALL_SCRIPTS)/scan.tcl

# Clock entry
# The unit clock gates and their enable registers are moved together to the
# south centre beside clk, just north of the keep-out, so that the
# free-running clock stays short and every gate takes its enable from a
# register next to it. IHP's flops bring their reset ties along, and
# detailed placement legalizes the cluster. A fence at the floorplan made the
# global placer diverge (GPL-0305), so the cells are moved once placed.
set block [ord::get_db_block]
set entry {}
foreach inst [$block getInsts] {
  if {![string match clock_entry* [$inst getName]]} {
    continue
  }
  lappend entry $inst
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    set tie [net_driver [$reset getNet]]
    if {$tie ne "NULL" && [string match *tiehi* [[$tie getMaster] getName]]} {
      lappend entry $tie
    }
  }
}
set entry [lmap pair [lsort -unique -index 0 [lmap inst $entry {list [$inst getName] $inst}]] {lindex $pair 1}]
if {![llength $entry]} {
  error "Clock entry: no cells named clock_entry"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set entry_width 0
foreach inst $entry {
  incr entry_width [[$inst getMaster] getWidth]
}
set entry_rows 4
set row_width [expr {$entry_width / $entry_rows + 1}]
set clock_pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set west [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2 - $row_width / 2}]
set x $west
set y [expr {[$core yMin] + $::env(LANDFALL_PIN_ACCESS_ROWS) * $row_height}]
foreach inst $entry {
  if {$x + [[$inst getMaster] getWidth] > $west + $row_width} {
    set x $west
    incr y $row_height
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}
puts "Clock entry: [llength $entry] cells moved beside clk"

source $::env(LANDFALL_SCRIPTS)/scan_stitch.tcl

# Supplies of the cells added since the grid
global_connect

# Checks that stop the flow
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "Placement: $unconnected supply pins are on no net"
}
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
  error "Placement: the constraints leave endpoints, registers or loops untimed"
}
