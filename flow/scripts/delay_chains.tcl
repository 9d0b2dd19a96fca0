# Delay chains of the clock tree in small buffers
#
# The tree builder balances each gated branch against the rest with chains
# of its one clock buffer (delaybuf_*), the largest in its list. On the
# first passes these chains carried 59% of the idle power (IHP: 318
# sg13g2_buf_16, 3.69 of 6.22 mW): they run free whatever the clock gates
# do. Each chain of two or more is rebuilt here from LANDFALL_DELAY_BUFFER,
# all but its last buffer, which keeps driving the branch. Buffers are then
# taken from or added at the chain's start until the chain's own delay, from
# its first input to its last output, is within half a small buffer of what
# it was, so that the balance holds whatever the chains above it do.

proc delay_chain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc delay_chain_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc delay_chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc delay_chain_member {inst} {
  return [string match delaybuf_* [$inst getName]]
}

# Arrival at a buffer's output, slow corner, rising clock edge
proc delay_chain_arrival {inst} {
  set iterm [delay_chain_output $inst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Chains as lists of instance names, root side first
proc delay_chains {block} {
  set chains {}
  foreach inst [$block getInsts] {
    if {![delay_chain_member $inst]} {
      continue
    }
    set net [[delay_chain_input $inst] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [delay_chain_member [$driver getInst]]
        && [llength [delay_chain_loads $net]] == 1} {
      continue
    }
    set chain [list [$inst getName]]
    set current $inst
    while {1} {
      set loads [delay_chain_loads [[delay_chain_output $current] getNet]]
      if {[llength $loads] != 1 || ![delay_chain_member [lindex $loads 0]]} {
        break
      }
      set current [lindex $loads 0]
      lappend chain [$current getName]
    }
    lappend chains $chain
  }
  return $chains
}

# Arrival at a buffer's input
proc delay_chain_arrival_in {inst} {
  set iterm [delay_chain_input $inst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# A chain's own delay, from its first input to its last output, so that
# each chain is judged apart from the chains above it
proc delay_chain_delay {block chain} {
  return [expr {[delay_chain_arrival [$block findInst [lindex $chain end]]]
                - [delay_chain_arrival_in [$block findInst [lindex $chain 0]]]}]
}

proc resize_delay_chains {block buffer} {
  set master [[ord::get_db] findMaster $buffer]
  set chains {}
  set targets {}
  set before 0
  foreach chain [delay_chains $block] {
    incr before [llength $chain]
    if {[llength $chain] < 2} {
      continue
    }
    lappend chains $chain
    lappend targets [delay_chain_delay $block $chain]
  }
  foreach chain $chains {
    foreach name [lrange $chain 0 end-1] {
      [$block findInst $name] swapMaster $master
    }
  }
  estimate_parasitics -placement

  # Rounds: remove or add buffers at each chain's start by the difference in
  # its delay over the delay of one small buffer, until each chain is within
  # half a buffer of its old delay
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    set remove {}
    set changed 0
    set next {}
    foreach chain $chains target $targets {
      set delay [delay_chain_delay $block $chain]
      set body [expr {[llength $chain] - 1}]
      set step [expr {($delay - ([delay_chain_arrival [$block findInst [lindex $chain end]]]
                                 - [delay_chain_arrival [$block findInst [lindex $chain end-1]]])) / $body}]
      set moves [expr {round(($delay - $target) / $step)}]
      if {$moves > $body - 1} {
        set moves [expr {$body - 1}]
      }
      if {$moves > 0} {
        lappend remove {*}[lrange $chain 0 [expr {$moves - 1}]]
        set chain [lrange $chain $moves end]
        incr changed
      } elseif {$moves < 0} {
        for {set i 0} {$i < -$moves} {incr i} {
          set first [$block findInst [lindex $chain 0]]
          # insert_buffer appends a number to the name that it is given
          set name [get_full_name [insert_buffer -buffer_cell $buffer \
            -load_pins [get_pins [$first getName]/[[[delay_chain_input $first] getMTerm] getName]] \
            -buffer_name delaybuf_small_$count -net_name delaybuf_small_${count}_net]]
          incr count
          set chain [linsert $chain 0 $name]
        }
        incr changed
      }
      lappend next $chain
    }
    set chains $next
    if {[llength $remove]} {
      remove_buffers {*}$remove
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }

  set after 0
  set worst 0.0
  foreach chain $chains target $targets {
    incr after [llength $chain]
    set error [expr {[delay_chain_delay $block $chain] - $target}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  puts [format "Delay chains: %d chains of 2 or more, %d buffers in all chains before, %d in these after, in %s but the last; worst change in a chain's delay %.4f after %d rounds" \
    [llength $chains] $before $after $buffer $worst $round]
}
