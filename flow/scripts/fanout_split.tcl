# Fanout limit on buffered nets, clock nets included
# Liberty's limit of 8 binds the clock nets too. The tree builder leaves a few
# of its H-tree roots with 16 gate loads, and placement repair an odd data
# buffer with 9. Antenna diodes are no loads. The driving buffer gets a twin
# on the same input, which takes the eastern half of the loads. A twin is
# parallel, so the clock arrival at the moved sinks changes by the smaller
# load alone. Returns the new cells and the nets whose pins changed.

proc is_buffer_master {master} {
  return [get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc centre_x {iterm} {
  set box [[$iterm getInst] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc split_fanout {block limit} {
  # Nets over the limit
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
    set ports 0
    foreach bterm [$net getBTerms] {
      incr ports [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    if {$driver ne "NULL" && [llength $loads] + $ports > $limit} {
      lappend over [list $net $driver $loads]
    }
  }

  # Split by a twin driver
  set added {}
  set changed {}
  foreach entry $over {
    lassign $entry net driver loads
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![is_buffer_master $master]} {
      puts "Fanout: [$net getName] exceeds the limit behind [$master getName], which is no buffer"
      continue
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set source [$input getNet]
    set twin [odb::dbInst_create $block $master "[$inst getName]_split"]
    set split [odb::dbNet_create $block "[$net getName]_split"]
    $split setSigType [$net getSigType]
    [$twin findITerm [[$input getMTerm] getName]] connect $source
    [$twin findITerm [[$driver getMTerm] getName]] connect $split

    set sorted [lsort -integer -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $loads]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set x 0
    set y 0
    foreach iterm $moved {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      set pin [[$iterm getMTerm] getName]
      set load [$iterm getInst]
      $iterm disconnect
      [$load findITerm $pin] connect $split
    }
    $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    lappend added $twin
    lappend changed $net $split $source
    puts [format "Fanout: %s with %d loads, %d moved to %s" [$net getName] [llength $loads] [llength $moved] [$twin getName]]
  }
  return [list $added $changed]
}
