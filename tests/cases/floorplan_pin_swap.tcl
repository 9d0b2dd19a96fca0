# Copy of a placed database with cfg_req and cfg_ack in each other's place
read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach name {cfg_req cfg_ack} {
  set shape [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set layer($name) [[$shape getTechLayer] getName]
  set centre($name) [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] [expr {[$shape yMin] / double($dbu)}]]
  set size($name) [list [expr {[$shape getDX] / double($dbu)}] [expr {[$shape getDY] / double($dbu)}]]
}
foreach {name other} {cfg_req cfg_ack cfg_ack cfg_req} {
  place_pin -pin_name $name -layer $layer($other) -location $centre($other) -pin_size $size($other) -force_to_die_boundary
}
write_db $::env(BROKEN)
