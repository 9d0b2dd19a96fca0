# Hand-off views of the layout: abstract and netlists
read_db $::env(VIEW_DB)

# Abstract
set abstract $::env(VIEW_OUT)/landfall_mpl.lef
write_abstract_lef -bloat_occupied_layers $abstract.body
set lef [open $abstract w]
puts $lef "# Written by make $::env(VIEW_TARGET)"
set body [open $abstract.body]
fcopy $body $lef
close $body
close $lef
file delete $abstract.body

# Netlists
# The first is for simulation and timing, without physical cells. The second
# is for the chip's LVS, with supply pins, fill, taps and antenna diodes.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap term [$master getMTerms] {
      expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}
    }]
    if {[$master getType] eq "CORE_ANTENNACELL" || ![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_OUT)/landfall_mpl.v
write_verilog -include_pwr_gnd $::env(VIEW_OUT)/landfall_mpl_lvs.v
