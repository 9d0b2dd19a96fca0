# SLVT share, scan flops, pins and the south keep-out
source $::env(LANDFALL_SCRIPTS)/scan.tcl

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

# SLVT share
# Synthesis takes SLVT wherever it is fastest, beyond the share that the
# kit's cells may hold. The SLVT cells with the most setup slack go back to
# LVT until four points below the limit, which leaves room for repair.
if {[info exists ::env(LANDFALL_SLVT_SHARE)]} {
  set cells 0
  set fast {}
  foreach inst [$block getInsts] {
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      set output [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      set slack [expr {[llength $output] ? [get_property [lindex $output 0] slack_max] : 1e9}]
      lappend fast [list $slack $inst]
    }
  }
  set allowed [expr {int(($::env(LANDFALL_SLVT_SHARE) - 4) / 100.0 * $cells)}]
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $fast] {
    if {[llength $fast] - $swapped <= $allowed} {
      break
    }
    set inst [lindex $entry 1]
    regsub {_SL$} [[$inst getMaster] getName] {_L} twin
    if {[$inst swapMaster [[ord::get_db] findMaster $twin]]} {
      incr swapped
    }
  }
  puts [format "SLVT: %d of %d cells, %d moved to LVT" [expr {[llength $fast] - $swapped}] $cells $swapped]
}

# Scan flops
# Every plain flop becomes its scan twin with its enable on scan_en, and the
# chains are stitched after global placement. On IHP this must come before the
# power grid, where the scan replacement is known to crash.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    lappend plain $inst $twin
  }
}
foreach {inst twin} $plain {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm $::scan_enable] connect $scan_enable
}
puts "Scan: [expr {[llength $plain] / 2}] flops replaced by scan flops"

# Shared ties
# The flow's tie repair gives every load a tie cell of its own, which on IHP,
# where every plain flop ties its RESET_B high, costs 7% of the area. The
# flops' ties are merged here up to the fanout limit, in the order of the
# flops' names so that a register's bits share theirs, and placement brings
# each tie to its loads.
if {[info exists ::env(LANDFALL_MAX_FANOUT)]} {
  set limit $::env(LANDFALL_MAX_FANOUT)
  set tied {}
  foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {[is_scan_flop $inst] && $reset ne "NULL" && [$reset getNet] ne "NULL" && [tied_high [$reset getNet]]} {
      lappend tied [list [$inst getName] $reset]
    }
  }
  set count 0
  set removed 0
  foreach entry [lsort -index 0 $tied] {
    set reset [lindex $entry 1]
    set net [$reset getNet]
    if {$count % $limit == 0} {
      set shared $net
    } elseif {$net ne $shared} {
      $reset disconnect
      $reset connect $shared
      if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set tie [net_driver $net]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $tie
        incr removed
      }
    }
    incr count
  }
  puts "Ties: [llength $tied] flops share their ties, $removed ties removed"
}

# Pin order
# Ports in the order of the interface document's port table, west to east,
# with bit 0 of each bus at its west end
set document [open [file join $::env(LANDFALL_ROOT) doc interface.rst]]
set ports {}
foreach line [split [read $document] "\n"] {
  if {[regexp {^``(\w+)(?:\[\d+:\d+\])?``\s+(?:in|out)\s} $line -> name]} {
    lappend ports $name
  }
}
close $document

set pins {}
foreach name $ports {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp [format {^%s(?:\[(\d+)\])?$} $name] [$bterm getName] -> index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "Pins: $name of the interface document is no port of the design"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
  }
}
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "Pins: the interface document names [llength $pins] of the design's [llength [$block getBTerms]] ports"
}

# Pin bands
# Each group sits in its band of the south edge, next to the logic that it
# serves: the register port at the west, the ADC and the clock entry at the
# centre, the output stream, the AGC lines and the test pins at the east.
set bands {
  {cfg_*}            0.03 0.30
  {adc_*}            0.36 0.48
  {clk rst_n}        0.50 0.51
  {out_*}            0.55 0.79
  {agc_*}            0.81 0.84
  {test_mode scan_*} 0.87 0.98
}
set members [dict create]
set previous 0
foreach pin $pins {
  set band -1
  set index 0
  foreach {patterns west east} $bands {
    foreach pattern $patterns {
      if {$band < 0 && [string match $pattern $pin]} {
        set band $index
      }
    }
    incr index
  }
  if {$band < 0} {
    error "Pins: $pin falls in no band of the south edge"
  }
  if {$band < $previous} {
    error "Pins: $pin comes after a pin of a band further east"
  }
  set previous $band
  dict lappend members $band $pin
}

# Pins on the vertical layer's tracks
set layer [$tech findLayer $::env(LANDFALL_PIN_LAYER)]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step
set grid [$tech getManufacturingGrid]
set pin_width [$layer getWidth]
set pin_length [expr {max(2 * [$layer getPitch], int(ceil($dbu * $dbu * [$layer getArea] / $pin_width / $grid)) * $grid)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set taken {}
dict for {band names} $members {
  lassign [lrange $bands [expr {3 * $band + 1}] [expr {3 * $band + 2}]] west east
  set count [llength $names]
  for {set i 0} {$i < $count} {incr i} {
    set fraction [expr {$count == 1 ? ($west + $east) / 2.0 : $west + ($east - $west) * $i / ($count - 1)}]
    set x [expr {[$die xMin] + $fraction * $die_width}]
    set x [expr {$track_origin + round(($x - $track_origin) / double($track_step)) * $track_step}]
    if {$x in $taken} {
      error "Pins: band [lindex $bands [expr {3 * $band}]] is too narrow for its pins"
    }
    lappend taken $x
    place_pin -pin_name [lindex $names $i] -layer $::env(LANDFALL_PIN_LAYER) \
      -location [list [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}]] \
      -pin_size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_length) / $dbu}]] \
      -force_to_die_boundary
  }
}
puts "Pins: [llength $pins] on the south edge, on $::env(LANDFALL_PIN_LAYER)"

# South keep-out
# The band along the pins is kept at half density, so that the port registers
# and the mixers leave room for the pins' wires to turn into the core.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set depth [expr {$::env(LANDFALL_PIN_ACCESS_ROWS) * $row_height}]
create_blockage -max_density 50 -region [list \
  [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMin] + $depth) / $dbu}]]
puts "Keep-out: [expr {double($depth) / $dbu}] um deep along the south edge, at half density"
