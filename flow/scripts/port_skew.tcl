# Port register skew
# Registers on port paths, by clock: the registers that an input reaches or
# an output is reached from through combinational cells
proc port_registers {block clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name [$pin instance]] $pin
  }
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
      lappend frontier [list [$bterm getNet] [$bterm getIoType] 0]
    }
  }
  set seen [dict create]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net direction depth
    if {[dict exists $seen [$net getName]] || $depth > 8} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {$direction eq "INPUT" && ![$iterm isInputSignal]} {
        continue
      }
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
        continue
      }
      if {[dict exists $clocked $name]} {
        dict set found $name [dict get $clocked $name]
        continue
      }
      foreach other [$inst getITerms] {
        set wanted [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$wanted && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend frontier [list [$other getNet] $direction [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}


# Sign-off holds the registers on port paths to within LANDFALL_PORT_SKEW of
# the mean clock arrival of all the clock's registers. Gated branches put
# them up to 0.4 ns (IHP) from that mean. A late register's clock pin moves
# up the tree, one buffer at a time, while that buffer has room under the
# fanout limit, and an early one gets buffers at its clock pin, until each
# is within half the limit of the mean.
proc register_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc move_up {block iterm} {
  set driver NULL
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    return 0
  }
  set buffer [$driver getInst]
  if {![get_property [lindex [get_lib_cells */[[$buffer getMaster] getName]] 0] is_buffer]} {
    return 0
  }
  foreach input [$buffer getITerms] {
    if {[$input isInputSignal]} {
      break
    }
  }
  set upper [$input getNet]
  set loads 0
  foreach other [$upper getITerms] {
    incr loads [$other isInputSignal]
  }
  if {[info exists ::env(LANDFALL_MAX_FANOUT)] && $loads + 1 > $::env(LANDFALL_MAX_FANOUT)} {
    return 0
  }
  $iterm disconnect
  $iterm connect $upper
  return 1
}

proc balance_port_registers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {$::env(LANDFALL_PORT_SKEW) / 2.0}]
  set count 0
  foreach clock {clk cfg_clk} {
    set registers [port_registers $block $clock]
    if {![dict size $registers]} {
      continue
    }
    set mean [mean_arrival $clock]

    # Late registers up the tree
    set moved 0
    dict for {name pin} $registers {
      set iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
      while {[register_arrival $pin] > $mean + $band && [move_up $block $iterm]} {
        incr moved
        estimate_parasitics -placement
      }
    }

    # Early registers behind buffers
    for {set round 0} {$round < 12} {incr round} {
      set early {}
      set late 0
      dict for {name pin} $registers {
        set arrival [register_arrival $pin]
        if {$arrival < $mean - $band} {
          lappend early $name
        } elseif {$arrival > $mean + $band} {
          incr late
        }
      }
      puts [format "Port skew: %s, %d registers, mean %.3f, %d moves up, %d early, %d late" \
        $clock [dict size $registers] $mean $moved [llength $early] $late]
      if {![llength $early]} {
        break
      }
      foreach name $early {
        set box [[$block findInst $name] getBBox]
        insert_buffer -buffer_cell $::env(LANDFALL_BALANCE_BUFFER) -load_pins [get_full_name [dict get $registers $name]] \
          -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
          -buffer_name port_skew_[incr count]
      }
      estimate_parasitics -placement
    }
  }
}
