# Scan chains, stitched by location after global placement
source $::env(LANDFALL_SCRIPTS)/scan.tcl

set block [ord::get_db_block]
set chain_count $::env(LANDFALL_SCAN_CHAINS)

# Scan flops by clock
# Every scan flop must be clocked by the rising edge of clk or cfg_clk.
set scan_count 0
foreach inst [$block getInsts] {
  incr scan_count [is_scan_flop $inst]
}
set flop_count 0
foreach clock {cfg_clk clk} {
  set domain($clock) {}
  foreach cell [all_registers -rise_clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop $inst]} {
      lappend domain($clock) $inst
      incr flop_count
    }
  }
}
if {$scan_count != $flop_count} {
  error "Scan: [expr {$scan_count - $flop_count}] scan flops are clocked by neither clk nor cfg_clk on a rising edge"
}

# The flop whose D input a flop's output reaches through a few gates. On
# ASAP7 the way from QN passes an inverter and the reset's gate, and
# placement may have added buffers.
proc next_stage {inst} {
  set nets [list [[$inst findITerm $::scan_output] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set outputs {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_scan_flop $load]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            return $load
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs [$output getNet]
          }
        }
      }
    }
    set nets $outputs
  }
  error "Scan: no second stage follows [$inst getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Shift units
# A unit is {x y flop...}. The first stage of every lf_sync (its register
# meta) and its second stage form one unit, so that the first stage feeds
# only the second and no chain ends on it.
foreach clock {cfg_clk clk} {
  set seconds {}
  set firsts {}
  foreach inst $domain($clock) {
    if {[regexp {\.meta(\\?\[\d+\\?\])?\$} [$inst getName]]} {
      lappend firsts $inst
      lappend seconds [next_stage $inst]
    }
  }
  set units($clock) {}
  foreach inst $firsts second $seconds {
    lappend units($clock) [concat [centre $inst] [list $inst $second]]
  }
  foreach inst $domain($clock) {
    if {$inst ni $firsts && $inst ni $seconds} {
      lappend units($clock) [concat [centre $inst] [list $inst]]
    }
  }
}

proc unit_size {unit} {
  return [expr {[llength $unit] - 2}]
}

# Serpentine order over a set of units, in bands of a given number of units
# from south to north (or north to south), each band the other way round
proc serpentine {units across northward} {
  set sorted [lsort -integer -index 1 -increasing $units]
  if {!$northward} {
    set sorted [lreverse $sorted]
  }
  set ordered {}
  set eastward 1
  for {set first 0} {$first < [llength $sorted]} {incr first $across} {
    set band [lsort -integer -index 0 [lrange $sorted $first [expr {$first + $across - 1}]]]
    if {!$eastward} {
      set band [lreverse $band]
    }
    set ordered [concat $ordered $band]
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# Band size that keeps the path shortest: sqrt(2 n w / h) units across a
# region of n units, w wide and h high
proc band_size {units} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  return [expr {max(1, int(round(sqrt(2.0 * [llength $units] * $width / $height))))}]
}

# Stripes
# The clk units are cut west to east into one stripe per chain, with chain
# lengths that differ by one flop at most. The cfg_clk flops head chain 0,
# which lies at the west next to the register port. A pair that would
# overfill a chain leaves its place to the next single flop.
set queue [lsort -integer -index 0 $units(clk)]
set remaining $flop_count
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chains_left [expr {$chain_count - $chain}]
  set most [expr {($remaining + $chains_left - 1) / $chains_left}]
  set least [expr {$remaining / $chains_left}]
  set size [expr {$chain == 0 ? [llength $domain(cfg_clk)] : 0}]
  set stripe {}
  set index 0
  while {$size < $most && $index < [llength $queue]} {
    set unit [lindex $queue $index]
    if {$size + [unit_size $unit] <= $most} {
      lappend stripe $unit
      incr size [unit_size $unit]
      set queue [lreplace $queue $index $index]
    } else {
      incr index
    }
  }
  if {$size < $least} {
    error "Scan: chain $chain holds $size flops, fewer than $least"
  }
  set lengths($chain) $size
  set remaining [expr {$remaining - $size}]

  # North on the west half of the stripe, back south on the east half
  set middle [lindex [lsort -integer [lmap unit $stripe {lindex $unit 0}]] [expr {[llength $stripe] / 2}]]
  set west {}
  set east {}
  foreach unit $stripe {
    if {[lindex $unit 0] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set order($chain) {}
  foreach {half northward} [list $west 1 $east 0] {
    if {[llength $half]} {
      set order($chain) [concat $order($chain) [serpentine $half [band_size $half] $northward]]
    }
  }
}
if {[llength $queue]} {
  error "Scan: [llength $queue] units are left over"
}
set head [serpentine $units(cfg_clk) [band_size $units(cfg_clk)] 0]

# Stitching
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

proc signal_pins {master} {
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } else {
      set output [$mterm getName]
    }
  }
  return [list $input $output]
}

# A new cell placed near its loads, for detailed placement to legalize
proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set ::scan_buffer_pins [signal_pins [[ord::get_db] findMaster $::scan_buffer]]

proc is_buffer_cell {inst} {
  return [get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]
}

# Chain input behind the port's buffer
proc chain_input {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [is_buffer_cell [lindex $loads 0]]} {
    return [output_net [lindex $loads 0] [lindex $::scan_buffer_pins 1]]
  }
  if {[llength $loads]} {
    error "Scan: scan_in\[$chain\] already drives logic"
  }
  set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set buffer [add_cell $::scan_buffer "scan_in_buffer_$chain" [$pin xMin] [[$block getCoreArea] yMin]]
  [$buffer findITerm [lindex $::scan_buffer_pins 0]] connect $net
  set output [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm [lindex $::scan_buffer_pins 1]] connect $output
  return $output
}

# Chain output through the port's buffer, in place of the RTL's tie
proc chain_output {chain net} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  set driver [net_driver $old]
  if {$driver ne "NULL" && [is_buffer_cell $driver]} {
    set iterm [$driver findITerm [lindex $::scan_buffer_pins 0]]
    set tie_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  } else {
    $port disconnect
    set tie_net $old
    set output [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $port connect $output
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set buffer [add_cell $::scan_buffer "scan_out_buffer_$chain" [$pin xMin] [[$block getCoreArea] yMin]]
    [$buffer findITerm [lindex $::scan_buffer_pins 0]] connect $net
    [$buffer findITerm [lindex $::scan_buffer_pins 1]] connect $output
  }
  # The tie cell that held the port low is left with nothing to drive
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    set tie [net_driver $tie_net]
    odb::dbNet_destroy $tie_net
    if {$tie ne "NULL"} {
      odb::dbInst_destroy $tie
    }
  }
}

# Lockup latch from the cfg_clk segment into the clk flops
# It is clocked by cfg_clk and open while cfg_clk is low, so the clk flop
# after it takes its data half a cycle after the last cfg_clk flop launched
# it, however early the small cfg_clk tree arrives.
proc lockup_latch {input last} {
  set block [ord::get_db_block]
  set clock [[$block findBTerm cfg_clk] getNet]
  lassign [centre $last] x y
  set latch [add_cell $::lockup_latch scan_lockup_latch $x $y]
  [$latch findITerm D] connect $input
  if {$::env(PLATFORM) eq "asap7"} {
    [$latch findITerm CLK] connect $clock
  } else {
    [$latch findITerm GATE_N] connect $clock
    set tie [add_cell sg13g2_tiehi scan_lockup_tie $x $y]
    set high [odb::dbNet_create $block scan_lockup_reset_b]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
  }
  set output [odb::dbNet_create $block scan_lockup_q]
  [$latch findITerm Q] connect $output
  return $output
}

set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [chain_input $chain]
  set flops {}
  if {$chain == 0} {
    foreach unit $head {
      foreach inst [lrange $unit 2 end] {
        [$inst findITerm $::scan_input] connect $net
        set net [output_net $inst $::scan_output]
        lappend flops [$inst getName]
        set last $inst
      }
    }
    set net [lockup_latch $net $last]
    lappend flops scan_lockup_latch
  }
  foreach unit $order($chain) {
    foreach inst [lrange $unit 2 end] {
      [$inst findITerm $::scan_input] connect $net
      set net [output_net $inst $::scan_output]
      lappend flops [$inst getName]
    }
  }
  chain_output $chain $net
  puts $report "chain $chain: $lengths($chain) flops, scan_in\[$chain\] to scan_out\[$chain\]"
  foreach name $flops {
    puts $report "  $name"
  }
  puts "Scan: chain $chain holds $lengths($chain) flops"
}
close $report

# Every scan input is driven
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [[$inst findITerm $::scan_input] getNet] eq "NULL"} {
    error "Scan: [$inst getName] is on no chain"
  }
}
