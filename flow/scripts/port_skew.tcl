# Port register skew
source $::env(LANDFALL_SCRIPTS)/delay_chains.tcl
# Registers on port paths, by clock: the registers that an input reaches or
# an output is reached from through combinational cells. Sign-off measures
# port skew in the functional mode, where the test ports are held by case
# analysis and the resets are timed by a maximum delay alone, so these
# ports are left out: through the scan enables they reach every flop.
# The walk goes through at most 4 cells: on IHP that finds 75 registers
# (sign-off counted 71 port registers), and 236 at 8 cells, most of them
# register file fields behind the read multiplexer.
set ::landfall_port_skew_skip {clk cfg_clk rst_n cfg_rst_n scan_en test_mode scan_in* scan_out*}
set ::landfall_port_skew_depth 4
proc port_registers {block clock} {
  set found {}
  # Keyed by the database's names, which escape brackets, as the walk below
  # reads them: keyed by the timer's names, no register with a bracket in
  # its name was found, the ADC input registers among them
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }
  set frontier {}
  foreach bterm [$block getBTerms] {
    set skip 0
    foreach pattern $::landfall_port_skew_skip {
      if {[string match $pattern [$bterm getName]]} {
        set skip 1
      }
    }
    if {!$skip && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
      lappend frontier [list [$bterm getNet] [$bterm getIoType] 0]
    }
  }
  set seen [dict create]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net direction depth
    if {[dict exists $seen [$net getName]] || $depth > $::landfall_port_skew_depth} {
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
# them up to 0.4 ns (IHP) from that mean. Each late register's clock pin
# moves once, to the net above it, through buffers only, whose arrival
# lies nearest the mean, among the nets with room under the fanout limit.
# Moving one net at a time overshot and oscillated, and on a tree of
# sg13g2_buf_8 climbed past the delay chains to 2.5 ns of setup loss. Then
# early registers get a buffer at their clock pin a round at a time, until
# each is within half the limit of the mean.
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

proc iterm_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# The nets above a clock pin through buffers: {net arrival-at-its-driver loads}
proc nets_above {net} {
  set found {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $found
    }
    set buffer [$driver getInst]
    if {![get_property [lindex [get_lib_cells */[[$buffer getMaster] getName]] 0] is_buffer]} {
      return $found
    }
    foreach input [$buffer getITerms] {
      if {[$input isInputSignal]} {
        break
      }
    }
    set net [$input getNet]
    set upper [net_driver $net]
    if {$upper eq "NULL"} {
      return $found
    }
    set loads 0
    foreach other [$net getITerms] {
      incr loads [$other isInputSignal]
    }
    lappend found [list $net [iterm_arrival $upper] $loads]
  }
}

# A net that a buffer drives. A clock gate's own output is no place to
# move registers to: on IHP, registers moved there loaded the gate's weak
# output and made all behind it later.
proc buffer_driven {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "NULL"
    && [get_property [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0] is_buffer]}]
}

proc move_toward {block iterm pin mean} {
  set net [$iterm getNet]
  set arrival [register_arrival $pin]
  set wire [expr {$arrival - [iterm_arrival [net_driver $net]]}]
  set best NULL
  set best_error [expr {abs($arrival - $mean)}]
  foreach entry [nets_above $net] {
    lassign $entry upper at loads
    if {[info exists ::env(LANDFALL_MAX_FANOUT)] && $loads + 1 > $::env(LANDFALL_MAX_FANOUT)} {
      continue
    }
    if {![buffer_driven $upper]} {
      continue
    }
    set error [expr {abs($at + $wire - $mean)}]
    if {$error < $best_error} {
      set best $upper
      set best_error $error
    }
  }
  if {$best eq "NULL"} {
    return 0
  }
  $iterm disconnect
  $iterm connect $best
  return 1
}

# The delay chain nearest above a clock pin: the chain's last buffer, or NULL
proc chain_above {net} {
  foreach entry [nets_above $net] {
    set driver [[net_driver [lindex $entry 0]] getInst]
    if {[string match delaybuf_* [$driver getName]]} {
      return $driver
    }
  }
  return NULL
}

# A delay chain from its last buffer: instance names, root side first
proc chain_from_last {last} {
  set chain [list [$last getName]]
  set current $last
  while {1} {
    set input [delay_chain_input $current]
    set net [$input getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]
        || [llength [delay_chain_loads $net]] != 1} {
      return $chain
    }
    set current [$driver getInst]
    set chain [linsert $chain 0 [$current getName]]
  }
}

# Whole branches first
# The tree builder balances the free branch (the arbiter's and the output
# stream's registers, most of the ports' registers) against the gated ones
# by a delay chain, and its leaves came out 0.3 to 0.6 ns after the mean
# (IHP, tree of sg13g2_buf_8), more than moving single registers can mend.
# Where port registers sit late below a delay chain, buffers come out of
# the chain's start until the middle of those registers' spread lies at the
# mean, or a buffer short of it.
proc center_chains {block registers mean band} {
  set groups [dict create]
  dict for {name pin} $registers {
    set iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
    set last [chain_above [$iterm getNet]]
    if {$last ne "NULL"} {
      dict lappend groups [$last getName] [expr {[register_arrival $pin] - $mean}]
    }
  }
  set removed {}
  dict for {name offsets} $groups {
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    if {$high <= $band} {
      continue
    }
    set shift [expr {($low + $high) / 2.0}]
    set chain [chain_from_last [$block findInst $name]]
    set body [lrange $chain 0 end-1]
    if {![llength $body]} {
      continue
    }
    set first [$block findInst [lindex $body 0]]
    set step [expr {([delay_chain_arrival [$block findInst [lindex $body end]]] - [delay_chain_arrival_in $first]) / [llength $body]}]
    set count [expr {int(floor($shift / $step))}]
    if {$count > [llength $body]} {
      set count [llength $body]
    }
    if {$count > 0} {
      puts [format "Port skew: chain ending %s, %d port registers from %+.3f to %+.3f, %d of %d buffers out" \
        $name [llength $offsets] $low $high $count [llength $body]]
      lappend removed {*}[lrange $body 0 [expr {$count - 1}]]
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
    estimate_parasitics -placement
  }
}

# Clock gates above whole groups of late port registers
# A register right behind a clock gate (the ADC input registers behind the
# sample gate) cannot climb past it. The gate's own clock pin moves instead,
# to the net above it, through buffers only and within the fanout limit,
# whose arrival lies nearest the gate's arrival less the middle of its port
# registers' lateness. Buffers left driving nothing are removed.
proc gate_above {net} {
  set top $net
  foreach entry [nets_above $net] {
    set top [lindex $entry 0]
  }
  set driver [net_driver $top]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
    return $inst
  }
  return NULL
}

proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [delay_chain_loads $net]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return
    }
    set buffer [$driver getInst]
    if {![get_property [lindex [get_lib_cells */[[$buffer getMaster] getName]] 0] is_buffer]} {
      return
    }
    set upper [[delay_chain_input $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
}

proc center_gates {block registers mean band} {
  set groups [dict create]
  dict for {name pin} $registers {
    set iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
    set gate [gate_above [$iterm getNet]]
    if {$gate ne "NULL"} {
      dict lappend groups [$gate getName] [expr {[register_arrival $pin] - $mean}]
    }
  }
  set moved 0
  dict for {name offsets} $groups {
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    if {$high <= $band} {
      continue
    }
    set shift [expr {($low + $high) / 2.0}]
    set clock_pin [[$block findInst $name] findITerm CLK]
    set net [$clock_pin getNet]
    set arrival [iterm_arrival $clock_pin]
    set wire [expr {$arrival - [iterm_arrival [net_driver $net]]}]
    set target [expr {$arrival - $shift}]
    set best NULL
    set best_error [expr {abs($shift)}]
    foreach entry [nets_above $net] {
      lassign $entry upper at loads
      if {[info exists ::env(LANDFALL_MAX_FANOUT)] && $loads + 1 > $::env(LANDFALL_MAX_FANOUT)} {
        continue
      }
      if {![buffer_driven $upper]} {
        continue
      }
      set error [expr {abs($at + $wire - $target)}]
      if {$error < $best_error} {
        set best $upper
        set best_error $error
        set best_at [expr {$at + $wire}]
      }
    }
    if {$best eq "NULL"} {
      continue
    }
    puts [format "Port skew: gate %s, %d port registers from %+.3f to %+.3f, clock pin from %.3f to about %.3f" \
      $name [llength $offsets] $low $high $arrival $best_at]
    $clock_pin disconnect
    $clock_pin connect $best
    remove_dangling $net
    incr moved
  }
  if {$moved} {
    estimate_parasitics -placement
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
    center_gates $block $registers $mean $band
    center_chains $block $registers $mean $band

    # Late registers up the tree, once each
    set moved 0
    dict for {name pin} $registers {
      if {[register_arrival $pin] > $mean + $band} {
        set iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
        incr moved [move_toward $block $iterm $pin $mean]
      }
    }
    if {$moved} {
      estimate_parasitics -placement
    }

    # Early registers behind buffers
    set buffered 0
    for {set round 0} {$round < 8} {incr round} {
      set early {}
      set late 0
      set worst 0.0
      dict for {name pin} $registers {
        set arrival [register_arrival $pin]
        if {abs($arrival - $mean) > abs($worst)} {
          set worst [expr {$arrival - $mean}]
        }
        if {$arrival < $mean - $band} {
          lappend early $name
        } elseif {$arrival > $mean + $band} {
          incr late
        }
      }
      puts [format "Port skew: %s, %d registers, mean %.3f, %d moved up, %d buffers, %d early, %d late, worst %+.3f" \
        $clock [dict size $registers] $mean $moved $buffered [llength $early] $late $worst]
      if {![llength $early]} {
        dict for {name pin} $registers {
          set offset [expr {[register_arrival $pin] - $mean}]
          if {abs($offset) > $band} {
            puts [format "Port skew: %s %+.3f" $name $offset]
          }
        }
        break
      }
      foreach name $early {
        set box [[$block findInst $name] getBBox]
        insert_buffer -buffer_cell $::env(LANDFALL_BALANCE_BUFFER) -load_pins [get_full_name [dict get $registers $name]] \
          -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
          -buffer_name port_skew_[incr count]
        incr buffered
      }
      estimate_parasitics -placement
    }
  }
}
