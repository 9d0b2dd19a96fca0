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
# up the tree to the first net above it, through buffers only, that has room
# under the fanout limit (a leaf's own parent is often full: run 4 on IHP
# left 8 registers late so), and an early one gets buffers at its clock pin,
# until each is within half the limit of the mean. Moves and buffers are
# made a round at a time, with an estimate of the wires after each kind of edit.
proc register_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc net_driver {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

proc move_up {block iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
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
    if {![info exists ::env(LANDFALL_MAX_FANOUT)] || $loads + 1 <= $::env(LANDFALL_MAX_FANOUT)} {
      $iterm disconnect
      $iterm connect $upper
      return 1
    }
    set net $upper
  }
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
    set moved 0
    for {set round 0} {$round < 12} {incr round} {
      set early {}
      set late {}
      dict for {name pin} $registers {
        set arrival [register_arrival $pin]
        if {$arrival < $mean - $band} {
          lappend early $name
        } elseif {$arrival > $mean + $band} {
          lappend late $name
        }
      }
      puts [format "Port skew: %s, %d registers, mean %.3f, %d moves up, %d early, %d late" \
        $clock [dict size $registers] $mean $moved [llength $early] [llength $late]]
      set changed 0
      # Late registers up the tree
      foreach name $late {
        set pin [dict get $registers $name]
        set iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
        if {[move_up $block $iterm]} {
          incr moved
          incr changed
        }
      }
      # The wires again before the next edit: buffers inserted on moved
      # registers' nets otherwise stop on the parasitics' state (EST-0104)
      if {$changed} {
        estimate_parasitics -placement
      }
      # Early registers behind buffers
      foreach name $early {
        set box [[$block findInst $name] getBBox]
        insert_buffer -buffer_cell $::env(LANDFALL_BALANCE_BUFFER) -load_pins [get_full_name [dict get $registers $name]] \
          -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
          -buffer_name port_skew_[incr count]
        incr changed
      }
      if {!$changed} {
        break
      }
      if {[llength $early]} {
        estimate_parasitics -placement
      }
    }
  }
}
