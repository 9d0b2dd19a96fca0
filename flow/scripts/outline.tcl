# Core outline from the synthesized cell area
source $::env(LANDFALL_SCRIPTS)/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area as it will be placed
# Buffers are left out, since the flow removes ABC's before placement, and
# each plain flop counts as the scan flop that replaces it.
set cell_area 0.0
set counts [dict create logic 0 flops 0 buffers 0 ties 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
    dict incr counts buffers
    continue
  }
  if {[string match *tie* [$master getName]]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    dict incr counts flops
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Buffers and ties forced by the fanout limit
# Where the kit's Liberty limits the loads on a pin (IHP: 8), placement gives
# every net with more loads a tree of buffers that drive eight each, about
# (loads - 8) / 7 of them. The repair takes the kit's smallest buffer for
# nearly all of them, so they count at its size. Loads are counted through
# ABC's buffers, which the flow removes. A tie cell serves eight loads, as
# the floorplan shares them.
proc leaf_loads {net} {
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr loads [leaf_loads [$output getNet]]
        }
      }
    } else {
      incr loads
    }
  }
  return $loads
}

if {[info exists ::env(LANDFALL_MAX_FANOUT)]} {
  set limit $::env(LANDFALL_MAX_FANOUT)
  set buffer [[ord::get_db] findMaster $::env(LANDFALL_FANOUT_BUFFER)]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set tree_buffers 0
  set extra_ties 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    set driver_cell [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
    if {$driver ne "NULL" && [get_property [lindex [get_lib_cells */$driver_cell] 0] is_buffer]} {
      continue
    }
    set loads [leaf_loads $net]
    if {[string match *tie* $driver_cell]} {
      set more [expr {($loads + $limit - 1) / $limit - 1}]
      set master [$driver getMaster]
      set cell_area [expr {$cell_area + $more * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr extra_ties $more
      continue
    }
    # Every scan flop's enable joins scan_en in the floorplan
    if {$net eq $scan_enable} {
      incr loads [dict get $counts flops]
    }
    if {$loads > $limit} {
      incr tree_buffers [expr {($loads - $limit + $limit - 2) / ($limit - 1)}]
    }
  }
  set cell_area [expr {$cell_area + $tree_buffers * double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
  dict incr counts ties $extra_ties
  puts "Outline: $tree_buffers buffers and $extra_ties more ties for the fanout limit of $limit"
}

# Rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Core at the target utilization, long side south
# The target holds for the final layout, so the area that the tree, hold
# buffers and repair add after placement is counted in.
set core_area [expr {$cell_area * (1 + $::env(LANDFALL_GROWTH) / 100.0) * 100.0 / $::env(LANDFALL_UTILIZATION)}]
set rows [expr {int(ceil(sqrt($core_area / $::env(LANDFALL_ASPECT)) / $row_height))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $height / $site_width))}]
set width [expr {$sites * $site_width}]

# Die with a margin of whole rows, and whole sites across
set margin_y [expr {$::env(LANDFALL_MARGIN_ROWS) * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

puts [format "Outline: %d logic cells (%d flops), %d buffers, %d ties" \
  [dict get $counts logic] [dict get $counts flops] [dict get $counts buffers] [dict get $counts ties]]
puts [format "Outline: %.0f um2 of cells with scan flops, core %.2f x %.2f um (%.0f um2), %d rows" \
  $cell_area $width $height [expr {$width * $height}] $rows]
