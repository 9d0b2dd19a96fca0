# Diodes for the touched nets
# Every cell but the ECO's is locked, so that no held wire loses its pin.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {![string match "$::env(LANDFALL_ECO_PREFIX)_*" [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_antennas
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
