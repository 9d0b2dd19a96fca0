# Hand-off views of one corner: parasitics and the timing model
read_db $::env(VIEW_DB)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}

# Via resistance
# The extraction rules hold none, and the ASAP7 database has none either, so
# cut layers without a value take the platform's estimate (kilohms there).
if {[info exists ::env(VIEW_VIA_RC)] && $::env(VIEW_VIA_RC) ne ""} {
  set rc_file [open $::env(VIEW_VIA_RC)]
  foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      set layer [[ord::get_db_tech] findLayer $via]
      if {[$layer getResistance] == 0} {
        $layer setResistance [expr {$kilohms * 1000.0}]
      }
    }
  }
  close $rc_file
}

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
adjust_rc -cc_factor $::env(VIEW_CAP_SCALE) -gndc_factor $::env(VIEW_CAP_SCALE)
set spef $::env(VIEW_OUT)/landfall_mpl_$::env(VIEW_CORNER).spef
write_spef $spef
read_spef $spef

# Timing model
# The SDC's driving cells are left out, since write_timing_model would count
# the clock port's driver into every arc.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set library $::env(VIEW_OUT)/landfall_mpl_$::env(VIEW_CORNER).lib
write_timing_model -library_name landfall_mpl_$::env(VIEW_CORNER) $library.body

# Supplies
# The model lists the supply pins as plain inputs. They become pg_pins at the
# library's nominal voltage, so that the chip's tools see them as supplies.
set body [open $library.body]
set text [read $body]
close $body
file delete $library.body
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts
set supplies ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set kind [$bterm getSigType]
  if {$kind ni {POWER GROUND}} continue
  set name [$bterm getName]
  set level [expr {$kind eq "POWER" ? $volts : 0.0}]
  append supplies "  voltage_map ($name, $level);\n"
  set role [expr {$kind eq "POWER" ? "primary_power" : "primary_ground"}]
  set pin "pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
  set pg "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $role;\n    \}"
  if {[string first $pin $text] < 0} {
    error "no plain pin $name in the timing model"
  }
  set text [string map [list $pin $pg] $text]
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$supplies" text

# Area
# The model gives the core's area without its closing semicolon. The chip
# places the whole outline.
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
if {![regsub {\n(\s*)area : [0-9.]+\s*;?\s*\n} $text "\n\\1area : $outline;\n" text]} {
  error "no area in the timing model"
}

set model [open $library w]
puts $model "/* Written by make $::env(VIEW_TARGET) */"
puts -nonewline $model $text
close $model
