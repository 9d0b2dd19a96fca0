# Slew repair on the routed database, by threshold voltage only
# Sign-off read two loads of one 124-pin net of ASAP7 run 5 at 320.1 ps
# against the 320 ps limit at FF. A driver within LANDFALL_SLEW_ECO_MARGIN
# of a limit takes the next faster threshold of the same cell, which keeps
# its footprint and pins, so no wire changes and only the GDS follows.
# Without the variable, or with nothing near a limit, the database stays
# as it is.
if {![info exists ::env(LANDFALL_SLEW_ECO_MARGIN)]} {
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed layout, at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_slew.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Loads near their limit
proc near_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> pin limit slew slack]
        && [string is double -strict $slack]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set_max_transition [expr {$::env(LANDFALL_SLEW_ECO_LIMIT) - $::env(LANDFALL_SLEW_ECO_MARGIN)}] [current_design]
set swaps [dict create]
foreach pin [near_limit] {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    continue
  }
  set net [[$inst findITerm $term_name] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set name [[$driver getMaster] getName]
    set faster ""
    if {[regsub {_R$} $name _L faster] == 0 && [regsub {_L$} $name _SL faster] == 0} {
      continue
    }
    set master [[ord::get_db] findMaster $faster]
    if {$master != "NULL" && ![dict exists $swaps [$driver getName]]} {
      puts "slew eco: $pin, driver [$driver getName] from $name to $faster"
      dict set swaps [$driver getName] $faster
    }
  }
}
puts "slew eco: [dict size $swaps] drivers to swap"
if {[dict size $swaps] == 0} {
  exit
}

# Swaps on a fresh copy of the database
# Extraction reorders the wires of this session's database, and writing it
# back broke thousands of shapes, so the swaps go into a copy read anew.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/6_1_fill.odb
set fresh_block [[$fresh getChip] getBlock]
dict for {name master} $swaps {
  [$fresh_block findInst $name] swapMaster [$fresh findMaster $master]
}
odb::write_db $fresh $::env(RESULTS_DIR)/6_1_fill.odb
