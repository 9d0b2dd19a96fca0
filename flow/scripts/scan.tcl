# Scan cells of the kit

if {$::env(PLATFORM) eq "asap7"} {
  set ::scan_input SI
  set ::scan_enable SE
  set ::scan_output QN
  set ::scan_buffer BUFx2_ASAP7_75t_L
  set ::lockup_latch DLLx1_ASAP7_75t_L
} else {
  set ::scan_input SCD
  set ::scan_enable SCE
  set ::scan_output Q
  set ::scan_buffer sg13g2_buf_2
  set ::lockup_latch sg13g2_dllrq_1
}

# The scan flop that replaces a plain flop, or nothing for any other cell.
# IHP's flops all have RESET_B, and a plain one has it tied high; the reset
# synchronizers' flops use it and keep their cell. The twin without Q_N is
# taken where Q_N is unused. ASAP7's flops have no asynchronous reset.
proc scan_twin {inst} {
  set name [[$inst getMaster] getName]
  if {$::env(PLATFORM) eq "asap7"} {
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
      return SDFH${drive}_ASAP7_75t_$flavor
    }
    return ""
  }
  if {![regexp {^sg13g2_dfrbpq?_(\d)$} $name -> drive]} {
    return ""
  }
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset eq "NULL" || ![tied_high $reset]} {
    return ""
  }
  set inverted [$inst findITerm Q_N]
  if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
    return sg13g2_sdfrbp_$drive
  }
  return sg13g2_sdfrbpq_$drive
}

proc tied_high {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
      return 1
    }
  }
  return 0
}

# The driving cell's instance on a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm $::scan_input] ne "NULL"}]
}
