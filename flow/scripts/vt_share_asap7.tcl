# SLVT share after a repair
# Repair swaps cells to SLVT where it gains slack. Past the limit, the SLVT
# cells with the most setup slack go back to LVT, which has the same
# footprint, so placement and routing stand.
set block [ord::get_db_block]
set cells 0
set fast {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    lappend fast $inst
  }
}
set allowed [expr {int($::env(LANDFALL_SLVT_SHARE) / 100.0 * $cells)}]
set swapped 0
if {[llength $fast] > $allowed} {
  set ranked {}
  foreach inst $fast {
    set output [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set slack [expr {[llength $output] ? [get_property [lindex $output 0] slack_max] : 1e9}]
    lappend ranked [list $slack $inst]
  }
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {[llength $fast] - $swapped <= $allowed} {
      break
    }
    set inst [lindex $entry 1]
    regsub {_SL$} [[$inst getMaster] getName] {_L} twin
    if {[$inst swapMaster [[ord::get_db] findMaster $twin]]} {
      incr swapped
    }
  }
}
puts [format "SLVT: %d of %d cells (%.1f%%), %d moved to LVT" [expr {[llength $fast] - $swapped}] $cells \
  [expr {100.0 * ([llength $fast] - $swapped) / $cells}] $swapped]
