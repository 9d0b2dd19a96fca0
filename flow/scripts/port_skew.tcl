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
# their mean clock arrival. Gated and free branches of the tree spread them
# wider, so each early register gets buffers at its clock pin until it is
# within half that limit of the latest one.
proc balance_port_registers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {$::env(LANDFALL_PORT_SKEW) / 2.0}]
  set count 0
  foreach clock {clk cfg_clk} {
    set registers [port_registers $block $clock]
    if {![dict size $registers]} {
      continue
    }
    for {set round 0} {$round < 12} {incr round} {
      set arrivals [dict create]
      dict for {name pin} $registers {
        dict set arrivals $name [get_property $pin arrival_max_rise]
      }
      set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
      set early [dict filter $arrivals script {name arrival} {expr {$arrival < $latest - $band}}]
      puts [format "Port skew: %s, %d registers, latest %.3f, %d early" $clock [dict size $registers] $latest [dict size $early]]
      if {![dict size $early]} {
        break
      }
      dict for {name arrival} $early {
        set box [[$block findInst $name] getBBox]
        insert_buffer -buffer_cell $::env(LANDFALL_BALANCE_BUFFER) -load_pins [get_full_name [dict get $registers $name]] \
          -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
          -buffer_name port_skew_[incr count]
      }
      estimate_parasitics -placement
    }
  }
}
