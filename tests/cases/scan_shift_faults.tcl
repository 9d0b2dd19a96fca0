# Netlist of a placed database with chain 2 cut before its last flop and one
# clock gate on chain 5 held shut, its enable and test enable tied low
read_db $::env(PLACED)
set block [ord::get_db_block]

if {[[ord::get_db] findMaster sg13g2_tielo] ne "NULL"} {
  set tie_master sg13g2_tielo
  set scan_input SCD
  set gate_pins {GATE SCE}
} else {
  set tie_master TIELOx1_ASAP7_75t_R
  set scan_input SI
  set gate_pins {ENA SE}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The instance that drives a port, through buffers
proc port_source {name} {
  set iterm [driver [[[ord::get_db_block] findBTerm $name] getNet]]
  while {[[$iterm getInst] findITerm A] ne "NULL"} {
    set iterm [driver [[[$iterm getInst] findITerm A] getNet]]
  }
  return [$iterm getInst]
}

proc tie_low {iterm} {
  set name "fault_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]"
  set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::tie_master] $name]
  set net [odb::dbNet_create [ord::get_db_block] "${name}_low"]
  foreach pin [$tie getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm disconnect
  $iterm connect $net
}

# Chain 2 cut
set last [port_source "scan_out\[2\]"]
tie_low [$last findITerm $scan_input]
puts "Cut the scan input of [$last getName]"

# Clock gate on chain 5, found walking back from its end
set flop [port_source "scan_out\[5\]"]
for {set step 0} {$step < 2000} {incr step} {
  set clock [driver [[$flop findITerm CLK] getNet]]
  if {$clock ne "NULL" && [[$clock getInst] findITerm [lindex $gate_pins 1]] ne "NULL"} {
    break
  }
  set iterm [driver [[$flop findITerm $scan_input] getNet]]
  while {[[$iterm getInst] findITerm A] ne "NULL"} {
    set iterm [driver [[[$iterm getInst] findITerm A] getNet]]
  }
  set flop [$iterm getInst]
}
set gate [$clock getInst]
foreach pin $gate_pins {
  tie_low [$gate findITerm $pin]
}
puts "Held [$gate getName] shut, which clocks [$flop getName]"

write_verilog $::env(BROKEN)
