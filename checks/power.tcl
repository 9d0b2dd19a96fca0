# Power of each bench run's window, for power.py
read_db $::env(POWER_DATABASE)
foreach path $::env(POWER_LIBERTY) {
  read_liberty $path
}
read_sdc $::env(POWER_SDC)

# Parasitics: given, extracted from the routing, or estimated from placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "PARASITICS spef"
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed > 0} {
    set spef [file join $::env(POWER_WORK) extracted.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(POWER_RULES)
    write_spef $spef
    read_spef $spef
    puts "PARASITICS extracted $routed"
  } else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
    puts "PARASITICS estimated"
  }
}

# Runs
foreach {name saif} $::env(POWER_RUNS) {
  read_saif -scope dut $saif
  puts "RUN $name"
  report_activity_annotation
  report_power -digits 6
  report_power -digits 6 -instances [get_cells *] > [file join $::env(POWER_WORK) $name.instances]
}
