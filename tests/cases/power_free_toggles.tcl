# Copy of a placed database with 1024 flops toggling on the free-running clock,
# which load idle power as an ungated unit would
read_db $::env(PLACED)
set block [ord::get_db_block]
set db [ord::get_db]

if {[$db findMaster sg13g2_dfrbpq_1] ne "NULL"} {
  set flop_master sg13g2_dfrbpq_1
  set flop_output Q
  set inverter_master sg13g2_inv_1
  set inverter_output Y
} else {
  set flop_master DFFHQNx1_ASAP7_75t_R
  set flop_output QN
  set inverter_master INVx1_ASAP7_75t_R
  set inverter_output Y
}

set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set clock [[$block findBTerm clk] getNet]

proc add {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $::x $::y
  $inst setPlacementStatus PLACED
  return $inst
}

# IHP's flop needs its reset held high
if {$flop_master eq "sg13g2_dfrbpq_1"} {
  set high [odb::dbNet_create $block idle_load_high]
  [[add sg13g2_tiehi idle_load_tie] findITerm L_HI] connect $high
}

for {set n 0} {$n < 1024} {incr n} {
  set flop [add $flop_master "idle_load_flop_$n"]
  set inverter [add $inverter_master "idle_load_inverter_$n"]
  set q [odb::dbNet_create $block "idle_load_${n}_q"]
  set d [odb::dbNet_create $block "idle_load_${n}_d"]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm $flop_output] connect $q
  [$inverter findITerm A] connect $q
  [$inverter findITerm $inverter_output] connect $d

  # A flop with QN toggles from its own output, one with Q through the inverter
  if {$flop_output eq "QN"} {
    [$flop findITerm D] connect $q
  } else {
    [$flop findITerm D] connect $d
  }
  if {[info exists high]} {
    [$flop findITerm RESET_B] connect $high
  }
}
puts "Added 1024 toggling flops on clk"
write_db $::env(BROKEN)
